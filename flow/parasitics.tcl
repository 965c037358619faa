# Corner parasitics

set ::parasitics_dir [file dirname [file normalize [info script]]]

# Copy a nominal SPEF with its capacitance unit scaled, as sign-off scales the kit's nominal rules to a corner
proc write_scaled_spef {nominal_file scaled_file scale} {
  set nominal [open $nominal_file]
  set scaled [open $scaled_file w]
  set header 1
  while {[gets $nominal line] >= 0} {
    if {$header && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set header 0
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$header} {
    error "parasitics: no *C_UNIT 1 PF line in $nominal_file"
  }
}

# Extract a routed DEF in OpenROAD, as sign-off does, and write PREFIX_slow.spef and PREFIX_fast.spef. The router's
# own extraction gave 3.9% more wire capacitance than sign-off's on the same layout, and 93 ps less setup slack.
proc write_corner_spefs {def prefix slow_scale fast_scale} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $prefix.spef
  file delete $prefix.spef
  exec openroad -exit -no_splash -no_init [file join $::parasitics_dir extract.tcl] > $prefix.extract.log 2>@1
  if {![file exists $prefix.spef]} {
    error "parasitics: OpenROAD wrote no $prefix.spef, see $prefix.extract.log"
  }
  write_scaled_spef $prefix.spef ${prefix}_slow.spef $slow_scale
  write_scaled_spef $prefix.spef ${prefix}_fast.spef $fast_scale
}
