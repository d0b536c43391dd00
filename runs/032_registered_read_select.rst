Release 1.3, fifth run: the table's read select from registers, through the ECO stage
=====================================================================================

Run 032 is the working build's flow at commit 5787ab3's content (``make groute`` and then ``make eco``
at eight threads, from a new synthesis), stopped after the ECO stage. It tests the two changes made
for run 031's misses: the correction table's read select starts at registers (design review R44),
and the ECO stage splits the nets that the extracted parasitics put over a slew or capacitance limit
(R45).

=====================  =========  =========  ==============================================
Stage                  Run 031    Run 032    Worst endpoint in run 032
=====================  =========  =========  ==============================================
placement              -3.4       -0.7       (before any timing repair)
tree                   -6.3       +1.8       m_axis_tready to the output FIFO's fill
global route           -13.1      +1.0       m_axis_tready; then history to the Farrow's w3
routed, extracted      -56.8      +16.1      hold +5.0 ps before the ECO stage
ECO round, func        -60.0      +16.1      hold +12.2 ps; scan_shift hold +11.7 ps
=====================  =========  =========  ==============================================

Setup is at SS and hold at FF, in ps, as the flow's own timing gives them, not sign-off's. The
correction table's read into ``read_data`` is no longer among the worst paths at any stage. Other
figures of run 032 against run 031:

==============================================  ================  ===========================
Figure                                          Run 031           Run 032
==============================================  ================  ===========================
synthesized cells (Yosys's count)               63,517            64,148
mean half-perimeter of a table entry, placed    66.5 um           50.6 um
clock-gate copies of the tree stage             767               625
global-route wire                               503,478 um        480,053 um
global-route overflow                           0                 0
pins over their slew limit before the ECO       128 (func)        27 (func)
pins over their slew limit after the ECO        89 at sign-off    none in the flow's report
==============================================  ================  ===========================

The ECO stage found 27 SE pins of the output FIFO's split clock gates over 320 ps, all on one
scan_en branch of 146 loads; it split that net into 34 groups and resized its driver, and the func
round's report after rerouting lists no slew or capacitance violation. The scan_shift round found
nothing to repair. Sign-off was not run on this build: the release run is a ``make signoff`` from an
empty build on a clean checkout (run 033).
