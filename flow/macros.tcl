# SRAM rows and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find one SRAM by master and instance name, so the hierarchy above it can change
proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set narrow RM_IHPSG13_1P_256x32_c2_bm_bist
set wide RM_IHPSG13_1P_256x48_c2_bm_bist
set north [list \
  [find_sram $narrow *u_cbuf_a0_b0*] \
  [find_sram $narrow *u_cbuf_a1_b0*] \
  [find_sram $narrow *u_dec_ram*]]
set south [list \
  [find_sram $narrow *u_cbuf_a0_b1*] \
  [find_sram $narrow *u_cbuf_a1_b1*] \
  [find_sram $wide *u_est_ram*]]

# Leave 60 um between the chip-buffer pair, and put the estimate SRAM and the decision SRAM on the east edge
set pair_gap [expr {int(60.0 * $dbu / $site_width + 0.999) * $site_width}]

# Put each SRAM's pin edge on a row boundary and its side on the site grid
proc snap_down {value origin step} {
  expr {$origin + (($value - $origin) / $step) * $step}
}
proc snap_up {value origin step} {
  expr {$origin + (($value - $origin + $step - 1) / $step) * $step}
}

# Place one row from the west and east core edges
proc place_row {insts orient y west east gap site} {
  lassign $insts first second last
  set x $west
  foreach inst [list $first $second] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
  set east_x [snap_down [expr {$east - [[$last getMaster] getWidth]}] $west $site]
  $last setOrient $orient
  $last setLocation $east_x $y
  $last setPlacementStatus FIRM
  foreach inst $insts {
    set box [$inst getBBox]
    utl::info FLW 2 "placed [$inst getName] $orient at [$box xMin] [$box yMin]"
  }
}

# North row in R0, pins facing south into the core
set north_height [[[lindex $north 0] getMaster] getHeight]
set north_y [snap_down [expr {$core_top - $north_height}] $core_bottom $row_height]
place_row $north R0 $north_y $core_left $core_right $pair_gap $site_width

# South row mirrored, pins facing north into the core
set south_height [[[lindex $south 0] getMaster] getHeight]
set south_y [expr {[snap_up [expr {$core_bottom + $south_height}] $core_bottom $row_height] - $south_height}]
place_row $south MX $south_y $core_left $core_right $pair_gap $site_width

# Check the gaps of each row, west to east
foreach row {north south} {
  set insts [set $row]
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set left [[lindex $insts [expr {$i - 1}]] getBBox]
    set right [[lindex $insts $i] getBBox]
    set gap [expr {([$right xMin] - [$left xMax]) / double($dbu)}]
    utl::info FLW 3 "$row row gap $i: $gap um"
    if {$gap < 60.0} {
      utl::error FLW 4 "$row row gap $i is $gap um, under 60 um"
    }

    # Block narrow channels whole and wide gaps along their SRAM edges, leaving the middle of a wide gap to logic and pins
    set strip [expr {int(min($gap, 120.0) / 2 * $dbu)}]
    foreach {low high} [list [$left xMax] [expr {[$left xMax] + $strip}] [expr {[$right xMin] - $strip}] [$right xMin]] {
      odb::dbBlockage_create $block $low [$left yMin] $high [$left yMax]
    }
  }
}
