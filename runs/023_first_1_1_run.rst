Release 1.1, first run: a slew miss after routing and shift hold read short of 10 ps
====================================================================================

Run 023 is ``make signoff NUM_CORES=11`` on a clean checkout of commit 44f80b6 in the project's
checkout folder with an empty build folder (82 minutes). It is the first full run with the spare-cell
islands, the hold margins of the tree, global-route and ECO stages, and the CI and hold-path changes.

Result: ``SIGNOFF FAIL julgoldite_ddc (not signed off): 27 passed; failed: electrical``, and the
own check ``spare-cells`` failed. Every other own check passed and failed on its bad inputs.

What failed, and the cause found in the reports:

- electrical: ``slew/func/SS`` and ``slew/scan_shift/SS``, one pin over,
  ``u_link.u_sample_path.take_held$_SDFF_PN0_/SI`` at 329.5 ps against 320 ps. It is a scan
  connection that the global routes left under the limit; the routed wire took it over. The flow's
  route and ECO reports showed the same pin at 329.55 ps, but the ECO stage repaired only setup and
  hold. Fix (commit faf0b86): the ECO stage counts slew violations on the routed, extracted layout
  and runs repair_design when there is one. On run 023's routed database the changed stage found
  the one violation and inserted one buffer (a trial of the stage alone, 8 cells new or changed,
  16 nets rerouted).
- hold at FF in scan_shift: sign-off read +5.4 ps (``s_axil_awaddr[1]`` to
  ``u_regs.u_axil_slave.request_addr[1]``, on the scan_clk input budget counted from
  ``u_frontend.u_context_store.read_data[119]``'s clock pin, 34 ps earlier than the capturing ctrl
  register's clock), short of the 10 ps that release 1.1 keeps, while the flow's ECO round read
  +10.6 ps and changed nothing. The ECO stage read the constraints before the extracted parasitics,
  so the constraints' reference registers for the port budgets were picked from other clock
  arrivals than sign-off's. Fix (commit faf0b86): the ECO stage reads the constraints after the
  parasitics. func hold at FF was +12.0 ps in sign-off (ECO repair from +6.6 ps).
- ``spare-cells``: 20 spare flops had SE on nets below scan_en's repair buffers, not on the port's
  net itself, and the check took only the port's net. The layout was right and the check was wrong.
  Fix (commit d5e8d87): the check follows scan_en through buffers, and its failing case now also
  puts a spare flop's SE on a tie net (seen to fail: "spare_01_sdfh_0: SE is not on scan_en").

Figures of run 023 by sign-off: func setup +18.5 ps at SS; hold +24.3 / +20.8 / +12.0 ps at SS / TT /
FF; scan_shift setup +4,479.0 ps at SS, hold +23.0 / +17.7 / +5.4 ps; clock skew 66.6 ps, clock slew
27.9 ps at TT, port registers 20.8 ps from their mean; IR 1.25% (8.76 mV); 63,621 cells in the
synthesized netlist, 72,582 placed. The spare check on its final database (with the fixed check):
90 islands, 1,260 cells, 169.3 um2 (1.57% of the standard cells), farthest row point 12.9 um.
