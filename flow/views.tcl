# Hand-off views

set corner $::env(CORNER)
set out_dir $::env(VIEWS_DIR)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "views: $corner corner loaded"

# Leave the clock source latency to the top, so the model carries the tree alone
set_clock_latency -source 0 [all_clocks]
write_timing_model $out_dir/maringa_ceq_$corner.lib
puts "views: wrote maringa_ceq_$corner.lib"

# Write the abstract and the constraints as timed once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/maringa_ceq.lef
  write_sdc -no_timestamp $out_dir/maringa_ceq.sdc
  puts "views: wrote maringa_ceq.lef and maringa_ceq.sdc"
}
