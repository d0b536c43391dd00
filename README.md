# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of run 014 (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/placed.png` shows the placement by subsystem (run 003).

## Status

The design is not signed off. The last full layout is run 014 (`runs/014_rebuild_and_signoff.rst`):
the frozen RTL synthesized and laid out from an empty build, with the flow of commit 5ecb03a and the
ECO and finish-stage fixes of commits 74c76d9 and 35190ba, and detailed routing bounded at two
iterations (`DROUTE_END_ITER=1`). Its `signoff run` (figures in `runs/signoff.csv`) ended

    SIGNOFF FAIL julgoldite_ddc (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Timing in both modes at every corner, IR drop, power, equivalence, gate simulation, crossings,
bench, coverage, mutants and the goals pass. The lock was not compared in that run, which ran from a
second checkout of the same commit; `signoff run --only lock` in this checkout passes.

Open, each in `signoff/pending` with its figure and cause:

- **routing, drc, lvs.** Two iterations of detailed routing took 68 and 100 minutes at fourteen
  threads and left 1,888 violations by the router's count (1,383 by sign-off's checker, 115 shorts,
  no open net), hence 85 DRC markers on M4, V3 and V4 and 62 LVS shorts. The violations sit where
  the cells take 80 to 92% of their rows, over the output-stream and hop-correction register banks,
  and what fills those windows is the clock tree: each gated net of 4 to 16 registers got three
  BUFx24 buffers. Commit 3dce800 gives those nets BUFx12 (run 016): at global route the densest
  window falls to 81% with timing met, but that layout has not been routed.
- **drc, grid.** 13 V7 enclosure markers at the south ends of M7 straps (y 4.54 um), where an M8
  strap starts 1 um from the core's south edge; moving the M8 straps off the north edge (run 012)
  moved run 011's markers to the south edge. Not yet fixed.
- **clocks.** Clock slew 64.7 ps against 60 ps at TT on 2 of 11,441 clock pins, on one leaf net whose
  15 flops spread over 18 x 31 um. Not yet fixed.
- **Gray buses (own check).** The write pointers of lanes 2 and 3 spread over 132.0 and 137.9 ps
  against 120 ps at SS, because hold repair added HB4 delay cells to some of their bits; the
  crossings' hold constraint is the cause. Not yet fixed.
- **make signoff.** Run 014 ran every stage by make from an empty build and then `make signoff`,
  with restarts that its record lists; routing to convergence does not fit a session yet.

The committed flow differs from run 014's in the clock-tree stage (run 016's buffers and the
scan_clk feed nets' names), so a new build gives another layout. Every figure below is run 014's
(layout flow of commit 5ecb03a with the fixes of 74c76d9 and 35190ba; documents at this commit).

RTL freeze: the RTL is frozen at commit e414849 (the last change to `rtl/`); later RTL changes need a
reason from a report, a review or a failing test. At 53% starting utilization the frozen RTL gives a
core of 185.220 x 142.560 um in a die of 193.952 x 149.040 um (28,907 um2, 1.3013:1).

| Target (specification) | Measured in run 014 |
|---|---|
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met in func at every corner by `signoff run`: setup +14.3 ps at SS, hold +4.5 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +24.9 ps at SS and +4.5 ps at FF, setup +4,481 ps at SS |
| scan shift through every chain | 8 chains of 1,427 and 1,428 flops shift random, all-0 and all-1 patterns at 100 MHz (`make scan-shift`) |
| ctrl_clk 531.25 MHz, lane clocks 25.6 MHz | met (`signoff run`, func) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | worst 288.4 ps; spread 132.0 and 137.9 ps on the write pointers of lanes 2 and 3, at most 80.3 ps on the other six buses, at SS, extracted (`make gray-bus`): not met |
| insertion delay 350 ps, skew 80 ps per domain | mean arrival at most 272.4 ps (ctrl_clk at SS), skew at most 48.9 ps (`signoff run`); clock slew 64.7 ps against 60 ps at TT on 2 pins: not met |
| port registers within 30 ps of their mean | 11.8 ps on core_clk and 4.5 ps on ctrl_clk at SS (`signoff run`) |
| SLVT at most 28% of cells | 16.0% of 69,675 cells (`make slvt-share`) |
| static IR drop 3% per rail | 1.29% on VDD (9.0 mV), 1.05% on VSS at 106.5 mW (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | no wire on a reserved track (`make check-routed`); 1,383 violations left after two iterations of detailed routing: not met |
| DRC and LVS | 98 DRC markers in 6 rules in 60 of 300 windows, 62 LVS shorts: not met |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,621 cells in sign-off's count of the synthesized netlist with FE_ENGINES = 1 |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | 53.0% at the start, die 1.3013:1, 28,907 um2 (goal met) |

### Gray pointer buses and link restarts

Launch to first synchronizer stage of each Gray pointer bus, on run 014's extracted layout with 5%
OCV (`make gray-bus`); worst is the latest bit, spread the latest late arrival less the earliest early
arrival, in ps, against 470 and 120 ps, judged at SS:

| Bus | Clocks | SS: worst, spread (ps) | FF: worst, spread (ps) | Result at SS |
|---|---|---|---|---|
| lane 0 read pointer | core_clk to lane_clk_0 | 104.3, 30.8 | 52.6, 14.8 | PASS |
| lane 0 write pointer | lane_clk_0 to core_clk | 222.3, 78.8 | 108.0, 34.4 | PASS |
| lane 1 read pointer | core_clk to lane_clk_1 | 104.4, 31.2 | 52.8, 15.1 | PASS |
| lane 1 write pointer | lane_clk_1 to core_clk | 223.6, 80.3 | 108.6, 35.0 | PASS |
| lane 2 read pointer | core_clk to lane_clk_2 | 99.6, 25.9 | 50.8, 12.7 | PASS |
| lane 2 write pointer | lane_clk_2 to core_clk | 288.4, 132.0 | 137.9, 58.8 | FAIL, spread over 120 ps |
| lane 3 read pointer | core_clk to lane_clk_3 | 118.9, 25.5 | 59.3, 12.7 | PASS |
| lane 3 write pointer | lane_clk_3 to core_clk | 287.3, 137.9 | 137.7, 61.3 | FAIL, spread over 120 ps |

The eight link restarts of the bench's restart run (`make restart-table`, table in
`doc/parts/restart_table.rst`) release at count 2545 and land their first sample at count 5202 after
the captured SYSREF edge, every one, so the spread is 0 cycles; lane skews reach 59 of the 64 code
groups of a multiframe. On run 014's final netlist, sign-off's gate simulation ran the same bench from
three random starts and from all ones, and each of its four restart runs gives the same table.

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
| `make row-density` | cell area against row area in 20 x 15 um windows of a layout database (`DENSITY_DB`, the global-route database by default), for judging a layout before detailed routing |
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
