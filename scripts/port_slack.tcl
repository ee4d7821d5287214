# Worst slack of each port, the same slack taken back to the clock edge at
# the port, and the pin at the path's other end. The input delay's
# arrival is added back for setup and taken off for hold, and an output keeps
# only its data arrival, so that two runs whose budgets count from different
# reference registers can be compared.
proc port_slacks {ports check} {
  set result {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst ne "" && $slack >= [lindex $worst 0]} {
        continue
      }
      set points [get_property $end points]
      if {$direction eq "input"} {
        set start [get_property [lindex $points 0] arrival]
        set shifted [expr {$check eq "max" ? $slack + $start : $slack - $start}]
        set other [get_property $end endpoint]
      } else {
        set arrival [get_property [lindex $points end] arrival]
        set shifted [expr {$check eq "max" ? -$arrival : $arrival}]
        set other [get_property $end startpoint]
      }
      set worst [list $slack $shifted [get_full_name $other]]
    }
    dict set result $name [list $direction {*}$worst]
  }
  return $result
}

# one line a port and check: name, direction, check, then slack and shifted
# slack in ps and the other end, or none where no path is timed
proc write_port_slacks {path ports checks} {
  set stream [open $path w]
  foreach check $checks {
    dict for {name worst} [port_slacks $ports $check] {
      lassign $worst direction slack shifted other
      if {$slack eq ""} {
        puts $stream "$name $direction $check none"
      } else {
        puts $stream [format "%s %s %s %.2f %.2f %s" $name $direction $check $slack $shifted $other]
      }
    }
  }
  close $stream
}
