Release 1.3, third run: routed and signed off on an outline one track narrower
==============================================================================

Run 030 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 5f915aa from an empty build.
Its placement read +3.59 ps, the tree stage +0.5 ps setup and +14.7 ps hold, and global route -4.1 ps
(one endpoint) and +16.0 ps, with 8 of 81 windows at 80% of their rows or more. Detailed routing
converged to 0 violations in seven iterations.

The floorplan check on the routed database passed, but the floorplan log showed the fault:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 193.760 149.040 ) um
   floorplan: core 185.166 x 142.560 um, utilization 53.0%

The floorplan derived the die from the synthesized cell area at 53% utilization, and release 1.3's
netlist narrowed it by one reserved-track step (0.192 um) against release 1.1's 193.952 um. The
outline belongs to the RTL freeze of release 1.1 and must stay. Fix (commit c7a9f1c): the floorplan
keeps release 1.1's die and core, and stops when the derived outline lies more than 1% of its area
away; the floorplan check holds die and core to the frozen outline, and fails on run 030's placement
(``FAIL outline: die 193.760 x 149.040 um is not the frozen 193.952 x 149.040 um``).

The run went on at low priority beside run 031. Sign-off ended ``SIGNOFF FAIL julgoldite_ddc: 27
passed; failed: slack, electrical``: setup -43.7 ps at SS in func (``u_frontend.pending[22]`` to a
correction-table clock gate's enable, 10 endpoints), and 16 SE pins of the correction table's clock
gates at up to 326.6 ps against 320 ps. The ECO stage's func round made setup worse, from -20.8 ps
on the routed layout to -42.9 ps after its repair and rerouting.
