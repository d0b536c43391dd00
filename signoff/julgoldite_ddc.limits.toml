kind = "block"
kit = "asap7"
# planned size: twice the estimate of about 51,000 instances
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static drop
[power.macro_mw]
fakeram_256x128 = 9.0
fakeram7_64x256 = 9.0
fakeregfile_128x64 = 5.0
fakeram7_256x34 = 5.0
fakeregfile_32x46 = 1.5

[timing]
# gray pointer buses, launch to first synchronizer flop; no crossing is bounded looser
max_delay_ns = 0.47

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028236]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = "lane_clk_*"
modes = ["func"]
period_ns = 39.0625
uncertainty_ns = [0.008, 1.171875]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports: one board-level driver and load for every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_data_*"
modes = ["func"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "slot_strobe"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "sysref"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "sync_n"
modes = ["func"]
output_ns = [0.0, 0.425]

# throughput from the workload run, and release over eight link restarts
[[goal]]
figure = "bench_carriers_per_antenna"
min = 32

[[goal]]
figure = "bench_release_spread_cycles"
max = 0

# outline at RTL freeze: 53% starting utilization of the frozen netlist, 1.3:1 east-west
[[goal]]
figure = "die_area_um2"
max = 29350
