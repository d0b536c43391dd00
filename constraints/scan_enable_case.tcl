# scan enable held at its loads, not at the port
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1 by a constant, so with the
# port held the registers behind the gates would have no clock. The constant is put instead on every
# other load of scan_en, found through its buffers, and the gates' SE pins stay free. The clock then
# passes CLK to GCLK, and the gates get a clock gating check on scan_en.
set scan_enable_loads {}
set scan_enable_gates 0
# the port's net has the port's name
set scan_enable_nets [get_nets scan_en]
while {[llength $scan_enable_nets]} {
  set net [lindex $scan_enable_nets 0]
  set scan_enable_nets [lrange $scan_enable_nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|HB)} $cell]} {
      set driven [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      lappend scan_enable_nets {*}[get_nets -of_objects $driven]
    } elseif {[regexp {^ICG} $cell] && [get_property $pin lib_pin_name] eq "SE"} {
      incr scan_enable_gates
    } elseif {[regexp {^INV} $cell]} {
      error "scan_en reaches [get_full_name $pin] through an inverter"
    } else {
      lappend scan_enable_loads $pin
    }
  }
}
if {!$scan_enable_gates || ![llength $scan_enable_loads]} {
  error "scan_en reaches $scan_enable_gates clock gates and [llength $scan_enable_loads] other pins"
}
# shift mode: every scan flop takes its scan input, every other load of scan_en holds its shift value
set_case_analysis 1 $scan_enable_loads
