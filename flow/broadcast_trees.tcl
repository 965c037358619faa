# Buffer trees of the broadcast nets

# A net whose driver reaches more than this many pins through repeaters is a broadcast net
set least_sinks 256

# Leave a net to timing repair when its driver has less slack than this share of the period. A tree of three
# levels on the solver's conj[6] (279 sinks) took 1.59 ns from a path with 0.72 ns of slack, so the share
# stays above that delay.
set least_slack_share 0.25

set block [ord::get_db_block]

# Loads on each tree net, up to the fanout limit
set ::tree_group_size 8

# Wire capacitance per um and buffer input capacitance for the load estimate, in fF
set ::tree_wire_cap_per_um 0.18
set ::tree_input_cap 3.0

# Smallest buffer for the estimated load, each kept to a fifth of its capacitance limit for a sharp edge
set ::tree_buffer_sizes {
  60 sg13g2_buf_1
  120 sg13g2_buf_2
  240 sg13g2_buf_4
  480 sg13g2_buf_8
  1e9 sg13g2_buf_16
}

# Split nodes {x y object} into groups of at most the group size, cutting the longer side of their box each time
proc split_groups {nodes} {
  set size $::tree_group_size
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first_groups [expr {$groups / 2}]
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set cut [expr {round(double($count) * $first_groups / $groups)}]
  set cut [expr {max($cut, $count - $size * ($groups - $first_groups))}]
  set cut [expr {min($cut, $size * $first_groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] [split_groups [lrange $sorted $cut end]]]
}

# Place a buffer at the centre of its group and connect the group to it
proc drive_group {group name {stiffness 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set xs [lmap node $group {lindex $node 0}]
  set ys [lmap node $group {lindex $node 1}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $dbu)}]

  # Estimate the load as a star from the centre
  set wire 0.0
  foreach node $group {
    set wire [expr {$wire + (abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)) / double($dbu)}]
  }
  set load [expr {$stiffness * ([llength $group] * $::tree_input_cap + 0.7 * $wire * $::tree_wire_cap_per_um)}]
  foreach {limit master_name} $::tree_buffer_sizes {
    if {$load <= $limit} {
      break
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach node $group {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend ::tree_cells $buffer
  lappend ::tree_wires $net
  return [list $x $y [$buffer findITerm A]]
}

# Collect the sinks below a net through buffers and inverters, by polarity, with the repeaters passed
proc repeater_fanout {net inverted sinks_name repeaters_name} {
  upvar 1 $sinks_name sinks $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output "NULL"
    if {![$inst isDoNotTouch] && [string match sg13g2_buf_* $master]} {
      set output [$inst findITerm X]
      set flip 0
    } elseif {![$inst isDoNotTouch] && [string match sg13g2_inv_* $master]} {
      set output [$inst findITerm Y]
      set flip 1
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend repeaters $inst
      repeater_fanout [$output getNet] [expr {$inverted ^ $flip}] sinks repeaters
    } else {
      dict lappend sinks $inverted $iterm
    }
  }
}

# Find the broadcast nets among the nets that no repeater drives
estimate_parasitics -placement
set period [get_property [lindex [all_clocks] 0] period]
set broadcast {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} {
    continue
  }
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [dict create]
  set repeaters {}
  repeater_fanout $net 0 sinks repeaters
  set straight [expr {[dict exists $sinks 0] ? [dict get $sinks 0] : {}}]
  set complement [expr {[dict exists $sinks 1] ? [dict get $sinks 1] : {}}]
  if {[llength $straight] + [llength $complement] <= $least_sinks} {
    continue
  }
  if {[lsearch -exact [lmap iterm [concat $straight $complement] {[$iterm getMTerm] getSigType}] CLOCK] >= 0} {
    continue
  }

  # Keep timing-critical data nets with the repair, which splits off their late sinks. Reset nets always get
  # their tree, which is built stiffer and met recovery in every run since R09.
  set reset_pins [llength [lsearch -all -exact [lmap iterm [concat $straight $complement] {[$iterm getMTerm] getName}] RESET_B]]
  set is_reset [expr {2 * $reset_pins > [llength $straight] + [llength $complement]}]
  if {$driver ne "NULL" && !$is_reset} {
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $least_slack_share * $period} {
      utl::info FLW 60 [format "%s keeps its repair buffering: %d sinks, slack %.3f ns" [$net getName] [llength $straight] $slack]
      continue
    }
  }
  lappend broadcast [list $net $straight $complement $repeaters]
}

# Take each net's repeaters out and hang its sinks on the root again, those of the complement behind one inverter
set removed 0
set ::tree_cells {}
set ::tree_wires {}
set tree_nets {}
set buffer_count 0
foreach entry $broadcast {
  lassign $entry root straight complement repeaters
  foreach iterm $straight {
    $iterm disconnect
    $iterm connect $root
  }
  lappend tree_nets $root
  if {[llength $complement]} {
    set name broadcast_tree_[incr buffer_count]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] $name]
    set inverted [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    set xs {}
    set ys {}
    foreach iterm $complement {
      $iterm disconnect
      $iterm connect $inverted
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    $inverter setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $inverter setPlacementStatus PLACED
    lappend ::tree_cells $inverter
    lappend ::tree_wires $inverted
    lappend tree_nets $inverted
  }
  foreach inst $repeaters {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 61 "[llength $broadcast] broadcast nets, $removed repair repeaters taken off them"

# Build each tree level by level from the sinks up to one buffer beside the root
foreach root $tree_nets {
  set name [$root getName]
  set nodes {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend nodes [list $x $y $iterm]
  }
  set sinks [llength $nodes]

  # Drive reset trees twice as hard, so that switching neighbours cannot flip a reset pin
  set resets [llength [lsearch -all -exact [lmap node $nodes {[[lindex $node 2] getMTerm] getName}] RESET_B]]
  set stiffness [expr {2 * $resets > $sinks ? 2.0 : 1.0}]
  set level 0
  while {[llength $nodes] > 1} {
    set next {}
    foreach group [split_groups $nodes] {
      lappend next [drive_group $group broadcast_tree_[incr buffer_count] $stiffness]
    }
    set nodes $next
    incr level
  }
  [lindex $nodes 0 2] connect $root
  lappend ::tree_wires $root
  utl::info FLW 63 [format "%s: %d sinks, tree of %d levels" $name $sinks $level]

  # Put a diode beside the first buffer of a tree that a port drives. The wire from the pin has no driver inside
  # the block to drain it, and the router's antenna repair leaves the tree's nets alone.
  if {[llength [$root getBTerms]] > 0} {
    set first [[lindex $nodes 0 2] getInst]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${name}_tree_diode]
    [$diode findITerm A] connect $root
    $diode setLocation {*}[$first getLocation]
    $diode setPlacementStatus PLACED
    lappend ::tree_cells $diode
    utl::info FLW 65 "$name: diode beside [$first getName]"
  }
}

# Keep later repairs from taking the trees apart, since the repair splits nets of eight loads again
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
}
foreach net $::tree_wires {
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 64 "$buffer_count buffers and inverters in [llength $tree_nets] broadcast trees"
