Release 1.3: make signoff from an empty build gives SIGNOFF PASS
================================================================

Run 034 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 39a81f3 from an empty build,
then ``make signoff-release NUM_CORES=12`` on the same build, ``make view-diff`` against release
1.2's views of run 027 and ``make register-paths``. Commit 39a81f3 has the RTL and flow of commit
5787ab3 (RTL freeze of release 1.3) and drops the two pending rows that run 033 found stale.

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
   SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)

Every own check passed and failed on its bad inputs, the four planted faults among sign-off's
checks. The layout is run 033's: every stage gave the same timing, area and wire figures, sign-off's
figures are equal one for one, and so are the row-density, register-path and view-comparison
reports. The bench's eight link restarts give the committed restart table row for row (``make
restart-table`` on the sign-off run's restart log). ``.ci/run`` of commit 39a81f3 on a clean copy
with an empty HOME passed in 945 s at ``CI_THREADS=3``, beside this run.

What closed release 1.3
-----------------------

Run 031 missed setup by 59.0 ps on the correction table's read into the frontend's read data
register and failed 89 SE pins on slew. Two changes of commit 5787ab3 closed both (run record 032):

- The table's read select starts at registers (design review R44): dispatch_slot and the swap
  read's one-hot select load one edge ahead from the dispatch counters' next state. The path lost
  the 509 ps that the select's decode took in run 031. The table's entries also placed closer (mean
  half-perimeter 50.6 um against 66.5 um in run 031), with 625 clock-gate copies against 767.
- The ECO stage splits each net that the extracted parasitics put over a slew or capacitance limit
  into groups of its loads, each behind a BUFx4 (R45). In run 034 it split one scan_en branch of
  146 loads into 34 groups; 27 SE pins of the output FIFO's gates had been over 320 ps.

Stages (the flow's own timing, setup at SS and hold at FF in ps):

==================  =========  =======  =================================================
Stage               Setup      Hold     Worst setup endpoint
==================  =========  =======  =================================================
placement           -0.7       \-       before any timing repair
tree                +1.8       +15.6    m_axis_tready to the output FIFO's fill
global route        +1.0       +16.0    m_axis_tready to the output FIFO's fill
routed, extracted   +16.1      +5.0
ECO round           +16.1      +12.2    scan_shift round: hold +11.7, nothing to repair
sign-off            +17.7      +11.7    m_axis_tready to u_frontend.u_stream_out.fill[5]
==================  =========  =======  =================================================

Release 1.3 against release 1.2
-------------------------------

Both from ``make signoff`` on an empty build; release 1.2 is run 027 (release 1.1's layout with the
metal-only ECO), release 1.3 is run 034.

=======================================  ==========================  ==========================
Figure                                   Release 1.2 (run 027)       Release 1.3 (run 034)
=======================================  ==========================  ==========================
synthesized cells (sign-off's count)     63,374                      64,138
placed cells                             72,586                      73,736
cell area                                10,682.7 um2                10,873.6 um2
windows at 80% at global route           6 of 81 (densest 84.6%)     7 of 81 (densest 90.9%)
global-route wire                        468,227 um (release 1.1)    480,053 um
routed wire                              346,559 um                  354,224 um
clock buffers after the tree             2,741 (release 1.1)         3,026
hold buffers after the tree              4,324 (release 1.1)         4,437
setup at SS, func                        +13.0 ps                    +17.7 ps
hold at FF, func and scan_shift          +12.0, +12.0 ps             +12.2, +11.7 ps
power of the workload at TT              106.41 mW                   106.92 mW
  internal, switching, leakage           49.71, 7.09, 1.61 mW        49.99, 7.30, 1.63 mW
  clock, sequential, combinational       9.68, 7.04, 5.78 mW         10.10, 7.15, 5.75 mW
IR drop, VDD and VSS                     1.25%, 1.05%                1.25% (8.76 mV), 1.05% (7.37 mV)
core_clk at SS: largest insertion, skew  311.7, 58.5 ps              292.7, 39.4 ps
SLVT share                               15.5%                       15.0%
spare islands                            90, 1,260 cells             90, 1,350 cells, 1.65%
=======================================  ==========================  ==========================

Worst paths in each mode (sign-off, extracted):

- func setup at SS, +17.7 ps: m_axis_tready to ``u_frontend.u_stream_out.fill[5]`` (the input's
  budget); TT +160.6 ps and FF +241.2 ps on the same path.
- func hold at FF, +12.2 ps: ``u_filter_bank.u_mac.branch_value[21]`` to the write data of bank 0's
  memory (``make hold-paths``).
- scan_shift hold at FF, +11.7 ps: ``u_regs.u_reg_bridge.response_rdata[22]`` to
  ``u_regs.u_axil_slave.s_axil_rdata[22]``; setup at SS +4,491.0 ps from the ctrl_clk-to-core_clk
  lockup latch into the FFT's scan path.

Paths through the high-water logic (``make register-paths``, func): into the mark +296.6 ps setup at
SS and +18.6 ps hold at FF, out of it +410.6 and +22.6 ps, into its read select +290.7 and +22.5 ps,
from the select to the bridge's response register +643.3 and +19.2 ps, and into the response
register's bits 23:17 +566.6 and +16.0 ps.

Views: the LEF check and the Liberty compare pass. The LEF abstract equals release 1.2's line for
line (5,432 lines). Every port group's timing differs from release 1.2's, by up to 175.2 ps on the
slot_strobe and sync_n clock-to-output transition tables and up to 174.3 ps on the s_axil_awaddr
constraints (``make view-diff``), since the cells under them were placed anew.

Not checked, as sign-off notes for every release: paths through the five kit memories, their power
and the IR drop over them are estimates (typical-only views derated by 10%, assumed power); LVS
traces metal and vias to the cells' pins, with no device extraction; DRC ran its deck on 60 of the
die's 300 windows; equivalence and gate simulation compare with scan_en at 0; scan_shift's timing
paths were not searched for crossings. Sign-off's mutant draw has no mutant in the high-water logic
(the four planted faults stand in), and the ctrl reset sweep and the two high_water cases stay as
``signoff/pending`` lists them.

Weaknesses found by reading the change after the run, not mended at the release commit because each
mend changes the RTL or the flow and needs a new run:

- frontend.sv forms the dispatch counters' next state twice, in the counters' own always blocks and
  in the ``*_next`` terms that load dispatch_slot and swap_select. The two assertions check that the
  pair agrees on every cycle of both benches; the counters could load from the ``*_next`` terms.
- flow/eco.tcl carries a copy of flow/cts.tcl's ``compact_groups`` procedure, with its own group size
  and span; the two could share one procedure.
