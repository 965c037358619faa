# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs and the span between the two rows
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north_bottom [$die yMax]
set south_top [$die yMin]
set south_boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend south_boxes [list [$box xMin] [$box xMax]]
  }
}
set span_low [expr {$south_top / double($dbu) + 10}]
set span_high [expr {$north_bottom / double($dbu) - 10}]

# Find the widest gap of the south row
set south_boxes [lsort -integer -index 0 $south_boxes]
set widest 0
for {set i 1} {$i < [llength $south_boxes]} {incr i} {
  set gap_low [lindex $south_boxes [expr {$i - 1}] 1]
  set gap_high [lindex $south_boxes $i 0]
  if {$gap_high - $gap_low > $widest} {
    set widest [expr {$gap_high - $gap_low}]
    set gap_span [list [expr {$gap_low / double($dbu) + 10}] [expr {$gap_high / double($dbu) - 10}]]
  }
}
utl::info FLW 10 "south pins between [lindex $gap_span 0] and [lindex $gap_span 1] um"

# Samples enter on the west between the rows
set_io_pin_constraint -pin_names [get_ports smp_*] -region left:$span_low-$span_high

# Chips leave on the east between the rows
set_io_pin_constraint -pin_names [get_ports chip_*] -region right:$span_low-$span_high

# Clocks, ring, resets and test ports come up through the widest south gap
set south_ports [get_ports {clk_core clk_ring rst_core_n rst_ring_n ring_* scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[lindex $gap_span 0]-[lindex $gap_span 1]

# Hold every pin at its release 1.0 place, inside the spans above, so that the modem floorplan keeps its pins
source [file join [file dirname [info script]] pin_places.tcl]
