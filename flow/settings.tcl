# floorplan
set core_utilization 53
set core_aspect 1.3
set core_margin 4.32
# outline derived from release 1.1's netlist and kept since that RTL freeze: die width and height, and
# the core box, in um
set outline_die {193.952 149.040}
set outline_core {4.320 4.320 189.540 146.880}
set site asap7sc7p5t
set macro_spacing 14
set macro_halo 2.0
set lane_buffer_pitch 32
set history_channel 20
set context_channel 15

# pins
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_north M5
set pin_layer_south M5
set pin_pitch_tracks 4

# tracks kept for the top
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_every 3

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60

# spare cells: islands on a grid over the rows, with extra ones around the register bank, the output
# stream and the engines
set spare_pitch 20.0
set spare_reach 15.0
set spare_dense_units {u_regs.* u_frontend.u_stream_out.* u_frontend.g_engine*}
set spare_dense_offset 6.0
set spare_mix {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  XNOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
