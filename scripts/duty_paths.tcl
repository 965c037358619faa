# Paths between clock edges

set corner $::env(CORNER)
set out_file $::env(DUTY_REPORT)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
puts "duty paths: reading $::env(LAYOUT) at the $corner corner"
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Name the array that a pin belongs to
proc array_of {name} {
  foreach {pattern array} {
    u_solver.u_iterate.* iterate
    u_regenerator.g_array?0?.u_channel.* channel_0
    u_regenerator.g_array?1?.u_channel.* channel_1
    u_estimator.u_lags.u_window.* window
  } {
    if {[string match $pattern $name]} {
      return $array
    }
  }
  return other
}

proc is_latch {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [$pin instance]
  string match sg13g2_dl* [[$inst liberty_cell] name]
}

proc is_clock_gate {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [$pin instance]
  string match sg13g2_slgcp* [[$inst liberty_cell] name]
}

# Sort a path into its kind by what it starts and ends at
proc kind_of {end start_pin end_pin} {
  if {[$end is_gated_clock]} {
    return gating
  }
  if {[is_latch $start_pin]} {
    return read
  }
  if {[is_latch $end_pin]} {
    return latch_data
  }
  if {[is_clock_gate $end_pin]} {
    return gate_enable
  }
  return other
}

# Read the launching edge from the path's tag, which names the clock and its edge
proc launch_edge {end} {
  set tag [[$end path] tag]
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} $tag -> clock edge]} {
    error "duty paths: unread path tag $tag"
  }
  return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
}

proc capture_edge {end} {
  set edge [$end target_clk_edge]
  if {$edge eq "NULL"} {
    error "duty paths: no capturing edge at [get_full_name [$end pin]]"
  }
  return [list [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
}

# Collect the paths launched at a falling edge, those captured at one, and the latch data checks, setup and hold
set latch_data {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_dl*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend latch_data $pin
    }
  }
}
puts "duty paths: [llength $latch_data] latch data pins"
set rows {}
set counts [dict create]
set failing [dict create]
set worst [dict create]
set checked 0
set seen [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set queries [list [list -fall_from $clock] [list -fall_to $clock]]
  if {[llength $latch_data]} {
    lappend queries [list -to $latch_data]
  }
  foreach query $queries {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay {*}$query -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 1e30]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set end_pin [$end pin]
        set end_name [get_full_name $end_pin]
        lassign [launch_edge $end] launch_clock from
        lassign [capture_edge $end] capture_clock to
        if {$launch_clock ne $name || $capture_clock ne $name} {
          continue
        }
        if {[dict exists $seen $check,$end_name,$from,$to]} {
          continue
        }
        dict set seen $check,$end_name,$from,$to 1
        incr checked
        set slack [expr {[$end slack] * 1e9}]
        set start_pin [[[$end path] start_path] pin]
        set start_name [get_full_name $start_pin]
        set array [array_of $end_name]
        if {$array eq "other"} {
          set array [array_of $start_name]
        }
        set kind [kind_of $end $start_pin $end_pin]
        set key [list $name $from $to $check $array $kind]
        dict incr counts $key
        if {![dict exists $failing $key]} {
          dict set failing $key 0
        }
        if {$slack < 0} {
          dict incr failing $key
        }
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $start_name $end_name]
        }
        if {$slack < $slack_limit} {
          lappend rows [format "%s\t%s_to_%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $name $from $to $check $array $kind $slack $start_name $end_name]
        }
      }
    }
  }
}
if {!$checked} {
  error "duty paths: no path between the two edges of any clock"
}

# Write every path under the limit, then one line for each group
set handle [open $out_file.paths.tsv w]
puts $handle "clock\ttransfer\tcheck\tarray\tkind\tslack_ns\tstartpoint\tendpoint"
puts $handle [join $rows "\n"]
close $handle
set lines [list "corner $corner, $checked endpoint checks launched or captured at a falling edge or at a latch, [llength $rows] with slack under $slack_limit ns"]
lappend lines [format "%-9s %-12s %-5s %-10s %-11s %9s %7s %8s  %s" clock transfer check array kind endpoints failing worst_ns "worst path"]
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $worst $key] slack start_name end_name
  lappend lines [format "%-9s %-12s %-5s %-10s %-11s %9d %7d %8.3f  %s to %s" [lindex $key 0] [lindex $key 1]_to_[lindex $key 2] \
    [lindex $key 3] [lindex $key 4] [lindex $key 5] [dict get $counts $key] [dict get $failing $key] $slack $start_name $end_name]
}
set handle [open $out_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "duty paths: written to $out_file"
