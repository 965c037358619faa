# SRAM clock pins off the tree

# Take every SRAM clock pin off its net, so that the tree balances the registers alone and the pins can be hung
# on an earlier point of the tree afterwards
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    utl::error FLW 20 "[$inst getName] has no connected A_CLK pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
  utl::info FLW 21 "took [$inst getName]/A_CLK off [$net getName]"
}
