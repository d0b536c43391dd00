# names listed one a line in a file (the first word of each line), as a dict
proc read_name_list {path} {
  set names [dict create]
  set list [open $path]
  foreach line [split [read $list] \n] {
    if {[llength $line]} {
      dict set names [lindex $line 0] 1
    }
  }
  close $list
  return $names
}
