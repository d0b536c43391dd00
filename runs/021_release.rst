Release 1.0: make signoff from an empty build gives SIGNOFF PASS, and the release run passes
=========================================================================================

Run 021 is ``make signoff NUM_CORES=14`` on a clean checkout of commit 957efb9 (run 020's commit
9f93a5e with the three stale pending rows removed) in the project's checkout folder, so that
sign-off compares the specification's lock, with an empty build folder, in one command. After it,
``signoff run signoff/julgoldite_ddc.toml --release -j 12 --out build/signoff/release`` ran on the
same build from the same checkout.

The command took 145 minutes: 74 to the GDS (detailed routing 19.3 minutes, the router's own time
14 minutes 19 seconds for iteration 0 to the last), 29 for ``signoff run``, 42 for the own checks,
which ran beside the release run. The final DEF and netlist are those of run 020 byte for byte
(the GDS differs only in its time stamp), so every layout figure of run 020's record holds here, and
the sign-off figures below equal run 020's to the last digit.

Sign-off in ``make signoff``
----------------------------

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  slack        39 of 39 items passed, 456 s
   PASS  clocks       25 of 25 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1446 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Not applicable, with sign-off's reasons: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), rebuilt (no view is listed to compare with a committed one), levels (no
macro is a hardened block with a GDS and no netlist), faults (no project fault is listed), record
(written, not compared, under ``--record``).

Release run
-----------

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s

The release run took 30 minutes at twelve jobs. It ran every check (a release takes no ``--only``)
and compared the figures with ``runs/signoff.csv``, which run 021's ``--record`` wrote equal to
the committed file.

===============================  ==========================================================
Figure (sign-off)                Run 021
===============================  ==========================================================
func setup at SS / TT / FF       +14.4 / +161.0 / +242.8 ps
func hold at SS / TT / FF        +25.4 / +14.6 / +5.1 ps
scan_shift setup at SS           +4,493.0 ps
scan_shift hold at SS / FF       +23.3 / +5.1 ps
clock insertion (core_clk, SS)   272.9 ps mean, 319.2 ps largest (limit 350 ps)
clock skew, worst domain         67.5 ps (limit 80 ps)
clock slew at TT                 23.8 ps (limit 60 ps)
port registers                   20.3 ps from their clock's mean (limit 30 ps)
ir                               1.25% (8.76 mV) on VDD, 1.05% (7.37 mV) on VSS (limit 3%)
power                            105.8 mW at TT on the bench's workload, 83.9 mW of it the memories'
routing                          0 violations, 0 shorts, 0 of 70,342 signal nets open, 339,176 um
drc                              0 markers in the 60 of 300 windows that the deck ran on
lvs                              0 shorts, 0 of 70,344 nets open, 0 of 349 ports unlabelled
cells                            63,621 synthesized, 69,227 placed, 10,294 um2 of cell area
die                              193.952 x 149.040 um, 28,907 um2 (goal at most 29,350 um2)
bench                            32 carriers per antenna, release spread 0 cycles
===============================  ==========================================================

Worst paths (OpenSTA in sign-off, extracted, 5% OCV):

