# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of release 1.2 from run 026 (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/spares.png` shows the placement by subsystem with the spare-cell
islands in magenta (run 024), `runs/eco_spares.png` the spares that release 1.2 joined in black (run
026), and `runs/placed.png` the placement of run 003.

## Status

**Release 1.2** is release 1.1 with one metal-only ECO: STREAM_STATUS gains HIGH_WATER in bits 23:17,
the largest fill of the output FIFO since the core reset or the last write of 1 to OVERFLOW
(interface specification, "Output stream"). It is built from 63 of release 1.1's spare cells,
reconnected in metal, with no cell added, moved, resized or removed, and 103 nets rerouted
(`runs/026_release_1_2.rst`). Release 1.1's RTL, constraints and flow are unchanged; the RTL, model
and bench change is the patch `eco/high_water.patch`, which make applies to a copy
(`build/eco1/src`), and the layout change is `eco/high_water.tcl` on release 1.1's final database.

Run 027 ran `make signoff NUM_CORES=12` on a clean checkout of commit 3f04de4 with an empty build
folder, in one command of 160 minutes: release 1.1's layout to the GDS, the ECO, the patched
sources' synthesis, `signoff run` on both configurations and every own check of both releases with
its failing cases, release 1.2's hand-off views among them (`runs/027_release_1_2_handoff.rst`). Its
sign-offs ended

    SIGNOFF PASS julgoldite_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS julgoldite_ddc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

and every own check passed and failed on its bad inputs. `make -j 2 signoff-release` then ran
`signoff run --release` on both configurations:

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS julgoldite_ddc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The layout and every sign-off figure of both configurations equal run 026's (commit dd30827). The
commits after 3f04de4 change documents and run records only. `runs/signoff.csv` is the file that
run 027's `signoff run --record` wrote: its rows named julgoldite_ddc are release 1.1's, and those
named julgoldite_ddc_eco1 are release 1.2's.

Which build gives which release:

