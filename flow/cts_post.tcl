# SRAM clock taps and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_advance $::env(SRAM_CLOCK_ADVANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Average the late arrival at the core registers, from the slowest corner loaded
proc mean_register_arrival {clock} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set register_arrival [mean_register_arrival clk_core]
set target [expr {$register_arrival - $sram_advance}]
utl::info FLW 30 [format "core registers: mean clock arrival %.3f ns, SRAM clock target %.3f ns" $register_arrival $target]

# Check that a buffer is driven from the clock port through buffers alone, with no clock gate between
proc on_free_tree {inst port_net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Collect the buffers of the ungated core tree that can take one more load
set port_net [[$block findBTerm clk_core] getNet]
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] > 8} {
    continue
  }
  if {![on_free_tree $inst $port_net]} {
    continue
  }
  set pin [get_pins [$inst getName]/X]
  lassign [$output getAvgXY] found x y
  lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
}
utl::info FLW 31 "[llength $taps] tree buffers can take an SRAM clock pin"

# Hang each SRAM clock pin on its own buffer, and try the nearby tree nets as its input
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm A_CLK]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buf_[llength [$block getInsts]]]
  set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  $clock_iterm connect $buffer_net

  # Place the buffer just inside the core from the pin
  set core [$block getCoreArea]
  set y [expr {min(max($pin_y, [$core yMin] + 2 * $dbu), [$core yMax] - 8 * $dbu)}]
  set pin_side [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1}]
  $buffer setLocation $pin_x [expr {$y + $pin_side * 4 * $dbu}]
  $buffer setPlacementStatus PLACED

  # Rank taps by predicted arrival and distance, then measure the best few
  set ranked {}
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > 500} {
      continue
    }
    lappend ranked [list [expr {abs($arrival + 0.2 - $target) + $distance * 0.0005}] $net $distance]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 23]
  set best {}
  set input [$buffer findITerm A]
  foreach choice $ranked {
    lassign $choice cost net distance
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }

    # Skip a tap that an earlier SRAM has filled to the fanout limit
    if {[$net getITermCount] > 8} {
      continue
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival $distance]
    }
    if {$miss < 0.05} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 32 "no tree buffer within 500 um of $name/A_CLK"
  }
  lassign $best miss net arrival distance
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 33 [format "%s/A_CLK on %s, %.0f um away, arrival %.3f ns, %.3f ns ahead of the registers" \
    $name [$net getName] $distance $arrival [expr {$register_arrival - $arrival}]]
}
# Put a buffer back on every input port whose net reaches logic directly, since placement repair took some out,
# and keep it through the later repairs. An antenna diode on the port net is no logic.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    utl::info FLW 34 "buffered input port [$bterm getName] with [get_full_name $buffer]"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again before repair, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
