# copies of the abstract with one fault each, for the LEF check: an obstruction across a reserved M7
# track, a west pin on M5, and a north pin moved 1 um into the die
source $::env(FLOW_DIR)/settings.tcl
set lef_file $::env(LEF_FILE)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

set input [open $lef_file]
set lines [split [read -nonewline $input] \n]
close $input
regexp {SIZE (\S+) BY (\S+) ;} [join $lines \n] -> width height

set written 0
proc write_fault {name lines} {
  global fault_dir written
  set output [open $fault_dir/$name.lef w]
  puts $output [join $lines \n]
  close $output
  puts "fault: $fault_dir/$name.lef"
  incr written
}

# the reserved track nearest the middle, blocked over 5 um
set track_pitch [expr {$reserved_pitch * $reserved_every}]
set x [expr {$reserved_offset + round(($width / 2 - $reserved_offset) / $track_pitch) * $track_pitch}]
set position [lsearch -exact $lines "    LAYER $reserved_layer ;"]
if {$position < 0} {
  puts "fault: $lef_file has no $reserved_layer obstructions"
  exit 1
}
set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x - 0.016}] [expr {$height / 2}] [expr {$x + 0.016}] [expr {$height / 2 + 5}]]
write_fault reserved_obstruction [linsert $lines [expr {$position + 1}] $rect]

# the first west pin's layer
set pin ""
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  regexp {^  PIN (\S+)} $line -> pin
  if {$line eq "      LAYER $pin_layer_west ;" && [regexp {RECT\s+0 } [lindex $lines [expr {$i + 1}]]]} {
    write_fault west_pin_layer [lreplace $lines $i $i "      LAYER $pin_layer_north ;"]
    break
  }
}

# the first north pin, moved into the die
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1] && $y1 == $height &&
      [lindex $lines [expr {$i - 1}]] eq "      LAYER $pin_layer_north ;"} {
    set moved [format "        RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 - 1}] $x1 [expr {$y1 - 1}]]
    write_fault north_pin_off_edge [lreplace $lines $i $i $moved]
    break
  }
}

if {$written != 3} {
  puts "fault: $written of 3 faults written from $lef_file"
  exit 1
}