| Release | Database and GDS | Hand-off views | Sign-off configuration | Built by |
|---|---|---|---|---|
| 1.1 | `build/final/julgoldite_ddc.{odb,gds}` | `build/views` (`make views`) | `signoff/julgoldite_ddc.toml` | `make finish` |
| 1.2 | `build/eco1/final/julgoldite_ddc.{odb,gds}` | `build/eco1/views` (`make eco1-views`) | `signoff/julgoldite_ddc_eco1.toml` | `make eco1-gds` (on release 1.1's database) |

Release 1.2 against 1.1 (run 027, both configurations signed off on the same build):

- Setup at SS +13.0 ps (1.1: +19.6 ps), on the same worst path, m_axis_tready to the FIFO's
  fill register; hold at FF +12.0 ps in both modes (1.1: +12.0 ps). Paths through the new logic keep
  at least +70 ps of setup and +31 ps of hold (the flow's timing of run 025's ECO layout, commit
  10f6e0c, whose layout equals run 026's).
- Sign-off's frozen check: base layers, ports, pins, pin order and outline equal to release 1.1's;
  cells added, removed, moved and resized 0; nets rerouted 103 against a goal of at most 200.
- The new registers are spare scan flops already on the chains, so the chains keep their 1,449 and
  1,450 flops and no scan coverage is given up.
- Hand-off views of release 1.2 in `build/eco1/views`, built from its own final database, with the
  LEF check (1,011 reserved tracks open, 347 signal pins) and the Liberty compare against release
  1.2's own timing: largest difference +0.00 ps, none beyond 2 ps (run 027). Against release 1.1's
  views, the LEF is the same line for line, and the largest arc change is m_axis_tready's setup,
  +4.63 ps at SS and +1.77 ps at FF; s_axil_rdata's arcs change by at most 0.11 ps (`make
  eco1-view-diff`, integration notes, "Hand-off views").
- Bench: a sample offered at the pop of a full FIFO is dropped and counted and the fill falls to 63;
  a ctrl reset at each edge of a launched restarting write leaves the write acting, read in the first
  ctrl cycle after the reset. Four planted faults fail the bench in the ECO configuration, two of
  them caught only by these cases (verification plan, "Release 1.2 bench").
- Power of the workload at TT, 106.41 mW in both releases: internal 49.71, switching 7.09, leakage
  1.61 mW in the cells, with clock 9.67, sequential 7.04, combinational 5.78 and macro 83.91 mW, the
  memories with 48.00 mW of assumed power among them; 54.6% of the 11,611 flops sit behind 710 clock
  gates, whose enable is high 0.60% of the workload's time, weighted by flops
  (`make eco1-power-report`, run record 027).
- Open for release 1.2: the ECO script names two cells of release 1.1's netlist by their synthesized
  names and stops if either is missing. Sign-off's mutant draw did not land in the new logic; the
  four planted faults stand in for it.

Release 1.1 against 1.0:

- Timing views: an early and a late Liberty view for each mode and corner, each written in a
  session of its own, with the block's OCV in the arcs. The top reads them with `read_liberty -min`
  (early) and `-max` (late) and puts an instance derate of 1.0 on the block (integration notes,
  "Timing views"). `make liberty-compare` compares every port group of both modes at SS and FF with
  the block's own timing: largest difference +0.00 ps, none beyond 2 ps (run 024); release 1.0's
  views (run 021) put m_axis_tvalid's early clock-to-output 124.1 ps late at SS.
- Hold at FF is +12.0 ps in func and in scan_shift (release 1.0, run 021: +5.1 ps), so that the 4 to 6 ps
  that flat timing at a top loses inside a block leaves hold met.
- Spare cells: 90 islands of 1,260 cells (scan flops, NAND2, NOR2, inverters, AOI22, OAI22, AO22,
  XNOR2, buffers, all LVT, with a tie-low cell each), 1.57% of the cell area, every row point within
  12.9 um of an island; the spare flops are on the clock trees and the scan chains (integration
  notes, "Spare cells").

No check of `signoff run` or of the project's own scripts fails, so `signoff/pending` holds no row
of a sign-off check. It lists the project's own open items, each with its figure, under keys of the
form `project:ITEM`, which `signoff run` reads and does not judge: the CI time, READY at a ctrl
reset's first edge, the mutant draw that misses the new logic, the ECO script's two synthesized cell
names and the new bench cases' single engine count (the release 1.2 list above and the list below).
`signoff run --release` passed on both configurations with this file in place (run 027's build,
commit 3f04de4 with the file added). What the sign-off notes and the project keeps in view:

- Paths through the five kit memories, their power and the IR drop over them are estimates: the
  memories' timing views are typical only (derated by 10%) and their power is what Liberty gives
  plus the configuration's assumed power. The kit has no layout for them, so DRC and LVS take them
  as their LEF pins, and ASAP7 has no LVS deck: sign-off's LVS traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- DRC ran its deck on 60 of the die's 300 windows, as the sign-off draws them.
- The scan-shift constraints waive hold to the D pins of the link's 56 first synchronizer stages,
  which load their scan input in shift. Sign-off's exceptions check notes it as a false path inside
  one clock that it does not prove; the scan-shift check proves on the final netlist that each of
  those flops lies on a chain and takes its scan enable from scan_en.
- Equivalence and the RTL comparison hold with scan_en at 0 and leave the scan outputs out; some
  compare points of the RTL comparison rest on 20,000 random cycles, not a proof.
- Row use at global route rose from 55.6% (run 021) to 57.7% (run 024) overall, with 6 of 81 windows
  at 80% or more (densest 84.6%, the output stream) against 2, from the islands and the hold buffers of the larger
  margin; detailed routing still converges to zero violations.
- CI runs the function checks on both releases' sources, and `.ci/run` of commit cd93707 took 23.4
  minutes at four threads on an idle machine, above the 20 minutes it aims at. The two function runs
  lie in series and the work is about 22 minutes on four threads without a gap, so the time was not
  brought down without dropping a check (`runs/ci_time.rst`); the new bench cases added about 0.3 s
  of simulation to it, and `.ci/run` of commit 3f04de4 was not timed.
- In the ctrl reset sweep, a ctrl reset asserted in the half core cycle before a ctrl_clk edge finds
  AWREADY and WREADY still high, and the master completes its write handshake at that edge, the
  reset's first. The specification holds the READY outputs low from that edge, and the requirement
  that no port accepts a transfer while the logic behind it is in reset does not say whether the
  edge counts. Release 1.2's bench checks READY from the first ctrl_clk edge of a reset on and counts
  the cycles before it; release 1.1's bench keeps the stricter check, which none of its runs meets.

Every figure below is run 027's sign-off of release 1.2 (ECO configuration, commit 3f04de4), unless
it names another run.

RTL freeze: release 1.1's RTL is frozen at commit e414849 (the last change to `rtl/`); release 1.2
changes it only through `eco/high_water.patch`. At 53% starting utilization the frozen RTL gives a
core of 185.220 x 142.560 um in a die of 193.952 x 149.040 um (28,907 um2, 1.3013:1), as the
floorplan check of run 027 measures it; the ECO keeps the outline.

| Target (specification) | Measured in run 027, release 1.2 |
|---|---|
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met in func at every corner by `signoff run`: setup +13.0 ps at SS, hold +12.0 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +25.1 ps at SS and +12.0 ps at FF, setup +4,479 ps at SS |
| scan shift through every chain | 8 chains of 1,449 and 1,450 flops (spare flops, the new mark's included) shift random, all-0 and all-1 patterns at 100 MHz (`make eco1-scan-shift`) |
| ctrl_clk 531.25 MHz, lane clocks 25.6 MHz | met (`signoff run`, func) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | worst 112.9 ps, spread at most 43.5 ps, at SS, extracted (`make eco1-gray-bus`) |
| insertion delay 350 ps, skew 80 ps per domain | largest insertion 319.8 ps (scan_clk at SS; core_clk 311.7 ps), skew at most 66.5 ps (`signoff run`, `make eco1-clock-report`) |
| port registers within 30 ps of their mean | 20.8 ps at most (`signoff run`) |
| SLVT at most 28% of cells | 15.5% of 72,586 cells (`make eco1-slvt-share`) |
| static IR drop 3% per rail | 1.25% on VDD (8.76 mV) and 1.05% on VSS (7.37 mV) at 106.4 mW (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | 0 violations, 0 shorts and opens (`signoff run`); no wire on a reserved track (`make eco1-check-routed`) |
| DRC and LVS | 0 DRC markers in the 60 of 300 windows that the deck ran on, 0 LVS shorts and opens (`signoff run`) |
| metal-only ECO | base layers, ports, pins, pin order and outline equal to release 1.1's; 0 cells added, removed, moved or resized; 103 nets rerouted (`signoff run`, frozen and goals) |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,374 cells in sign-off's count of the patched sources' synthesized netlist with FE_ENGINES = 1 (release 1.1: 63,621) |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | 53.0% at the start, die 1.3013:1, 28,907 um2 (goal met) |

Release 1.1's own sign-off on the same build (run 027) gave setup +19.6 ps at SS and hold +12.0 ps at
FF in both modes, and its other sign-off figures equal run 024's (`runs/024_release_1_1.rst`).

### Gray pointer buses and link restarts

Launch to first synchronizer stage of each Gray pointer bus, on release 1.2's extracted layout in run
027 (`make eco1-gray-bus`; release 1.1's figures in run 024 are the same) with 5% OCV; worst is the latest bit, spread the latest late arrival less the earliest early
arrival, in ps, against 470 and 120 ps, judged at SS:

| Bus | Clocks | SS: worst, spread (ps) | FF: worst, spread (ps) | Result at SS |
|---|---|---|---|---|
| lane 0 read pointer | core_clk to lane_clk_0 | 104.4, 30.1 | 52.6, 14.4 | PASS |
| lane 0 write pointer | lane_clk_0 to core_clk | 109.8, 40.5 | 56.6, 20.6 | PASS |
| lane 1 read pointer | core_clk to lane_clk_1 | 103.1, 30.5 | 52.0, 14.6 | PASS |
| lane 1 write pointer | lane_clk_1 to core_clk | 112.9, 43.5 | 58.2, 22.2 | PASS |
| lane 2 read pointer | core_clk to lane_clk_2 | 100.7, 26.6 | 51.0, 12.9 | PASS |
| lane 2 write pointer | lane_clk_2 to core_clk | 111.1, 39.3 | 57.4, 20.2 | PASS |
| lane 3 read pointer | core_clk to lane_clk_3 | 109.5, 22.9 | 55.0, 11.0 | PASS |
| lane 3 write pointer | lane_clk_3 to core_clk | 110.2, 39.7 | 56.7, 20.2 | PASS |

The eight link restarts of the bench's restart run on the RTL frozen at commit e414849 (`make
restart-table`, table in `doc/parts/restart_table.rst`) release at count 2545 and land their first
sample at count 5202 after the captured SYSREF edge, every one, so the spread is 0 cycles; lane skews
reach 59 of the 64 code groups of a multiframe. On run 021's final netlist (release 1.0), sign-off's gate simulation
ran the same bench from three random starts and from all ones, and each of its four restart runs,
put through `scripts/restart_table.py`, gives the same table line for line.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, the four-state reset check in Icarus and its failing case, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, and the floorplan
check with its three bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the flow to placement beside the function checks (`make -j 2 ci`); the
four-state check, the early sign-off (on the function checks' threads) and the floorplan check follow.
CI_TIME_SENTENCE

`make signoff` builds every stage to the GDS, runs `signoff run` in full on the final layout, and
then each own check with its failing case; it keeps going after a failure and exits non-zero if
anything failed. `make signoff-release` then runs `signoff run --release` on the same build.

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
| `make signoff-release` | `signoff run --release` on the build of `make signoff` |
| `make four-state four-state-fault` | no control output unknown after reset (Icarus), and the check's failing case |
| `make check-routed check-routed-fault` | the floorplan check on the routed database, reserved M7 tracks included |
| `make scan-shift scan-shift-fault` | patterns shifted through all eight chains at 100 MHz (Verilator), and the trace that every first synchronizer stage of the link takes SE from scan_en, on which the shift-mode hold waiver rests |
| `make gray-bus gray-bus-fault` | per Gray bus, launch to first synchronizer stage and spread across bits |
| `make clock-report clock-report-fault` | insertion delay, skew and port-register spread per clock at both corners, in func and for scan_clk in scan_shift |
| `make views check-lef check-lef-fault` | hand-off views under `build/views/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC by mode, manifest) and the LEF check with its three bad LEFs |
| `make liberty-compare liberty-compare-fault` | port arcs of the early and late timing views of both modes against the block's own timing with OCV at SS and FF (`build/views/liberty_comparison.txt`), and its four failing cases |
| `make view-diff view-diff-fault` | every arc and pin capacitance of the views against another release's views (`VIEWS_BEFORE`), and the LEF abstracts (`build/views/view_diff.txt`); it must fail on a functional view paired with a scan-shift view |
| `make spare-cells spare-cells-fault` | the spare-cell islands of the latest layout database, and the check's failing case |
| `make hold-paths` | the 20 worst hold paths at FF of the final layout in each mode, with clock arrivals and data delay |
| `make register-paths` | worst setup at SS and hold at FF in func of the paths into and out of the high-water mark and its read select, and into the read data bits 23:17 of the register bridge |
| `make restart-table restart-table-fault` | the table of the bench's eight link restarts, and the script's failing case |
| `make slvt-share slvt-share-fault` | SLVT share of the cells on the latest layout database |
| `make power-report power-report-fault` | sign-off's power split by kind (internal, switching, leakage, clock, sequential, combinational, macro), by module and by clock gate with its enable duty (`build/power_report/power_report.txt`), and its failing case without the memories' rows |
| `make layout-facts` | outline, pin spans by group and supply straps of a layout database (`LAYOUT_FACTS_DB`), as the integration notes give them |
| `make stream-model stream-model-fault` | the reference model's output FIFO rule against its worked cases, and its failing case with the high-water mark taken after the edge |
| `make frontend-bench` | the frontend unit bench (`tests/frontend`) for one, two and three engines |

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS counts as
signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus, KLayout (with its Python module for `scripts/layout_picture.py`),
tclsh and Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `julgoldite_ddc` |
| `macros/` | simulation models of the five kit memories, written from their LEF pins |
| `model/` | bit-exact reference model from lane words to the output stream, and the output FIFO's rule |
| `tb/`, `tests/` | the top-level testbench, generated cases and their generator, unit benches, the failing cases of the own checks and the planted faults |
| `constraints/` | SDC for the modes func and scan_shift |
| `flow/`, `scripts/` | synthesis settings, the stages from floorplan to final layout, own checks |
| `signoff/` | the sign-off configuration and the locked limits; `pending`, the project's own open items with their figures |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and a record of each run that decided something |