.. code-block:: text

   func, setup at SS
     +14.4 ps  m_axis_tready (input port) -> u_frontend.u_stream_out.fill[4]
     +16.1 ps  u_frontend.frame_cycle[2] -> u_frontend.resp_rdata[17]
     +24.1 ps  u_frontend.frame_cycle[2] -> u_frontend.swap_correction[26]
   func, hold at FF
     +5.1 ps   u_frontend.start_context[0] -> u_frontend.g_engine[0].u_engine.stage_a[180]
     +5.5 ps   u_filter_bank.u_readout.bin_rd_data[26] -> u_frontend.g_engine[0].u_engine.sample_real[10]
     +5.5 ps   u_frontend.g_engine[0].u_engine.u_cordic.z_entry[0] -> u_frontend.g_engine[0].u_engine.stage_a[130]
   scan_shift, setup at SS
     +4493.0 ps  scan_lockup_ctrl_clk_to_core_clk -> u_frontend.u_swap_registers.g_correction[60].value[3]
     +4502.7 ps  scan_lockup_lane_clk_3_to_core_clk -> u_frontend.g_engine[0].u_engine.u_farrow.product_part[0][14]
     +4515.3 ps  scan_lockup_lane_clk_1_to_core_clk -> u_filter_bank.u_coef_store.ram_address[3]
   scan_shift, hold at FF: the same three paths as func
   scan_shift, hold at SS
     +23.3 ps  scan_in[2] (input port) -> u_link.g_lane[0].u_eb.read_gray[4] (SI)
     +28.7 ps  u_filter_bank.u_fft.word_1[31] -> u_filter_bank.u_fft.u_butterfly.a_i[15]
     +30.5 ps  u_filter_bank.u_mac.even_value[14] -> u_filter_bank.u_mac.even_value[12]

The ECO stage found both modes met on the routed database and changed nothing (``eco: func met,
setup 11.4 ps, hold 5.1 ps; nothing changed``; scan_shift the same, setup 4493.0 ps), and the
floorplan check on its database passed (45 routed M7 shapes, 0 on reserved tracks).

Own checks
----------

``make signoff`` ran each own check after the sign-off run and ended with status 0: the four-state
check, check-routed, the SLVT share (16.2% of 69,227 cells), the scan-shift simulation of the eight
chains with the trace of the shift waiver (56 of 56 first synchronizer stages take SE from scan_en),
the Gray buses, the clock report in func and for scan_clk in scan_shift, the floorplan check, the
views with the LEF check (1,011 reserved M7 tracks, none closed; 347 signal pins, 2 supply pins) and
the Liberty comparison. Each failed on its bad inputs, among them:

.. code-block:: text

   clock_report: FAIL core_clk slow insertion 430.5 ps, the limit is 350 ps
   clock-report with six buffers on a leaf: failed, as it must
   check_floorplan: FAIL outline: die 193.952 x 155.040 um is not 1.3:1
   gray-bus with a spread limit of 1 ps: failed, as it must
   liberty-compare with the scan-shift view at SS: failed, as it must

The Gray-bus table, the clock report and the Liberty comparison equal run 020's line for line
(``runs/020_clean_make_signoff.rst``, ``runs/views_liberty_comparison.rst``). The four restart runs
of sign-off's gate simulation on the final netlist, each put through ``scripts/restart_table.py``,
give the RTL's restart table (``doc/parts/restart_table.rst``) line for line, spread 0.

What sign-off notes, and what stays in view
-------------------------------------------

- Paths that touch the five kit memories, and their power and IR drop, are estimates: their timing
  views are typical only (derated 10%), their power is Liberty's plus the configuration's assumed
  power, and DRC and LVS take them as their LEF pins, since the kit has no layout for them.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted
  no device. DRC ran on 60 of 300 windows, and 54,419 markers in 15 rules that stock blocks also
  break were not judged.
- Equivalence and the RTL comparison were made with scan_en at 0 and leave the scan outputs out; 4
  of 35,862 compare points rest on 20,000 random cycles.
- The exceptions check names the shift waiver at the first synchronizer stages as a false path
  inside one clock that it does not prove; the scan-shift check's trace proves it on this netlist.
- Power takes its activity from a simulation without cell delays, so glitch power is left out.

What to try next
----------------

1. Hold at FF is +5.1 ps. A wider margin would come from the global-route repair's hold margin,
   paid for in delay cells in the densest banks; judge it with ``make row-density`` and at detailed
   routing's iteration 0.
2. The densest 20 x 15 um windows, over the output stream's and the swap registers' banks, still
   take 81.3% of their rows. Trees on the root clock nets alone would take most of the 2,702 tree
   buffers out of them; it is untried.
