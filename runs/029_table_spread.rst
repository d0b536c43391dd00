Release 1.3, second run: the correction table spreads, and repairs are undone by legalization
=============================================================================================

Run 029 is ``make signoff NUM_CORES=12`` on a clean checkout of commit a5cc7fb from an empty build.
It was stopped at global route, which did not meet timing:

.. code-block:: text

   placement      worst slack max 0.17
   clock tree     setup WNS -72.0 ps, TNS -391.5 ps (slow)    hold WNS 15.7 ps
   global route   setup WNS -111.0 ps, TNS -463.8 ps (slow)   hold WNS 14.9 ps

In both stages the repair had ended met (``final`` rows of +2.174 ps and +3.338 ps), and the loss came
after it. At the tree stage, hold repair inserted 4,768 buffers (release 1.1, run 027: 4,324) and the
legalization that followed raised the wire length by 7% (release 1.1: 1%); the worst path became
``u_frontend.frame_cycle[2]`` to ``u_frontend.swap_correction[0]``. At global route the repaired
cells were legalized and routed again, and ``u_frontend.dispatching`` to
``u_frontend.read_data[16]`` lost 114 ps, with a NOR2x1 of the correction table's read tree driving
11 fF.

The cause is the placement of the correction table. Its 64 entries of 32 registers each lie in a box
of 70.5 um half-perimeter on average (release 1.1: 40.4 um), so each entry's gated clock needs more
buffers (30 against 18 a net, 3,602 clock buffers in all against 2,741), and the windows over the
table fill up:

======================================  ====================  ====================
Figure at global route                  Release 1.1 (027)     Run 029
======================================  ====================  ====================
global-route wire                       468,227 um            514,741 um
windows at 80% of their rows or more    6 of 81               11 of 81
densest window                          84.6%                 96.6% (414 buffers)
clock buffers                           2,741                 3,602
hold buffers after the tree             4,324                 4,768
======================================  ====================  ====================

Placement without timing-driven mode spread the entries as far (69.2 um). Weights on the 180 gated
clock nets (``dbNet setWeight`` of 4 and 10) left global placement unchanged to the last digit of its
wire length, so the placer does not read them. The table reads both of its read trees (the register
read and the swap read) bit by bit over all entries, which pulls the registers of one bit together
rather than those of one entry.

Two fixes followed, both in commit 5f915aa:

- The tree and global-route stages repair setup once more after legalizing their repairs. On run
  029's scan database, the tree stage then ended at -0.1 ps setup and +15.7 ps hold, and global route
  at -24.3 ps and +16.0 ps, on ``dispatching`` to ``read_data[3]`` (a trial of the two stages alone).
- swap_registers decodes the request index and the swap index ahead and lets the swap-read cycle
  select between the two decoded selects, so that ``dispatch_slot``, which comes late, drives one
  2:1 multiplexer ahead of each select line instead of the index multiplexer and the decoder. The
  function is unchanged, which the frontend unit bench and sign-off's bench checked.
