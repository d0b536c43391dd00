Release 1.4, second run: make signoff from an empty build, one setup miss
===========================================================================

Run 036 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 5c1cefa from an empty build.
Every stage up to global route gave run 035's figures one for one, though run 035 ran at eight
threads. Sign-off ended SIGNOFF FAIL on one check: setup at SS in func missed by 10.8 ps on 22
endpoints (-127.1 ps in all). The five paths that sign-off's report lists run from s_axil_arvalid
into the AXI4-Lite slave's read data register (bits 8, 13, 15, 17 and 24); the other 17 endpoints
were not listed. Every other check passed, the power goal among them::

    FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.010844 ns (at least 0), s_axil_arvalid to u_regs.u_axil_slave.s_axil_rdata[17]$_SDFFE_PP0P_/D; 22 of 24881 endpoints miss
    PASS  power        8 of 8 items passed
          pass  total: 89.5 mW on the run test=workload, mode func, corner TT
    PASS  goals        4 of 4 items passed
          pass  power_mw: 89.498 (at most 95)

The flow's ECO stage read the same endpoint at +106.5 ps. Its session loads the slow and fast
corners together, and there the input budget of s_axil_arvalid, set against the clock arrival of its
reference register (``u_regs.u_axil_slave.s_axil_rdata[7]``), counted from that register's arrival
at the fast corner, 165 ps, instead of its 282 ps at SS. A session with the slow corner alone, the
final database and its SPEF gives sign-off's path to the picosecond::

    282.2414 ^ u_regs.u_axil_slave.s_axil_rdata[7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    940.0000 1222.2415 v input external delay
    112.7273 1347.7291 v hold8532/Y (HB4xp67_ASAP7_75t_R)
    ...
             2061.5999   data arrival time
             2050.7561   data required time
              -10.8438   slack (VIOLATED)

The path carries an HB4 hold cell of 112.7 ps on the input, and release 1.3's flow read the same
endpoint at +74.2 ps (run 034), so the two-corner view was optimistic there too but the path had
room. The fix is a last ECO round that times and repairs func setup with the slow corner alone
(design review R58). Tried on run 036's ECO database, it found the 22 endpoints at -10.8 ps, swapped
one cell to a faster threshold and rerouted two nets. Single-corner sessions on its result with its
extracted parasitics then gave:

=========================  ==========  ========
Mode, corner               Setup ps    Hold ps
=========================  ==========  ========
func, SS                   +16.9       +32.5
func, FF                   +251.8      +12.1
scan_shift, SS             +4,483.5    +30.6
scan_shift, FF             +4,590.7    +12.1
=========================  ==========  ========

Other figures of run 036, all from sign-off unless named: 63,983 synthesized cells, 73,373 placed,
cell area 10,841.6 um2, routed wire 347,660 um, power 89.50 mW (internal 32.64, switching 7.22,
leakage 1.63), IR drop 0.80% on VDD and 1.01% on VSS, hold +12.1 ps at FF in both modes, SLVT 16.0%
(``make slvt-share``), core_clk at SS 301.0 ps largest insertion and 54.9 ps skew (``make
clock-report``). The run was stopped during the own checks, once the setup miss was understood, and
the release bars were not run on it.
