# A delivered SDC read alone in the timer, against the delivered netlist and Liberty
set sdc $::env(CHECK_SDC)

read_liberty $::env(CHECK_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(HANDOFF_CELL)

# Every message while reading counts, since the chip reads the file without our folders
with_output_to_variable messages { set ::failed [catch {read_sdc $::sdc} ::error] }
set problems [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
if {$failed} { lappend problems "Error: $error" }

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk_cfg clk_core}} { lappend problems "clocks are '$clocks', not clk_cfg and clk_core" }

foreach line $problems { puts "FAIL $sdc: $line" }
if {[llength $problems]} { exit 1 }
puts "SDC alone: $sdc read in [pwd] with no warning, clocks $clocks"
