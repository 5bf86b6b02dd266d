# Witney-DAN repair after placement, legal placement and the placed design's reports
source flow/settings.tcl
source flow/common.tcl

read_stage $build/5_scan_stitch.odb
flow_setup
set reports $build/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Timing-driven placement turns the buffers of buffer_ports into inverter pairs far from
# the pins, and setup repair merges some into gates. Every port but the clocks therefore
# gets a buffer beside its pin, and dont_touch on it and on the pin's net keeps both.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set core [$block getCoreArea]
set port_master [$db findMaster $repair(port_buffer)]
set port_buffers {}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  set iterms [$net getITerms]
  set buffer [[lindex $iterms 0] getInst]
  # A free buffer alone on the net serves, but the root of the scan_en tree stays where it is.
  if {[llength $iterms] != 1 || ![regexp {__(buf|clkbuf)_\d+$} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set label [string trim $label _]
    set buffer [odb::dbInst_create $block $port_master "${label}_port_buffer"]
    set inner [odb::dbNet_create $block [expr {[$bterm getIoType] eq "INPUT" ? "${label}_buffered" : "${label}_unbuffered"}]]
    $net setDoNotTouch 0
    foreach iterm $iterms {
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      [$iterm getInst] setDoNotTouch $held
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    incr added
  } elseif {[$buffer getMaster] ne $port_master} {
    # Synthesis's input buffers are the smallest, and dont_touch would keep them so. A
    # buf_1 on frame_ready took 0.21 ns of the 2.8 ns that the stream has inside the block.
    $buffer swapMaster $port_master
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend port_buffers [list $buffer $bterm]
}
detailed_placement
set farthest 0.0
foreach pair $port_buffers {
  lassign $pair buffer bterm
  set pin [$bterm getBBox]
  set box [$buffer getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)}]
  set farthest [expr {max($farthest, $distance / $dbu)}]
}
puts [format "Ports: %d buffers beside their pins, %d of them new, the farthest %.1f um away" [llength $port_buffers] $added $farthest]

# Design rules, then setup. scan_en is held constant in both modes and its tree is
# dont_touch, so no repair would see the slew of the tree. Both are lifted for the
# design-rule repair, and the tree is held again, with what the repair added to it.
estimate_parasitics -placement
set enable_nets [lmap object [enable_tree] { if {[string match *dbNet* $object]} { set object } else continue }]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach net $enable_nets { $net setDoNotTouch 0 }
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
foreach object [enable_tree] { $object setDoNotTouch 1 }
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
repair_setup 0.0
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Checks that stop the flow
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
global_connect
check_supply_pins

# Reports
source flow/reports.tcl
report_placed $reports

write_db $build/6_placed.odb
write_def $build/6_placed.def
write_verilog $build/6_placed.v
