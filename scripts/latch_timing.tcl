# Latch timing

set corner $::env(CORNER)
set out_file $::env(LATCH_REPORT)
set out_dir [file dirname $out_file]
set tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
puts "latch timing: reading $::env(LAYOUT) at the $corner corner"
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
set ::clock_tree_built $tree_built
read_sdc $::env(FUNC_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Use extracted parasitics where given, else estimates from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Every latch of the layout must have its checks, whether or not a clock reaches it
set latches {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dl\[hl\]* [[$inst getMaster] getName]]} {
    lappend latches [$inst getName]
  }
}
if {![llength $latches]} {
  error "latch timing: the layout holds no latch"
}
set data_pins [get_pins [lmap name $latches {string cat $name /D}]]
puts "latch timing: [llength $latches] latches"

# Read each path of a full report: endpoint, check, slack and the borrowed time
proc read_paths {file} {
  set paths {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach block [regexp -all -inline -indices {Startpoint: } $text] {
    set start [lindex $block 0]
    set end [string first "Startpoint: " $text [expr {$start + 1}]]
    set path [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $path -> endpoint check]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
      error "latch timing: unread path in $file: [string range $path 0 200]"
    }
    set borrow ""
    set borrow_limit ""
    regexp {actual time borrow\s+(-?[0-9.]+)} $path -> borrow
    regexp {max time borrow\s+(-?[0-9.]+)} $path -> borrow_limit
    set edges [regexp -all -inline {clock \S+ \((?:rise|fall) edge\)} $path]
    set given ""
    regexp {(-?[0-9.]+)\s+(?:-?[0-9.]+\s+)?time given to startpoint} $path -> given
    regexp {Startpoint: (\S+)} $path -> startpoint
    lappend paths [dict create start $startpoint end $endpoint check $check slack $slack borrow $borrow \
      borrow_limit $borrow_limit given $given capture [lindex $edges end]]
  }
  return $paths
}

# Report the check of every latch at its data pin, setup with its borrowing and hold at the closing edge
set options {-endpoint_path_count 1 -format full_clock_expanded -digits 3}
report_checks -path_delay max -to $data_pins -group_path_count 100000 {*}$options > $out_dir/latch_setup_$corner.rpt
report_checks -path_delay min -to $data_pins -group_path_count 100000 {*}$options > $out_dir/latch_hold_$corner.rpt

# Report the paths that the latches launch, through the read select
set latch_cells [get_cells $latches]
report_checks -path_delay max -from $latch_cells -group_path_count 20 {*}$options > $out_dir/latch_read_setup_$corner.rpt
report_checks -path_delay min -from $latch_cells -group_path_count 20 {*}$options > $out_dir/latch_read_hold_$corner.rpt

set failures {}
set lines [list "corner $corner clocks [expr {$tree_built ? {propagated} : {ideal}}] latches [llength $latches]"]
foreach kind {setup hold} {
  set paths [read_paths $out_dir/latch_${kind}_$corner.rpt]
  set seen [dict create]
  set worst ""
  set closing ""
  set borrowed ""
  set borrowers 0
  foreach path $paths {
    if {![string match "*level-sensitive latch*" [dict get $path check]]} {
      continue
    }
    set name [string map {\\ {}} [regsub {/D$} [dict get $path end] {}]]
    dict set seen $name 1
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
    if {$kind eq "hold" && ![string match "*' (fall edge)" [dict get $path capture]]} {
      lappend failures "the hold check of $name is not at the closing edge ([dict get $path capture])"
    }
    if {$kind eq "setup"} {
      if {[dict get $path borrow] eq "" || [dict get $path borrow_limit] eq ""} {
        lappend failures "no borrowing figures in the setup check of $name"
        continue
      }

      # Take the margin to the closing edge as what is left of the largest borrow
      dict set path margin [expr {[dict get $path slack] + [dict get $path borrow_limit] - [dict get $path borrow]}]
      if {$closing eq "" || [dict get $path margin] < [dict get $closing margin]} {
        set closing $path
      }
      if {[dict get $path borrow] > 0} {
        incr borrowers
      }
      if {$borrowed eq "" || [dict get $path borrow] > [dict get $borrowed borrow]} {
        set borrowed $path
      }
    }
  }

  # Fail on any latch whose check the report lacks
  set missing {}
  foreach name $latches {
    if {![dict exists $seen [string map {\\ {}} $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] latches have no $kind check, such as [join [lrange $missing 0 2] {, }]"
  }
  if {$worst eq ""} {
    lappend lines "latch_$kind none"
    continue
  }
  lappend lines [format "latch_%s worst_slack %.3f at %s from %s, %d latches checked" $kind [dict get $worst slack] \
    [dict get $worst end] [dict get $worst start] [dict size $seen]]
  if {$kind eq "setup" && $closing ne ""} {
    lappend lines [format "latch_setup closing_edge_margin %.3f at %s, borrow limit %.3f" [dict get $closing margin] \
      [dict get $closing end] [dict get $closing borrow_limit]]
  }
  if {$kind eq "setup" && $borrowed ne ""} {
    lappend lines [format "time_borrowed max %.3f at %s, %d latches borrow" [dict get $borrowed borrow] \
      [dict get $borrowed end] $borrowers]
  }
}

# Give the worst paths out of the latches and the time the latches hand them
foreach kind {setup hold} {
  set paths [read_paths $out_dir/latch_read_${kind}_$corner.rpt]
  if {![llength $paths]} {
    lappend failures "no $kind path starts at a latch"
    continue
  }
  set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] 0 0]
  set given [expr {[dict get $worst given] eq "" ? "none" : [dict get $worst given]}]
  lappend lines [format "from_latches %s worst_slack %.3f from %s to %s, time given to startpoint %s" $kind \
    [dict get $worst slack] [dict get $worst start] [dict get $worst end] $given]
}

foreach failure $failures {
  lappend lines "FAIL $failure"
}
set report [open $out_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  error "latch timing: [llength $failures] failures at the $corner corner"
}
puts "latch timing: written to $out_file"
