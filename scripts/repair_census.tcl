# Repair cell census and power

# Load the layout at the typical corner with its parasitics
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
puts "census: [file tail $::env(LAYOUT)] loaded"

# Sort every cell by the step that added it, from the names that the steps give
set kinds {
  broadcast_tree {^broadcast_tree}
  clock_tree {^(clkbuf|clkload|sram_clock_buf)}
  timing_repair {^(rebuffer|split|clone|gate_clone|remap)}
  design_repair {^(fanout|load_slew|max_cap|max_length|wire)}
  hold_repair {^hold}
  port_buffers {^(input|output|port_buffer|scan_in_buffer|scan_out_buffer)}
}
set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
  set kind synthesis
  foreach {name pattern} $kinds {
    if {[regexp $pattern [$inst getName]]} {
      set kind $name
      break
    }
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    set kind ties
  }
  if {$kind eq "synthesis" || $kind eq "ties"} {
    dict incr counts $kind
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    dict incr counts $kind
  } else {
    dict incr counts "$kind logic"
    set kind "$kind logic"
  }
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
}
foreach kind [lsort [dict keys $counts]] {
  puts [format "census: %-22s %6d cells %10.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "census: %-22s %6d cells %10.0f um2" total $total_cells $total_area]

# Report power with the tool's default activity, since no workload activity is read here
report_power -digits 4 > $::env(CENSUS_DIR)/power.rpt
puts [exec grep -E "^Total" $::env(CENSUS_DIR)/power.rpt]
