# deliberate test bug: the flow's settings with a looser utilization, a wrong reserved-track period and north pins on M4
# floorplan
set core_utilization 60
set core_aspect 1.3
set core_margin 4.32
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
set pin_layer_north M4
set pin_layer_south M5
set pin_pitch_tracks 4

# tracks kept for the top
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_every 4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60
