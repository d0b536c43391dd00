# points of every fourth row, sampled every 2 um
proc row_samples {block} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(2.0 * $dbu)}]
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / [$box dy] % 4} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      lappend samples [list $x $y]
    }
  }
  return $samples
}

# the sample farthest from its nearest island, as {distance x y}; islands are {name x y}
proc farthest_sample {samples islands} {
  set worst -1
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach island $islands {
      set distance [expr {hypot($x - [lindex $island 1], $y - [lindex $island 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_sample $sample
    }
  }
  return [list $worst {*}$worst_sample]
}
