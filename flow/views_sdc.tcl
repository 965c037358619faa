# Hand-off constraints of one mode

set mode $::env(MODE)

# Load the final database with the slow corner and its parasitics
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# Read the mode's constraints after the tree, so that the port budgets take their reference register
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_DIR)/maringa_ceq_$mode.sdc
puts "views: wrote maringa_ceq_$mode.sdc"
