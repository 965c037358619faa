# Timing and limit repair on the routed database

set out_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $out_dir $report_dir

# Load both corners, the routed design and its constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires as sign-off does, and give each corner its capacitance as sign-off's parasitics scale it,
# so that the stage decides on the slack that sign-off judges
source [file join [file dirname [info script]] parasitics.tcl]
proc extract_corners {tag} {
  set prefix $::env(REPORTS_DIR)/eco_$tag
  write_def $prefix.def
  write_corner_spefs $prefix.def $prefix $::env(CAP_SCALE_SLOW) $::env(CAP_SCALE_FAST)
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "eco: $tag parasitics extracted from the DEF, capacitance scaled by $::env(CAP_SCALE_SLOW) and $::env(CAP_SCALE_FAST)"
  set ::extracted $tag
}

# Count the slack and the limits broken, as the routed check counts them
proc eco_state {tag} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/electrical_$tag.rpt
  set violators [llength [regexp -all -inline {VIOLATED} [exec cat $::env(REPORTS_DIR)/electrical_$tag.rpt]]]
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $::env(REPORTS_DIR)/setup_$tag.rpt
  report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $::env(REPORTS_DIR)/hold_$tag.rpt
  puts [format "eco: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d slew, capacitance or fanout violators" \
    $tag $setup $setup_tns $hold $hold_tns $violators]
  return [list $setup $hold $violators]
}

extract_corners before
lassign [eco_state before] setup hold violators
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Record every cell's master and place, and every net's pins, to tell later what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins [$net getName] [$net getITermCount]
}

if {$setup >= 0 && $hold >= 0 && $violators == 0} {
  puts "eco: nothing to fix, the routed database is written out unchanged"
  file copy -force $::env(ECO_DRC_INPUT) $report_dir/5_route_drc.rpt
} else {
  # Take the fillers out and open an incremental route
  remove_fillers
  global_route -start_incremental

  # Repair the limits first, then setup and hold. Pins keep their order and standing cells their places,
  # because a swap or a move that leaves the pin count alone would go unseen below and keep its old wires
  if {$violators > 0} {
    repair_design -match_cell_footprint
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_pin_swap -skip_cell_moves
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  }

  # Let only new and resized cells move, and legalize them among the rest
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net whose pins changed or moved, so that the routers lay them again
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $net_pins $name] || [dict get $net_pins $name] != [$net getITermCount])} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 0

  # Fill again and tie the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_corners after
}

# Tell what changed
set added 0
set resized 0
set moved 0
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $before] - ([dict size $after] - $added)}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
eco_state after

# Write the database that the final steps and the views read, and each corner's parasitics for the routed checks
write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
foreach corner {slow fast} {
  file copy -force $report_dir/eco_${::extracted}_$corner.spef $out_dir/6_final_$corner.spef
}
puts "eco: wrote $out_dir/6_1_fill.odb"
