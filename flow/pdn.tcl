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
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$reserved_pitch - 0.032}] \
  -pitch [expr {20 * $track}] -offset [format %.3f $m7_offset]

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 19.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 19.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# via pitches wider than pdngen's own keep the V6, V7 and V8 cuts apart by the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn/julgoldite_ddc.odb
