source $::env(FLOW_DIR)/settings.tcl
set views $::env(VIEWS_DIR)
set database $::env(FINAL_DB)
set top julgoldite_ddc

proc sha256 {file_name} {
  return [lindex [exec sha256sum $file_name] 0]
}

proc library_conditions {file_name} {
  set input [open $file_name]
  set text [read $input]
  close $input
  if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*([\d.-]+)} $text -> temperature]} {
    error "views_manifest: $file_name has no nominal conditions"
  }
  return "[format %g $voltage] V, [format %g $temperature] C"
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 96} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return "    [join $lines "\n    "]"
}

set track_pitch [format %g [expr {$reserved_pitch * $reserved_every}]]
set rows {}
lappend rows [list $top.gds \
  "Copy of the final GDS, which klayout streamed from the final DEF with the kit's cell layouts.\
  The kit's memories are empty cells in it."]
lappend rows [list $top.lef \
  "write_abstract_lef -bloat_occupied_layers on the final database (flow/abstract.tcl). The tool\
  obstructs every layer over the whole die, its own pins included, so the obstructions are written\
  again. M1 to M8 are obstructed over the die, with the spacing of wide metal kept clear around each\
  signal pin. $reserved_layer has one obstruction of wire width on each of the block's own tracks, so\
  every reserved track (x = $reserved_offset um + k * $track_pitch um) stays open with the spacing of\
  a minimum-width wire. M9 holds only the supply pins. scripts/check_lef.tcl checks it."]
foreach library [lsort [glob -directory $views $top\_*.lib]] {
  regexp "^${top}_(\\w+)_(ss|ff)\\.lib\$" [file tail $library] -> mode corner
  lappend rows [list [file tail $library] \
    "write_timing_model (flow/timing_view.tcl) in an OpenROAD session with only the [string toupper $corner]\
    libraries loaded ([library_conditions $library]), on the final database and SPEF, from\
    constraints/$mode.sdc without the board's drive and load (work/$mode.model.sdc). Setup and hold are\
    scalars, clock-to-output is a table over the load, and the clock pins carry the insertion delay as\
    clock tree paths. The tool leaves the SDC's derates out, so the arcs carry no OCV, and each output\
    has one clock-to-output arc, from its latest path, which serves the early analysis too."]
}
lappend rows [list $top.v "Copy of the final netlist (write_verilog after fill), with fill and tap cells and no supply pins."]
foreach corner {ss ff} {
  lappend rows [list ${top}_$corner.spef \
    "Copy of the final SPEF, which extract_parasitics wrote with the kit's rcx_patterns.rules. ASAP7 has one\
    set of extraction rules, so the slow and the fast corner have the same parasitics."]
}
foreach mode {func scan_shift} {
  lappend rows [list ${top}_$mode.sdc \
    "constraints/$mode.sdc without the board's drive and load, the derates and the port budgets' reference\
    to the block's own registers (flow/view_sdc.tcl), in the block's port and pin names. Clocks, case\
    analysis, port budgets and crossing bounds keep their comments."]
}

set output [open $views/MANIFEST.txt w]
puts $output "$top hand-off views\n"
puts $output [wrap "make views made these views from the final layout, database $database (sha256\
  [sha256 $database]), by $::env(VIEW_TOOLS)."]
puts $output ""
foreach row $rows {
  lassign $row file_name text
  if {![file exists $views/$file_name]} {
    error "views_manifest: $views/$file_name is missing"
  }
  puts $output "$file_name\n[wrap $text]\n    sha256 [sha256 $views/$file_name]\n"
}
close $output
