Release 1.6: a clock slew miss at TT
====================================

Run 044 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 0b5a21f from an empty build,
the first candidate for release 1.6 (the link mend, the clock check with memory pins, the views'
label and the link bench in the own checks). The flow repeated run 043's layout to the stage: the
ECO's func round read +30.8 ps of setup at SS and +13.6 ps of hold at FF, as in run 043.

.. code-block:: text

   FAIL  clocks       23 of 25 items passed, 471 s
           fail slew/func/TT: 64.826 ps (at most 60), u_ctrl_reset_sync.reset_stage1$_DFF_PN0_/CLK; 2 of 11692 pins over
           fail slew/scan_shift/TT: 64.826 ps (at most 60), u_ctrl_reset_sync.reset_stage1$_DFF_PN0_/CLK; 2 of 11692 pins over
   SIGNOFF FAIL julgoldite_ddc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Every other item passed: setup +31.8 ps at SS, hold +13.6 ps at FF, power 89.26 mW, release spread 0.
Every own check passed and failed on its bad inputs. The clock check, memory pins counted, read
core_clk at SS as 300.0 ps of insertion and 50.3 ps of skew.

Cause. The tree builder clustered ctrl_clk's 98 sinks into leaves, and the leaf
``clknet_3_3__leaf_ctrl_clk_int`` took the 15 AXI4-Lite read data registers beside its buffer and the
two stages of the ctrl reset synchronizer, 93 um to the south beside ctrl_rst_n's pin. The wire to
them gave their clock pins 64.8 ps of slew at TT on the extracted layout. No other leaf of the tree
stage has a register more than 40 um from its buffer (a query of every clkbuf on the tree database).
The flow loads SS and FF only, so it never saw the TT clock slew.

Fix (commit bf10b2a). After the tree is built, registers more than 40 um from their leaf buffer get a
BUFx12 of their own at their centre, driven from the leaf buffer's input as a sibling, so their arrival
stays that of a leaf. Run 045 is the release run with it. Release 1.6's candidate at 0b5a21f was not
signed off, and ``signoff run --release`` was not run on run 044's build.
