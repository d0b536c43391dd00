# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of run 011 (commit 1936ede's flow; M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/placed.png` shows the placement by subsystem (run 003).

## Status

The design is not signed off. Every stage from the RTL to the GDS runs, and one full `signoff run`
has completed on the routed block (run 011, layout from commit 1936ede's flow, `runs/signoff.csv`
written by it). Its verdict was SIGNOFF FAIL, for two reasons:

- Fifteen checks (gate simulation, equivalence, RTL comparison, structure, crossings, placement,
  macros, grid, antenna, power, corners, parasitics, clocks, electrical, and record, which wrote its
  figures) passed every item of their own and failed only because `signoff/pending` still listed
  them from before the layout existed; the command requires such rows to go, and they are gone now.
  Run again on the same layout with the rows removed, placement, structure, grid, crossings, macros,
  electrical, parasitics and corners passed and antenna was N/A; clocks had not finished, and gatesim,
  equiv, rtl, power and record were not run again. While the five below stay open, the best verdict
  a new run can give is SIGNOFF OPEN.
- Five checks are open, each listed in `signoff/pending` with its figure: routing (detailed routing
  was cut after one iteration to reach the GDS in time, and left 9,259 violations by sign-off's
  checker), and from it DRC (306 markers in 11 rules) and LVS (957 shorts); static IR drop (3.59% on
  VDD and 3.60% on VSS against 3%, at the FFT banks); and timing in scan_shift, where hold misses by
  up to 391 ps on 415 capture paths and removal by 449 ps on ctrl_rst_n's synchronizer, because the
  flow repairs hold in the functional mode only.

In the same run (011, 1936ede), timing in the functional mode passes at every corner (setup +11.9 ps
at SS, hold +2.3 ps at FF), and bench, coverage (99.2% of lines, 98.3% of branches), mutants (96.7%,
control 90%) and the goals pass. `make signoff` has not yet been run end to end from a clean
checkout: run 011 ran its stages one by one, with detailed routing cut after one iteration, and the
sign-off and own checks separately.

RTL freeze: the RTL is frozen at commit e414849 (the last change to `rtl/`); later RTL changes need a
reason from a report, a review or a failing test. At 53% starting utilization with an aspect of
1.3:1, the frozen RTL gives a core of 185.220 x 142.560 um and a die of 193.861 x 151.388 um
(29,348 um2), the outline of runs 007 to 011 (measured on run 011's layout, 1936ede).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met in func at every corner by `signoff run`: setup +11.9 ps at SS, hold +2.3 ps at FF | 011, 1936ede |
| scan shift at 100 MHz, timing | setup met; hold misses by 391 ps on 415 endpoints and removal by 449 ps on ctrl_rst_n's synchronizer at SS: not met | 011, 1936ede |
| scan shift through every chain | 8 chains of 1,427 and 1,428 flops shift at 100 MHz (`make scan-shift`) | 011, 1936ede |
| ctrl_clk 531.25 MHz, lane clocks 25.6 MHz | met (`signoff run`, func) | 011, 1936ede |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | worst 153.9 ps, spread at most 80.8 ps at SS, extracted (`make gray-bus`) | 011, 1936ede |
| insertion delay 350 ps, skew 80 ps per domain | core_clk 294.1 ps and 47.3 ps at SS, extracted; every clock met (`make clock-report`) | 011, 1936ede |
| port registers within 30 ps of their mean | 14.8 ps on core_clk at SS, 5.9 ps on ctrl_clk | 011, 1936ede |
| SLVT at most 28% of cells | 15.7% of 71,680 cells (`make slvt-share`) | 011, 1936ede |
| static IR drop 3% per rail | 3.59% VDD, 3.60% VSS at 106.9 mW (83.9 mW of it the macros' assumed power): not met | 011, 1936ede |
| routing on M1 to M7, every reserved M7 track empty | no wire on a reserved track (`make check-routed`); 9,259 violations left after one iteration of detailed routing: not met | 011, 1936ede |
| DRC and LVS | 306 DRC markers in 11 rules, 957 LVS shorts: not met | 011, 1936ede |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) | 011, 1936ede |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) | 011, 1936ede |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,621 after synthesis with FE_ENGINES = 1; 71,680 placed cells in the final layout | 011, 1936ede |
| 53% starting utilization, 1.3:1 | 53.0%, 185.22 x 142.56 um core, at the start; 63.3% in the final layout | 011, 1936ede |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, the four-state reset check in Icarus and its failing case, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, and the floorplan
check with its three bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the function checks beside the flow (`make -j 2 ci`). On a clean copy with an
empty HOME it passed in 24.5 minutes at three threads (`CI_THREADS=3`, the `.ci/run` of commit
8f03d7b); placement, about 14 minutes on one thread, sets that time.

`make signoff` builds every stage to the GDS, runs `signoff run` in full on the final layout, and
then each own check with its failing case; it keeps going after a failure and exits non-zero if
anything failed.

| Target | What it does |
|---|---|
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make synth floorplan pdn place` | the flow, one database a stage under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan check-floorplan-fault` | the floorplan and scan targets on the placed database, and its three bad inputs |
| `make ci-flow` | the flow, `early` and the floorplan check with its failing cases |
| `make scan cts groute route eco finish` | scan chains, clock trees with the shift session, global routing with repair, detailed routing (`DROUTE_END_ITER` bounds it), the ECO round in each mode, final database and GDS |
| `make signoff` | all of the above, `signoff run` in full, and every own check below |
| `make four-state four-state-fault` | no control output unknown after reset (Icarus), and the check's failing case |
| `make check-routed check-routed-fault` | the floorplan check on the routed database, reserved M7 tracks included |
| `make scan-shift scan-shift-fault` | patterns shifted through all eight chains at 100 MHz (Verilator) |
| `make gray-bus gray-bus-fault` | per Gray bus, launch to first synchronizer stage and spread across bits |
| `make clock-report clock-report-fault` | insertion delay, skew and port-register spread per clock at both corners, in func and for scan_clk in scan_shift |
| `make views check-lef check-lef-fault` | hand-off views under `build/views/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC by mode, manifest) and the LEF check with its three bad LEFs |
| `make restart-table restart-table-fault` | the table of the bench's eight link restarts, and the script's failing case |
| `make slvt-share slvt-share-fault` | SLVT share of the cells on the latest layout database |

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS counts as
signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus, KLayout (with its Python module for `scripts/layout_picture.py`),
tclsh and Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `julgoldite_ddc` |
| `macros/` | simulation models of the five kit memories, written from their LEF pins |
| `model/` | bit-exact reference model from lane words to the output stream |
| `tb/`, `tests/` | the top-level testbench, generated cases and their generator, unit benches |
| `constraints/` | SDC for the modes func and scan_shift |
| `flow/`, `scripts/` | synthesis settings, the stages from floorplan to final layout, own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and a record of each run that decided something |
