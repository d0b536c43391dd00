include = "signoff/julgoldite_ddc.limits.toml"
design = "design.json"
# ctrl_clk is core_clk divided by two in the SoC, rising edges aligned, and timed with it
related_clocks = [["core_clk", "ctrl_clk"]]
# about 75,000 cells flat: every tool gets twice its default time
patience = 2

[files]
synth = "build/synth/julgoldite_ddc.v"
odb = "build/final/julgoldite_ddc.odb"
gds = "build/final/julgoldite_ddc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# the project's own models, written from the LEFs' pins
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# link stops and core resets while the frontend engine has steps in flight, checked at the ports
[[extra_bench]]
top = "stop_tb"
files = ["tb/jesd_transmitter.sv", "tb/jesd_lane.sv", "tb/axil_master.sv", "tb/stream_sink.sv", "tests/stop/stop_tb.sv"]
plusargs = [""]

# clock-domain crossings, drafted from the crossing search on the scan database of run 004
[[crossing]]
scheme = "synchroniser"
from = ["u_link.g_lane[*].u_eb.write_gray", "u_link.g_lane[*].u_eb.write_count", "u_link.g_lane[*].u_eb.read_gray"]
reason = "elastic-buffer pointers in Gray code, one bit changing a write or a read; synthesis merges the write count's top bit with the Gray code's, which equals it"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.g_lane[*].u_lane_rx.cgs", "u_link.u_release.sync_n"]
reason = "link status levels that hold for many cycles of either clock: code-group sync per lane, and the SYNC request to the lanes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ctrl_rst_n", "lane_rst_n_*"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer of every domain that observes it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain changes clock tree; only shift mode passes data through them"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of each AXI response is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# test port budgets, which the specification leaves to the project: the scan ports on core_clk like the
# stream in func, and every port at 30% of the shift period in scan_shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# release 1.4's power recovery, on sign-off's power run as release 1.3 was judged
[[goal]]
figure = "power_mw"
max = 95.0

# deliberate test bugs in the output FIFO's status fields, which only the high_water run's cases catch
[[fault]]
name = "high_water_clear_ignored"
patch = "tests/faults/high_water_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "high_water_fill_after_edge"
patch = "tests/faults/high_water_fill_after_edge.patch"
fails = "bench"

[[fault]]
name = "drop_missed_with_pop"
patch = "tests/faults/drop_missed_with_pop.patch"
fails = "bench"

[[fault]]
name = "restart_lost_with_ctrl_reset"
patch = "tests/faults/restart_lost_with_ctrl_reset.patch"
fails = "bench"

# a frontend engine that keeps its steps in flight through a link stop or a core reset; the stop
# bench's stops inside a window's burst catch it (sign-off's bench check runs the main bench alone)
[[fault]]
name = "engine_steps_kept_at_stop"
patch = "tests/faults/engine_steps_kept_at_stop.patch"
command = "make stop-bench"
says = "before the next release's first slot strobe"
