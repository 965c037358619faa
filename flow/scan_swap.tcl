# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each functional flop with its scan twin, pin for pin
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no scan_en net to drive the scan enables"
}

# Check that a latch is a bit of a latch array: an sg13g2_dlhrq_1 named after <array>.g_word[w].latches[b] whose
# gate comes, through buffers at most, from that word's own clock gate <array>.g_word[w].u_gate.u_cell
proc array_latch {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne "sg13g2_dlhrq_1"
      || ![regexp {^(.+\.g_word\[[0-9]+\])\.latches\[[0-9]+\](\$\S*)?$} $name -> word]} {
    return 0
  }
  set net [[$inst findITerm GATE] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {![string match sg13g2_buf_* $source_master]} {
      return [expr {$source_master eq "sg13g2_slgcp_1" && [string map {\\ {}} [$source getName]] eq "$word.u_gate.u_cell"}]
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Replace each flop under its own name, keeping its nets; the scan input loops back to Q until stitching.
# Latches of latch arrays stay as they are.
set swapped 0
set array_latches 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    if {[string match sg13g2_dl* $master_name] && [array_latch $inst]} {
      incr array_latches
    } elseif {[string match sg13g2_df* $master_name] || [string match sg13g2_dl* $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]

  # Give Q a net where only Q_N is read, so that the chain can leave from Q
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    [$inst findITerm Q] connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $twins $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
utl::info FLW 21 "swapped $swapped flops for scan flops"
utl::info FLW 23 "kept $array_latches latches of latch arrays"
if {[llength $plain]} {
  utl::error FLW 22 "flops without a scan twin or latches outside latch arrays: [lrange $plain 0 9]"
}
