# List every instance of one stage's database with its master and area (STAGE_DB, CELLS_OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CELLS_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [format "%s\t%s\t%.4f" [$inst getName] [$master getName] [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]]
  incr count
}
close $out
if {!$count} { error "no instances in $::env(STAGE_DB)" }
puts "Cells: $count instances of $::env(STAGE_DB) listed"
