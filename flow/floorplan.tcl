source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)

read_kit_views
read_kit_timing
read_verilog $build/synth/julgoldite_ddc.v
link_design julgoldite_ddc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# outline
# aspect_ratio is height over width
initialize_floorplan -utilization $core_utilization \
  -aspect_ratio [expr {1.0 / $core_aspect}] \
  -core_space $core_margin \
  -site $site

# the kit's macro pins on M4 are 24 nm tall and hold a track only when the macro's origin lies on
# the 48 nm M4 pitch, so the core's height is raised to a whole number of rows that is also a whole
# number of M4 pitches, which keeps macros flush with the north edge on that pitch
set m4_pitch 48
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_step $row_height
while {$pitch_step % $m4_pitch} {
  incr pitch_step $row_height
}
set die [$block getDieArea]

# the die is 1.3:1 as well. Its width keeps the reserved tracks symmetric about the centre, so a mirrored copy
# keeps them on the top's tracks, and its height is a whole number of rows on the M2 track pitch. The core
# keeps its place, so the north and east margins take the difference.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set reserved_track [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set reserved_first [expr {round($reserved_offset * $dbu)}]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_width [expr {2 * $reserved_first + round(($die_width - 2 * $reserved_first) / double($reserved_track)) * $reserved_track}]
set m2_pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set height_step [expr {$row_height * $m2_pitch / [gcd $row_height $m2_pitch]}]
set die_height [expr {round($die_width / $core_aspect / $height_step) * $height_step}]

# The outline is frozen with the RTL, so a later netlist keeps the die, core, pins and grid. The one
# derived above must still lie within 1% of its area, or the netlist has changed enough to need a new
# outline.
set frozen_width [expr {round([lindex $outline_die 0] * $dbu)}]
set frozen_height [expr {round([lindex $outline_die 1] * $dbu)}]
puts [format "floorplan: derived die %.3f x %.3f um, frozen die %.3f x %.3f um" [expr {$die_width / double($dbu)}] \
  [expr {$die_height / double($dbu)}] [expr {$frozen_width / double($dbu)}] [expr {$frozen_height / double($dbu)}]]
if {abs(double($frozen_width) * $frozen_height / (double($die_width) * $die_height) - 1.0) > 0.01} {
  error "floorplan: the derived die differs from the frozen outline by more than 1% of its area"
}
set die_width $frozen_width
set die_height $frozen_height
if {($die_width - 2 * $reserved_first) % $reserved_track || $die_height % $height_step} {
  error "floorplan: the frozen die is off the reserved tracks or off the rows on the M2 pitch"
}
initialize_floorplan -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area $outline_core -site $site
set core [$block getCoreArea]
if {[$core xMin] != [$core yMin] || [$core xMin] != round($core_margin * $dbu)} {
  error "floorplan: the frozen core does not start at the core margin"
}
if {[$core yMin] % $m4_pitch || ([$core yMax] - [$core yMin]) % $pitch_step} {
  error "floorplan: the core is off the M4 pitch"
}
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, aspect %.4f" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}] [expr {[$die dx] / double([$die dy])}]]

