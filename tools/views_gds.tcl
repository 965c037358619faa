# Hand-off GDS with metal fill

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Fill Metal1 to TopMetal1 over the whole die, and keep TopMetal2 free for the modem top
density_fill -rules $::env(FILL_RULES) -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts "views: [llength [$block getFills]] fill shapes"

# Merge the kit's cells and SRAMs, some of whose bit-cell frames have no layout
write_gds -tech $::env(GDS_TECH) -cells $::env(GDS_CELLS) -allow_empty $::env(GDS_ALLOW_EMPTY) $::env(GDS_OUT)
puts "views: wrote [file tail $::env(GDS_OUT)]"
