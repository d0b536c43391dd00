Release 1.3, fourth run: make signoff from an empty build misses setup by 59 ps
==============================================================================

Run 031 is ``make signoff NUM_CORES=12`` on a clean checkout of commit c7a9f1c from an empty build,
with release 1.1's frozen outline. Every stage ran to the GDS and every own check passed and failed
on its bad inputs, but sign-off did not pass:

.. code-block:: text

   SIGNOFF FAIL julgoldite_ddc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   fail  setup/func/SS: -0.058995 ns (at least 0), u_frontend.dispatching$_SDFFE_PP0P_/QN to u_frontend.read_data[7]$_SDFFCE_PP0P_/D; 48 of 24890 endpoints miss, by 0.9935 ns in all
   fail  slew/func/SS: 89 pins over; worst u_frontend.u_swap_registers.g_correction[61].u_gate.u_icg_8/SE 0.406 ns (at most 0.32)

Both misses sit in the correction table. Its 64 entries of 32 registers lie 66.5 um apart on average
(half-perimeter of an entry's registers after placement; release 1.1: 40.4 um), the same spread as
in runs 029 and 030 (run record 029). The table's read tree into ``u_frontend.read_data`` is the
longest path of the block, and the spread lengthens its wires:

=====================  =========  ========================================================
Stage                  Setup ps   Worst endpoint
=====================  =========  ========================================================
placement              -3.4       m_axis_tready to fill (before any timing repair)
tree                   -6.3       frame_cycle[3] to read_data[13]
global route           -13.1      dispatching to read_data[3]
routed                 -56.8      the correction read into read_data
ECO round              -60.0      the same; the repair read +0.83 ps before rerouting
sign-off               -59.0      dispatching to read_data[7]
=====================  =========  ========================================================

The ECO stage's repair judged its changes on estimated parasitics for the nets it touched and
reached +0.83 ps, and the detailed routes of those nets lost it again. The slew misses are SE pins
of the clock gates that the tree stage split by location: with each entry spread over the table,
the gates multiply, and up to 68 SE pins hang on one scan_en buffer (``wire9174``, a BUFx24) whose
wire the ECO stage's repair_design did not split.

Release 1.3 against release 1.2 (run 027), both from ``make signoff`` on an empty build:

=======================================  ==========================  ==========================
Figure                                   Release 1.2 (run 027)       Release 1.3 (run 031)
=======================================  ==========================  ==========================
synthesized cells (sign-off's count)     63,374                      63,507
placed cells                             72,586                      74,113
cell area                                10,682.7 um2                10,987.2 um2
windows at 80% at global route           6 of 81 (densest 84.6%)     9 of 81 (densest 95.4%)
global-route wire                        468,227 um (release 1.1)    503,478 um
routed wire                              346,559 um                  379,808 um
clock buffers after the tree             2,741 (release 1.1)         3,441
hold buffers after the tree              4,324 (release 1.1)         4,747
setup at SS, func                        +13.0 ps                    -59.0 ps
hold at FF, func and scan_shift          +12.0, +12.0 ps             +12.2, +12.2 ps
power of the workload at TT              106.41 mW                   107.39 mW
  internal, switching, leakage           49.71, 7.09, 1.61 mW        50.21, 7.51, 1.68 mW
  clock, sequential, combinational       9.68, 7.04, 5.78 mW         10.60, 7.06, 5.81 mW
IR drop, VDD                             1.25% (8.76 mV)             1.25% (8.76 mV)
core_clk at SS: largest insertion, skew  311.7, 58.5 ps              314.6, 66.2 ps
SLVT share                               15.5%                       17.4%
spare islands                            90, 1,260 cells             90, 1,350 cells, 1.63%
=======================================  ==========================  ==========================

The high-water logic itself is far from the limits. Paths into the mark keep +156.3 ps of setup at
SS, out of it +390.6 ps, into its read select +176.6 ps and from the select to the bridge's
response register +643.6 ps (``make register-paths`` on run 031's final layout).

Checked and passed in run 031: every own check with its failing cases (four-state, reserved tracks,
scan shift through eight chains, Gray buses, clock report, SLVT share, floorplan with the frozen
outline, views with the LEF check and the Liberty compare, spare cells with the new mix, hold
paths, power split, layout facts, the model's FIFO rule and the frontend unit bench), and every
sign-off check but slack and electrical, the four planted faults among them. Not run: ``signoff run
--release``, which cannot pass while two checks fail.

Two placement trials after the run (commit c7a9f1c's flow, placement stage alone) located the
cause in the netlist. Release 1.1's synthesized netlist from run 027, placed by this flow, gives
entries 40.4 um apart, as in release 1.1. Release 1.3's netlist gives 66.5 um with release 1.1's spare
mix as with the new one, which is expected, since the spares are added after global placement.

What follows: the correction table must be placed by entry, or its read tree must be cut, before
release 1.3 can close. Neither was tried in this run.
