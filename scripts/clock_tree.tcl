# Clock tree figures

set corner $::env(CORNER)
set out_file $::env(CLOCK_REPORT)
puts "clock tree: reading the layout at the $corner corner"
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Use extracted parasitics where given, else estimates from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Collect the late and early arrival at each rising-edge register clock pin, the SRAMs apart
proc arrivals {clock} {
  set block [ord::get_db_block]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set record [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      lappend macros $record
    } else {
      lappend registers $record
    }
  }
  return [list $registers $macros]
}

set lines {}
lappend lines "corner $corner"
foreach clock {clk_core clk_ring} {
  puts "clock tree: measuring $clock"
  lassign [arrivals $clock] registers macros
  set late [lmap record $registers {lindex $record 1}]
  set early [lmap record $registers {lindex $record 2}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set slowest [tcl::mathfunc::max {*}$late]
  set fastest [tcl::mathfunc::min {*}$early]
  lappend lines [format "%s registers %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f skew %.3f" \
    $clock [llength $registers] [tcl::mathfunc::min {*}$late] $mean $slowest \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  lappend lines [format "%s spread_late_to_early %.3f" $clock [expr {$slowest - $fastest}]]
  set ranked [lsort -real -index 1 $registers]
  foreach record [lrange $ranked 0 4] {
    lappend lines [format "%s earliest %s %.3f" $clock {*}[lrange $record 0 1]]
  }
  foreach record [lrange $ranked end-4 end] {
    lappend lines [format "%s latest %s %.3f" $clock {*}[lrange $record 0 1]]
  }

  # Report the closing edge at the latch gates, a fall, since every latch is open while its gate is high
  set gates [all_registers -clock $clock -level_sensitive -clock_pins]
  if {[llength $gates]} {
    set closing [lmap pin $gates {get_property $pin arrival_max_fall}]
    lappend lines [format "%s latches %d closing_min %.3f closing_mean %.3f closing_max %.3f" $clock [llength $gates] \
      [tcl::mathfunc::min {*}$closing] [expr {[tcl::mathop::+ {*}$closing] / [llength $closing]}] \
      [tcl::mathfunc::max {*}$closing]]
  }

  # Report the advance of each SRAM clock pin over the mean register arrival
  foreach record [lsort -index 0 $macros] {
    lassign $record name macro_late macro_early
    lappend lines [format "%s sram %s arrival %.3f advance %.3f" $clock $name $macro_late [expr {$mean - $macro_late}]]
  }
}

# Count the tree's cells and the largest fanout on a clock net
set buffers 0
set widest 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]] && [$net getSigType] ne "CLOCK"} {
    continue
  }
  incr buffers
  set widest [expr {max($widest, [$net getITermCount] - 1)}]
}
lappend lines "tree_nets $buffers largest_fanout $widest"

# Give the worst setup and hold slack after the tree, in func, at this corner alone
lappend lines [format "func setup_slack %.3f hold_slack %.3f" [worst_slack -max] [worst_slack -min]]

set report [open $out_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "clock tree: written to $out_file"
