# Placed design checks and reports

set out_dir $::env(PLACED_DIR)
file mkdir $out_dir
set failures {}

# Load the placement with the slow corner alone
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count object queries of the constraints that match nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FUNC_SDC)
foreach miss $::unmatched {
  puts "placed: constraint matches nothing: $miss"
}
if {[llength $::unmatched]} {
  lappend failures "[llength $::unmatched] constraint queries match nothing"
}

# Time the placement with estimated wires
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Find endpoints that no constraint reaches
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.rpt
if {[file size $out_dir/unconstrained.rpt] > 0} {
  puts [exec cat $out_dir/unconstrained.rpt]
  lappend failures "unconstrained endpoints, see $out_dir/unconstrained.rpt"
}

# Check the SRAMs: placed, locked, inside the core, on the site grid, apart, and turned to face the core
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not locked"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
    lappend failures "$name is off the site grid"
  }
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set wanted [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    lappend failures "$name is [$inst getOrient], expected $wanted"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a a
    lassign [lindex $macros $j] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "$name_a overlaps $name_b"
    }
  }
}
puts "placed: [llength $macros] SRAMs checked"

# Check that every supply pin has a net and that both grids are joined
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins have no net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $out_dir/grid_$supply.rpt} message]} {
    lappend failures "supply $supply is not joined: $message"
  }
}

# Check the cell placement
if {[catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} message]} {
  lappend failures "illegal placement: $message"
}

# Report timing by path group and the worst endpoints
report_worst_slack -max -digits 3 > $out_dir/setup_wns.rpt
report_tns -max -digits 3 > $out_dir/setup_tns.rpt
foreach group {clk_core clk_ring asynchronous} {
  report_checks -path_delay max -path_group $group -group_path_count 40 -fields {fanout capacitance slew} -digits 3 > $out_dir/setup_paths_$group.rpt
}
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack -format end -digits 3 > $out_dir/setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area > $out_dir/area.rpt
puts "placed: [exec cat $out_dir/setup_wns.rpt]"

# Write the layout and netlist for the later checks
write_def $out_dir/maringa_ceq.def
write_verilog $out_dir/maringa_ceq.v

if {[llength $failures]} {
  foreach failure $failures {
    puts "placed: FAIL $failure"
  }
  error "placed design fails [llength $failures] checks"
}
puts "placed: all checks pass"
