# units are ps and fF

# core_clk
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ctrl_clk
# divide-by-two of core_clk with rising edges aligned at the pins, so both clocks start at zero and are timed together
create_clock -name ctrl_clk -period 1882.352 [get_ports ctrl_clk]
set_clock_uncertainty -setup 56.48 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_clk_$lane -period 39062.5 [get_ports lane_clk_$lane]
  set_clock_uncertainty -setup 1171.875 [get_clocks lane_clk_$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk_$lane]
}

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# functional mode: the clock muxes pass the functional clocks and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan flops take their functional input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# lanes
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane_clk_$lane]
  set_input_delay {*}$outside -min 0 [get_ports lane_data_$lane*]
  set_input_delay {*}$outside -max 13671.875 [get_ports lane_data_$lane*]
}

# link control
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0 [get_ports sysref]
set_input_delay {*}$outside -max 425 [get_ports sysref]
set_output_delay {*}$outside -min 0 [get_ports sync_n]
set_output_delay {*}$outside -max 425 [get_ports sync_n]

# output stream
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid slot_strobe}]
set_input_delay {*}$outside -min 0 $stream_inputs
set_input_delay {*}$outside -max 425 $stream_inputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_output_delay {*}$outside -max 425 $stream_outputs

# scan ports, idle in this mode, timed on core_clk like the stream
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 425 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]

# register bus
set outside [at_mean_arrival ctrl_clk]
set bus_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$outside -min 0 $bus_inputs
set_input_delay {*}$outside -max 940 $bus_inputs
set_output_delay {*}$outside -min 0 $bus_outputs
set_output_delay {*}$outside -max 940 $bus_outputs

# lane crossings
# every first synchronizer stage in the link, on either side of the elastic buffers
set first_stages [get_pins -hierarchical {u_link.*sync_stage1*/D}]
foreach lane {0 1 2 3} {
  # gray write pointer and lane flags into core_clk: bounded from launch to first stage, and a synchronizer needs no hold check
  set_max_delay 470 -ignore_clock_latency -from [get_clocks lane_clk_$lane] -to $first_stages
  set_false_path -hold -from [get_clocks lane_clk_$lane] -to $first_stages
}
# gray read pointers into the lane clocks, bounded like the write pointers
set_max_delay 470 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# scan lockup latches, present once the chains are stitched
set lockup_outputs [get_pins -quiet {scan_lockup_*/Q}]
if {[llength $lockup_outputs]} {
  # only shift mode uses them, and with scan_en low nothing samples them. A lane clock's latch crosses into
  # core_clk, and ctrl_clk's opens on the falling edge that meets core_clk's rising one, so they are bounded
  # like the lane crossings.
  set_max_delay 470 -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}

# resets
set reset_ports [get_ports {core_rst_n ctrl_rst_n lane_rst_n_*}]
# a zero input delay only anchors the bound below, the resets have no clock
set_input_delay 0 -clock core_clk $reset_ports
# asserted asynchronously and released through the synchronizers, so only the arrival at the first stages is bounded
set_max_delay 470 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
