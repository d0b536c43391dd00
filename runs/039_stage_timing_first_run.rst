Release 1.5, first run: sign-off fails on scan_en's port buffer
=================================================================

Run 039 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 6ba3a73 from an empty build:
release 1.4's RTL with release 1.5's stage timing (constraints read again on each stage's parasitics,
port-group reports, one set of timing procedures), the shift sessions' guard of func-critical nets,
and the shift constraints that hold scan_en at its loads but the clock gates' test enables.

Sign-off ended SIGNOFF FAIL on one item::

    FAIL  electrical   12 of 13 items passed, 163 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    figures: setup_slack_ns=0.032768 hold_slack_ns=0.00912 power_mw=89.5 timed_endpoints=50747

scan_en now switches in scan_shift, and sign-off wants a buffer or pad behind every switching port.
Placement's buffer_ports skips inputs held by case analysis, so scan_en's loads hung on the port's net.
Commit 1a28795 inserts a BUFx4 behind scan_en after the spare cells, which takes all of its loads.

Every other check passed. Hold at FF was +9.1 ps in scan_shift, below the 10 ps that the block keeps
for a top, on s_axil_arvalid into s_axil_arready's D pin. The ECO's shift round had read the worst
hold there as +10.2 ps and left it. The two sessions pick different reference registers for the
budget: sign-off's FF session picks ``u_frontend.u_swap_registers.g_correction[43].value[9]`` at
162.2 ps, the flow's two-corner session ``u_filter_bank.u_coef_store.ram_write_data[9]``, nearest the
mean at both corners. Commit 4ff614a raises the ECO rounds' hold target to 12 ps, repairing to 14 ps.
Timed endpoints rose by 808 against release 1.4 (49,939), the clock gating checks of the 808 gates'
test enables.

The stages' figures, each stage's own ``slack.txt`` (setup at SS, hold at FF, ps):

=============================  =============  ================  ============  ==================
Stage                          Setup, hold    AXI4-Lite inputs  Stream setup  Lanes, sysref hold
=============================  =============  ================  ============  ==================
tree (func)                    +11.8, +14.9   +110.2, +16.3     +11.8         +37.0, +51.0
tree, shift hold (scan_shift)  +4,474, +14.9  +5,931, +16.5     +6,224        +32.9, +49.8
global route, before repair    -26.8, +7.7    +76.2, +16.9      +2.1          +37.5, +39.1
global route, repaired         +0.3, +16.0    +75.7, +16.9      +2.1          +37.5, +39.1
ECO func round, before         +32.5, +6.7    +106.0, +17.2     +32.5         +35.1, +30.4
ECO func round, after          +32.5, +12.0   +106.0, +17.2     +32.5         +35.1, +30.4
ECO shift round (unchanged)    +4,483, +10.2  +5,934, +10.2     +6,246        +27.0, +30.8
ECO setup round (unchanged)    +32.5, +12.0   +106.0, +17.2     +32.5         +35.1, +30.4
final                          +32.5, +12.0   +106.0, +17.2     +32.5         +35.1, +30.4
=============================  =============  ================  ============  ==================

The tree stage's shift hold repair found nothing to repair with the guard on (6,798 nets held), and
the ECO's shift round met its then 10 ps target unchanged, so the last setup round found func setup
met and changed nothing. Commit f51b141 therefore runs that round only after a shift round that
changed the layout. Against release 1.4 (run 038), the HB4 hold cell on s_axil_arvalid is gone and
the AXI4-Lite inputs keep +106.0 ps of setup at SS (run 038: +16.9 ps), so the worst setup moved to
the output stream (+32.5 ps).

Not run to the end: the own checks continued after sign-off and are reported in run record 042 for
the release build; the release bars were not run on this build.
