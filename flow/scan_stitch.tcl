# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Sort flops in a U through a strip: up the west half and down the east half, in serpentine bands
proc order_strip {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr turn
    }
  }
  return $order
}

# Collect scan flops by domain, keeping synchronizer first stages apart
set domains {clk_core {} clk_ring {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$port', not from clk_core or clk_ring"
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[regexp {(^|[./])meta($|[$\[])} [$inst getName]]} {
    dict set first_stages [$inst getName] $entry
  }
  dict lappend domains $port $entry
}

# Keep each synchronizer's second stage right behind its first, so that the first never ends a chain
set followers {}
dict for {name entry} $first_stages {
  set q_net [[[lindex $entry 0] findITerm Q] getNet]
  set found ""
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq ""} {
    utl::error FLW 31 "synchronizer stage $name drives no second stage"
  }
  dict set followers $name $found
}
proc place_followers {order followers} {
  set follower_names {}
  foreach inst [dict values $followers] {
    lappend follower_names [$inst getName]
  }
  set result {}
  foreach entry $order {
    set inst [lindex $entry 0]
    if {[$inst getName] in $follower_names} {
      continue
    }
    lappend result $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend result [dict get $followers [$inst getName]]
    }
  }
  return $result
}

# Cut the core flops into eight strips of equal count, west to east
set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [place_followers [order_strip [lrange $core_flops $first $last] 30.0] $followers]
}
lappend chains [place_followers [order_strip [dict get $domains clk_ring] 30.0] $followers]

# Drop the tie cell and net that held a scan output low, once nothing else reads them
proc release_tie {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Place a new port buffer beside its pin, for detailed placement to legalize
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, [[$port getBBox] xMin]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a buffer behind each scan input, as the other inputs already have
proc buffer_input {port chain} {
  set block [ord::get_db_block]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set buffer [port_buffer $port "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $out_net
  return $out_net
}

# Drive a scan output from the chain through a port buffer, reusing the one that held it low
proc drive_output {port net chain} {
  set block [ord::get_db_block]
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      release_tie $tie_net
      return
    }
  }
  $port disconnect
  release_tie $old
  set buffer [port_buffer $port "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm X] connect $out_net
  $port connect $out_net
}

# Wire each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 32 "scan ports of chain $chain are missing"
  }
  set previous [buffer_input $in_port $chain]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  drive_output $out_port $previous $chain
  puts $report "chain $chain [llength $flops] [lmap inst $flops {$inst getName}]"
  utl::info FLW 33 "chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report

# Join the new buffers to the supplies
global_connect
