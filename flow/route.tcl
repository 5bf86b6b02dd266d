# Witney-DAN global route, antenna repair and detailed route
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/reports.tcl

set ::clock_tree_built 1
read_stage $build/8_cts.odb
set_propagated_clock [all_clocks]
flow_setup
set_routing_layers -clock $cts(trunk_layers)
set block [ord::get_db_block]
set spare_names {}
foreach inst [$block getInsts] {
  if {[string match "$spares(prefix)_*" [$inst getName]]} { lappend spare_names [$inst getName] }
}
set_placement_padding -instances $spare_names -left $spares(padding) -right $spares(padding)
set reports $build/reports/route
file mkdir $reports

# Global route
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Without -allow_congestion the router stops on overflow that no free track can take.
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes. scan_en is held constant in both modes, so no repair would
# see the slew of its tree, which sign-off measured at 2 ns. The case analysis and the
# tree's dont_touch are lifted for the design-rule repair, and the tree is held again after it.
global_route -start_incremental
set enable_nets [lmap object [enable_tree] { if {[string match *dbNet* $object]} { set object } else continue }]
unset_case_analysis [get_ports {scan_en test_mode}]
foreach net $enable_nets { $net setDoNotTouch 0 }
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
foreach object [enable_tree] { $object setDoNotTouch 1 }
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Before detailed routing the setup repair sizes all cells together, also on paths that
# meet: on the 80 MHz base, with the worst path at +0.135 ns against a margin of 0.05, it
# resized 2,769 cells, 2,051 of them up (run 91). Here it runs only where a path misses
# its margin.
repair_setup $cts(setup_margin) 0.0
repair_timing -hold -hold_margin $cts(hold_margin)
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $cts(hold_margin)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental

# Antennas. The database keeps the SRAM masters of the floorplan, read from the kit's
# LEFs, so their inputs get the gate area here unless they already carry one.
foreach inst [sram_instances] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm hasDefaultAntennaModel]} continue
    [$mterm createDefaultAntennaModel] addGateAreaEntry $route(sram_gate_area) NULL
  }
}
global_route -start_incremental
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
global_route -end_incremental
check_placement -verbose
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "Route: $antennas antenna violations left on the global routes"

# Timing on global routes
estimate_parasitics -global_routing
report_placed $reports

# Worst slack by group at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}

spare_keepouts
write_db $build/9_global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) \
  -droute_time_limit $route(time_limit) -verbose 1
set violations [detailed_route_num_drvs]
puts "Route: $violations violations after detailed route"

write_db $build/10_route.odb
