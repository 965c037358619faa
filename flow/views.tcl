# Hand-off views at one corner

set corner $::env(CORNER)
set out_dir $::env(VIEWS_DIR)
set design maringa_ceq

# Load the final database with this corner's libraries only
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
puts "views: $corner corner, [llength [$block getInsts]] instances from $::env(FINAL_ODB)"

# Take this corner's parasitics from the ECO stage, extracted as sign-off extracts them, and date the copy now, since
# make would otherwise find it older than the routed DEF and write the views again
set spef $out_dir/${design}_$corner.spef
file copy -force $::env(CORNER_SPEF) $spef
file mtime $spef [clock seconds]
puts "views: wrote ${design}_$corner.spef from $::env(CORNER_SPEF)"

# Time the functional mode as sign-off does, from the constraints without input drivers
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"

# Report the port paths that the view check holds the model to
set report $out_dir/${design}_${corner}_ports.rpt
file delete $report
foreach side {max min} {
  report_checks -path_delay $side -from [get_ports smp_*] -digits 4 -no_line_splits >> $report
  report_checks -path_delay $side -from [get_ports chip_ready] -digits 4 -no_line_splits >> $report
  report_checks -path_delay $side -to [get_ports chip_data*] -digits 4 -no_line_splits >> $report
}
puts "views: wrote ${design}_${corner}_ports.rpt"

# Write the abstract and the netlist once, at the slow corner
if {$corner ne "slow"} {
  exit
}
set abstract $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Block the cut layers up to TopVia1 too, so that only TopVia2 and TopMetal2 stay free over the block
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set cuts {}
foreach tech_layer [[ord::get_db_tech] getLayers] {
  if {[$tech_layer getType] eq "CUT" && [$tech_layer getName] ni {Cont TopVia2}} {
    lappend cuts "    LAYER [$tech_layer getName] ;" "     RECT  $outline ;"
  }
}
set handle [open $abstract]
set text [read $handle]
close $handle
set at [string first "\n  OBS\n" $text]
if {$at < 0} {
  error "views: the abstract has no OBS group"
}
set at [expr {$at + [string length "\n  OBS\n"]}]
set handle [open $abstract w]
puts -nonewline $handle "[string range $text 0 $at-1][join $cuts \n]\n[string range $text $at end]"
close $handle
puts "views: wrote $design.lef with [expr {[llength $cuts] / 2}] cut layers blocked"

# Leave fill and other cells without a signal pin out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v
puts "views: wrote $design.v without [llength $physical] cells that have no signal pin"
