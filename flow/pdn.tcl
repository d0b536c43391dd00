source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/floorplan/julgoldite_ddc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, then narrow M7 straps up to the M8 and M9 mesh whose M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are single tracks: VDD on the first and VSS on the second free track after a reserved one,
# so no supply metal lands on a track of the top. The offset counts from the core edge to the strap's centre.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set track [expr {$reserved_pitch * $reserved_every}]
set first_reserved [expr {$reserved_offset + ceil(($core_x0 - $reserved_offset) / $track) * $track}]
set m7_offset [expr {$first_reserved + $reserved_pitch - $core_x0}]
# A pair every fourth group of tracks: at every twentieth the thin straps set most of the drop at the macros.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$reserved_pitch - 0.032}] \
  -pitch [expr {4 * $track}] -offset [format %.3f $m7_offset]

# the M8 straps stop short of the core's north and south edges, since vias at the end of an M7 strap
# there lack the deck's enclosure
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 9.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 19.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# via pitches wider than pdngen's own keep the V6, V7 and V8 cuts apart by the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files: the FFT banks and elastic buffers are narrow, so the core's M5 straps cross few of their M4
# supply pins; straps of their own at a fifth of the core's pitch carry their current up to M6
set register_files {fakeregfile_128x64 fakeregfile_32x46}
define_pdn_grid -name register_files -macro -cells $register_files -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# other macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells [lmap name $macro_names { if {$name in $register_files} continue; set name }] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# pdngen ends each M7 strap at its last cut: where that is a V7 under the edge of an M8 strap, the cut
# has 4 nm of M7 beyond it and the deck wants 11 on both ends (V7.M7.EN.1, run 014's south edge). Every
# M7 strap is carried 60 nm past both of its ends on its own track, which no other shape uses.
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_caps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set cap [expr {round(0.06 * $dbu)}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y1 - $y0 <= $x1 - $x0} {
        error "pdn: an M7 supply shape at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) is not an upright strap"
      }
      odb::dbSBox_create $swire $m7_layer $x0 [expr {$y0 - $cap}] $x1 [expr {$y0 + $cap}] STRIPE
      odb::dbSBox_create $swire $m7_layer $x0 [expr {$y1 - $cap}] $x1 [expr {$y1 + $cap}] STRIPE
      incr m7_caps 2
    }
  }
}
puts "pdn: $m7_caps M7 strap ends carried 60 nm further"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn/julgoldite_ddc.odb
