# Routed design checks and reports

set corner $::env(CORNER)
set out_dir $::env(ROUTED_DIR)
set failures {}

# Load the routed design with one corner and its parasitics
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
puts "routed: $corner corner loaded"

# Report setup at the slow corner and hold at both
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "routed: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $out_dir/setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $out_dir/hold_paths_$corner.rpt
if {$corner eq "slow" && $setup < 0} {
  lappend failures "setup misses by [format %.3f $setup] ns"
}
if {$hold < 0} {
  lappend failures "hold misses by [format %.3f $hold] ns"
}

# Count slew, capacitance and fanout violators
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_$corner.rpt
set violators [llength [regexp -all -inline {VIOLATED} [exec cat $out_dir/electrical_$corner.rpt]]]
puts "routed: $corner electrical violators $violators"
if {$violators} {
  lappend failures "$violators slew, capacitance or fanout violators"
}

# Check the wiring, antennas and the router's own violations once
if {$corner eq "slow"} {
  check_antennas -report_file $out_dir/antennas.rpt
  set antenna_nets [llength [regexp -all -inline {Net:} [exec cat $out_dir/antennas.rpt]]]
  puts "routed: antenna nets $antenna_nets"
  if {$antenna_nets} {
    lappend failures "$antenna_nets nets break the antenna rules"
  }
  set markers [llength [regexp -all -inline {violation type} [exec cat $::env(DRC_REPORT)]]]
  puts "routed: router violations $markers"
  if {$markers} {
    lappend failures "$markers router violations"
  }
  report_design_area

  # Count the hold buffers in front of the SRAM inputs, which the early SRAM clock is meant to spare
  set block [ord::get_db_block]
  set hold_total 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_total
    }
  }
  set sram_pins 0
  set sram_hold {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] == 0 || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      set counted 0
      while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        set counted 1
        set hold_inst [$driver getInst]
        dict set sram_hold [$hold_inst getName] 1
        set driver [[[$hold_inst findITerm A] getNet] getFirstOutput]
      }
      incr sram_pins $counted
    }
  }
  puts "routed: hold buffers $hold_total, [dict size $sram_hold] of them in front of $sram_pins SRAM input pins"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "routed: FAIL $corner $failure"
  }
  error "routed design fails [llength $failures] checks at the $corner corner"
}
puts "routed: $corner checks pass"
