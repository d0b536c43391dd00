Release 1.6's link mend: first layout
=====================================

Run 043 is ``make signoff NUM_CORES=10`` on a clean checkout of commit ffd2531 from an empty build.
The commit holds the link mend alone: the SYNC~ point latched as 664 N + OFFSET and compared with
the count, the guard of 1536 cycles, and a lane in SYNCHRONIZED that starts an ILAS only with SYNC~
high. It was stopped in the ECO's func round, once the release commit was ready, because the flow
repeats exactly and the release run (044) builds the same layout.

Sign-off's bench on the same RTL (``signoff run --only lock,design,bench``) passed 20 of 20 items
with a release spread of 0 over the eight link restarts.

===========================  ===================  ===================
Stage                        Run 043 setup, hold  Run 042 setup, hold
===========================  ===================  ===================
tree, func                   +7.0, +15.1          +9.1, +14.3
global route, repaired       +2.5, +16.0          +0.4, +16.0
ECO func round, before       +30.8, +8.6          +27.0, +8.5
ECO func round, after        +30.8, +13.6         +27.0, +14.0
===========================  ===================  ===================

Slack is each stage's own ``slack.txt`` or log (setup at SS, hold at FF, in ps). Detailed routing
ended with 0 violations and 0 antenna violations. Synthesis gave 64,002 cells and 13,844 um2.

The tree database served the clock check's new failing case before the check was committed: with the
memory clock pins counted, ``scripts/clock_report.tcl`` passed on it (core_clk at SS 322.3 ps insertion,
53.1 ps skew, the 12 memory pins -6 to +16 ps from the registers' mean), and with six buffers ahead of
history memory 0's clock pin it failed at 642.6 ps and 373.4 ps.
