# Synthesis of maringa_ceq

lassign $argv file_list sdc_file out_dir
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Read the kit views, the SRAMs' Liberty last
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_liberty $stdcell_lib
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}

# Keep scan flops for the layout swap, and keep the clock-gate cells to the RTL's own instances
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}

# Keep registers as written, so that sign-off's register match follows the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by unit for the counts, optimizing across the borders
set_keep_hierarchy -all -across

# Read the RTL in file-list order
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $handle
puts "synthesis: reading [llength $sources] source files"
read_rtl -top maringa_ceq {*}$sources

# Time against the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build for the core clock
puts "synthesis: building on $threads threads"
synthesize -stages $out_dir/stages

# Write reports and the netlist
file mkdir $out_dir/reports
report_cell_usage > $out_dir/reports/cells_by_unit.rpt
report_design_area > $out_dir/reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/reports/paths.rpt
report_wns > $out_dir/reports/wns.rpt
report_tns > $out_dir/reports/tns.rpt
write_netlist -flat -paths $out_dir/maringa_ceq.v
puts "synthesis: netlist written to $out_dir/maringa_ceq.v"
