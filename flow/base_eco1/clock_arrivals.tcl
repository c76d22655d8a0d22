# latest and earliest clock arrival at every register and macro clock pin, on loaded parasitics
proc write_clock_arrivals {file_name} {
  set stream [open $file_name w]
  foreach pin [all_registers -clock_pins] {
    puts $stream [format "%s %.4f %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $stream
}

proc compare_clock_arrivals {base_file eco_file report_file} {
  set base [dict create]
  set stream [open $base_file]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 3} {
      dict set base [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $stream
  set stream [open $eco_file]
  set rows {}
  set added {}
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line pin late early
    if {![dict exists $base $pin]} {
      lappend added [format "%-60s %7.3f %7.3f" $pin $late $early]
      continue
    }
    lassign [dict get $base $pin] base_late base_early
    lappend rows [list $pin [expr {$late - $base_late}] [expr {$early - $base_early}] $late $early]
  }
  close $stream

  set report [open $report_file w]
  foreach {label index} {late 1 early 2} {
    set total 0.0
    set largest 0.0
    foreach row $rows {
      set difference [lindex $row $index]
      set total [expr {$total + abs($difference)}]
      set largest [expr {max($largest, abs($difference))}]
    }
    puts $report [format "%-5s arrival against the base: %d pins, largest difference %.4f ns, mean %.5f ns" \
      $label [llength $rows] $largest [expr {[llength $rows] ? $total / [llength $rows] : 0}]]
  }
  puts $report "\nlargest differences (pin, late and early difference, late and early arrival, ns)"
  set sorted [lsort -decreasing -command {apply {{a b} {
    set x [expr {max(abs([lindex $a 1]), abs([lindex $a 2]))}]
    set y [expr {max(abs([lindex $b 1]), abs([lindex $b 2]))}]
    expr {$x < $y ? -1 : $x > $y ? 1 : 0}
  }}} $rows]
  foreach row [lrange $sorted 0 9] {
    puts $report [format "%-60s %+8.4f %+8.4f %7.3f %7.3f" {*}$row]
  }
  puts $report "\nnew clock pins (late and early arrival, ns)"
  foreach line $added {
    puts $report $line
  }
  close $report
}
