# Release 1.4's shift constraints (commit b7bacfd), kept as a bad input: they hold scan_en at the port, so
# OpenSTA passes no clock edge through the clock gates, whose test enables are then held at 1, and the
# registers and memories behind them have no scan_clk. The constraints lint and the Liberty compare must
# fail on them.
# units are ps and fF

# scan_clk
# the tester clocks shift through the core_clk pin, and the clock muxes put it on every register
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# shift mode: the clock muxes select core_clk and the reset synchronizers pass the reset ports through
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the scan protocol holds every reset port deasserted, and test_mode passes them straight to
# the registers, so they carry no timed edge
set_case_analysis 1 [get_ports {core_rst_n ctrl_rst_n lane_rst_n_*}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the kit macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_* */fakeram_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_* */fakeram_* */fakeram7_*}]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port is driven and sampled by the tester on scan_clk
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* lane_data_* sysref m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -min 0 $tester_inputs
set_input_delay {*}$outside -max 3000 $tester_inputs
set_output_delay {*}$outside -min 0 $tester_outputs
set_output_delay {*}$outside -max 3000 $tester_outputs

# first synchronizer stages of the link
# In shift, scan_en is held at 1, so every scan flop loads SI and its D pin is not sampled: the kit's scan
# flop (SDFHx1) stores SE ? SI : D, and its Liberty keeps one D hold arc that is not conditioned on SE.
# Into a first stage, a D hold check in this mode is therefore no requirement, while the delay cells that
# its repair adds sit on the Gray pointer buses, whose launch-to-first-stage spread the functional mode
# bounds. Hold to these D pins is waived in shift, and their scan inputs stay timed. The scan-shift check
# proves on the netlist that each of these flops lies on a chain and takes SE from scan_en.
set_false_path -hold -to [get_pins -hierarchical {u_link.*sync_stage1*/D}]
