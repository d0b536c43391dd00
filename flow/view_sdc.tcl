lassign $argv kind input_file output_file

# model: the timing views' SDC. write_timing_model adds a port's driving cell to every arc from it and
# a port's load to its pin capacitance, so the board's drive and load go. The views time each port from
# the clock at its pin, so the port budgets go as well.
# The shift constraints hold scan_en at its loads other than the clock gates, not at the port, so that
# the clock passes the gates (constraints/scan_enable_case.tcl, which they source). The model takes that
# file's lines in place of the source line, since its SDC lies in another folder.
# top: what the top takes over. The board, the derates and the port references to the block's own
# registers are the block's sign-off, so they go too. The top sees the block's clock gates only through
# its views, so it holds scan_en at the block's port in place of the query.
set dropped {{^\s*set_driving_cell\s} {^\s*set_load\s}}
if {$kind eq "top"} {
  lappend dropped {^\s*set_timing_derate\s} {^\s*source\s+/opt/signoff/}
} elseif {$kind eq "model"} {
  lappend dropped {^\s*set_input_delay\s} {^\s*set_output_delay\s}
} else {
  error "view_sdc: the kind is model or top, not '$kind'"
}

set scan_enable_case {^\s*source\s+.*scan_enable_case\.tcl.*$}
set input [open [file join [file dirname [info script]] .. constraints scan_enable_case.tcl]]
set scan_enable_lines [split [read -nonewline $input] \n]
close $input

set input [open $input_file]
set paragraphs {}
set paragraph {}
foreach line [split [read -nonewline $input] \n] {
  if {[string trim $line] eq ""} {
    lappend paragraphs $paragraph
    set paragraph {}
  } else {
    lappend paragraph $line
  }
}
lappend paragraphs $paragraph
close $input

# a paragraph whose commands all go is left out with its comments
set kept {}
set references 0
set replaced 0
foreach paragraph $paragraphs {
  set commands 0
  set removed 0
  set lines {}
  foreach line $paragraph {
    if {[regexp {^\s*#} $line]} {
      lappend lines $line
      continue
    }
    incr commands
    set drop 0
    foreach pattern $dropped {
      if {[regexp $pattern $line]} {
        set drop 1
      }
    }
    if {$drop} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "view_sdc: a continued line can't be left out: $line"
      }
      # its own comment goes with it
      while {[llength $lines] && [regexp {^\s*#} [lindex $lines end]]} {
        set lines [lrange $lines 0 end-1]
      }
      incr removed
      continue
    }
    if {[regexp $scan_enable_case $line]} {
      # the query's comment goes with it
      while {[llength $lines] && [regexp {^\s*#} [lindex $lines end]]} {
        set lines [lrange $lines 0 end-1]
      }
      if {$kind eq "model"} {
        lappend lines {*}$scan_enable_lines
      } else {
        lappend lines "# shift mode: every scan flop takes its scan input and every clock gate is open; the block's" \
          "# clock gates lie inside its timing views, which were written with the gates' test enables free" \
          "set_case_analysis 1 \[get_ports scan_en\]"
      }
      incr replaced
      continue
    }
    if {[regexp {set_case_analysis\s+1\s.*scan_en} $line]} {
      error "view_sdc: $input_file holds scan_en at the port, where the clock gates would pass no edge: $line"
    }
    if {$kind eq "top"} {
      incr references [regsub -all {\[at_mean_arrival ([^\]]+)\]} $line {[list -clock \1]} line]
    }
    lappend lines $line
  }
  if {$commands && $commands == $removed} continue
  if {$kind eq "top" && $references && ![info exists noted]} {
    set lines [linsert $lines 0 \
      "# the budgets count from the clock at the block's registers, which the timing views give as the" \
      "# clock tree path from the pin"]
    set noted 1
  }
  lappend kept [join $lines \n]
}

set text [join $kept \n\n]
if {$kind eq "top"} {
  lappend dropped at_mean_arrival
}
foreach pattern $dropped {
  foreach line [split $text \n] {
    if {![regexp {^\s*#} $line] && [regexp [string trimleft $pattern ^] $line]} {
      error "view_sdc: $input_file still has '$line'"
    }
  }
}
set output [open $output_file w]
puts $output $text
close $output