# macros by master, ordered by instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# lower-left corner on the 1 nm grid, relative to the core, and in y down onto the M4 pitch
proc put_macro {name x y orientation} {
  global core_x0 core_y0 m4_pitch
  set x [expr {round(($core_x0 + $x) * 1000.0) / 1000.0}]
  set y [expr {(int(round(($core_y0 + $y) * 1000.0)) / $m4_pitch) * $m4_pitch / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "floorplan: $name $orientation at $x $y"
}

# the lane of an elastic buffer is the lane clock mux that drives its write clock
proc buffer_lane {name} {
  set inst [[ord::get_db_block] findInst $name]
  set driver [[[$inst findITerm wclk] getNet] getFirstOutput]
  if {![regexp {g_lane_clk\\?\[(\d)\\?\]} [[$driver getInst] getName] -> lane]} {
    error "floorplan: no lane clock mux drives $name"
  }
  return $lane
}

# elastic buffers flush west, pins east toward their lane logic, lane 3 flush south and lane 0 north
lassign [macro_size [lindex [macros_of fakeregfile_32x46] 0]] buffer_width buffer_height
set lane_centre {}
foreach name [macros_of fakeregfile_32x46] {
  set lane [buffer_lane $name]
  set y [expr {(3 - $lane) * $lane_buffer_pitch}]
  dict set lane_centre $lane [expr {$y + $buffer_height / 2.0}]
  put_macro $name 0 $y MY
}

# coefficient RAM flush north between the buffers and the histories, pins east toward the MAC
set coefficients [lindex [macros_of fakeram7_256x34] 0]
lassign [macro_size $coefficients] coefficient_width coefficient_height
set coefficient_x [expr {$buffer_width + $macro_spacing}]
put_macro $coefficients $coefficient_x [expr {$core_height - $coefficient_height}] MY

# histories flush south, pins facing each other across the MAC channel
lassign [macros_of fakeram_256x128] history_west history_east
lassign [macro_size $history_west] history_width history_height
set history_west_x [expr {$coefficient_x + $coefficient_width + $macro_spacing}]
set history_east_x [expr {$history_west_x + $history_width + $history_channel}]
put_macro $history_west $history_west_x 0 MY
put_macro $history_east $history_east_x 0 R0

# context RAM flush with the south-east corner, pins west toward the engines
set context [lindex [macros_of fakeram7_64x256] 0]
lassign [macro_size $context] context_width context_height
set context_x [expr {$core_width - $context_width}]
put_macro $context $context_x 0 R0

# FFT banks stacked flush north, pins west toward the butterfly, which sits east of the histories
lassign [macros_of fakeregfile_128x64] bank_north bank_south
lassign [macro_size $bank_north] bank_width bank_height
set bank_x_min [expr {$history_east_x + $history_width + $macro_spacing}]
set bank_x_max [expr {$context_x - $context_channel - $bank_width}]
if {$bank_x_min > $bank_x_max} {
  error [format "floorplan: core too narrow for the FFT column by %.2f um" [expr {$bank_x_min - $bank_x_max}]]
}
set bank_x [expr {($bank_x_min + $bank_x_max) / 2.0}]
put_macro $bank_north $bank_x [expr {$core_height - $bank_height}] R0
put_macro $bank_south $bank_x [expr {$core_height - 2 * $bank_height - $macro_spacing}] R0

# keep-outs: the placer stays out of each macro's halo, and the rows stop at it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# one pin every few routing tracks along an edge, the first centred on a track near the start
# the pins are pushed onto the die edge on purpose
suppress_message PPL 70

proc place_edge_pins {pins side layer start direction} {
  global die_x1 die_y1 pin_pitch_tracks
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set step [expr {$direction * $pitch * $pin_pitch_tracks}]
  foreach track_grid [[ord::get_db_block] getTrackGrids] {
    if {[$track_grid getTechLayer] eq $tech_layer} {
      if {$side eq "west" || $side eq "east"} {
        set offset [expr {[lindex [$track_grid getGridY] 0] / double($dbu)}]
      } else {
        set offset [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}]
      }
    }
  }
  set position [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  foreach pin $pins {
    switch $side {
      west  { set location [list 0 $position]; set size [list 0.4 $width] }
      east  { set location [list $die_x1 $position]; set size [list 0.4 $width] }
      south { set location [list $position 0]; set size [list $width 0.4] }
      north { set location [list $position $die_y1]; set size [list $width 0.4] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

proc pin_span {count layer} {
  global pin_pitch_tracks
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  return [expr {($count - 1) * $pitch * $pin_pitch_tracks}]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: each lane centred on its buffer, lane 0 north, SYSREF and SYNC~ between lanes 1 and 2
foreach lane {0 1 2 3} {
  set pins [concat lane_clk_$lane lane_rst_n_$lane [bus lane_data_$lane 40]]
  set top [expr {$core_y0 + [dict get $lane_centre $lane] + [pin_span [llength $pins] $pin_layer_west] / 2.0}]
  place_edge_pins $pins west $pin_layer_west $top -1
}
set middle [expr {$core_y0 + ([dict get $lane_centre 1] + [dict get $lane_centre 2]) / 2.0}]
place_edge_pins {sysref sync_n} west $pin_layer_west [expr {$middle + [pin_span 2 $pin_layer_west] / 2.0}] -1

# east: output stream and slot strobe above the context RAM
set pins [concat [bus m_axis_tdata 32] [bus m_axis_tuser 6] m_axis_tvalid m_axis_tready slot_strobe]
set middle [expr {$core_y0 + ($context_height + $core_height) / 2.0}]
place_edge_pins $pins east $pin_layer_east [expr {$middle + [pin_span [llength $pins] $pin_layer_east] / 2.0}] -1

# north: register bus above the history channel
set pins [concat [bus s_axil_awaddr 16] s_axil_awvalid s_axil_awready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
  s_axil_wvalid s_axil_wready [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready [bus s_axil_araddr 16] \
  s_axil_arvalid s_axil_arready [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready]
set middle [expr {$core_x0 + $history_west_x + $history_width + $history_channel / 2.0}]
place_edge_pins $pins north $pin_layer_north [expr {$middle - [pin_span [llength $pins] $pin_layer_north] / 2.0}] 1

# south: clocks, resets and test at the mouth of the history channel
set pins [concat core_clk ctrl_clk core_rst_n ctrl_rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge_pins $pins south $pin_layer_south [expr {$middle - [pin_span [llength $pins] $pin_layer_south] / 2.0}] 1

# every third track of the reserved layer belongs to the top: block it over the whole die height
# the blockage is half a wire wide, which still stops any wire on the track, because pdngen keeps its
# straps a wide-metal spacing away from blockages and would drop the straps on the neighbouring tracks
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 4}]
set offset [expr {round($reserved_offset * $dbu)}]
set pitch [expr {round($reserved_pitch * $reserved_every * $dbu)}]
set count 0
for {set x $offset} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr count
}
puts "floorplan: $count $reserved_layer tracks reserved"

write_db $build/floorplan/julgoldite_ddc.odb
