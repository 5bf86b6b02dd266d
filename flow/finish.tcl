# Witney-DAN fill, final checks, final views and routed timing
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/reports.tcl

set ::clock_tree_built 1
read_stage $build/10_1_route_repair.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports/finish
file mkdir $reports

# The spares' keep-outs kept the router off their outputs; they make no layout, so they
# leave before the final views and the GDS.
remove_spare_keepouts

# Fill
filler_placement $finish(fillers)
global_connect
check_supply_pins

# Checks
check_placement -verbose -report_file_name $reports/placement.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
puts "Finish: $antennas antenna violations, $markers design rule markers, $unplaced cells unplaced"
if {$antennas || $markers || $unplaced} { error "the final layout fails its checks" }

# Final views, written before extraction because it drops the router's patches
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog -remove_cells $finish(fillers) $build/11_final.v
write_verilog -include_pwr_gnd $build/11_final_pg.v

# Timing on extracted wires: slow with the largest RC, fast with the smallest.
# The fillers come out of the session first, so that the area report counts working cells only.
remove_fillers
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
  extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/11_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/11_final_$corner.spef
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_placed $reports

# Design rules with the scan_en tree in view, which the case analysis hides from the timer
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules_all_modes.rpt
puts [format "Finish: %d slew, %d capacitance and %d fanout violations on the extracted wires" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Worst slack by group at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}

# Hold on the shift paths, with scan_en and test_mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]
report_checks -path_delay min -corner fast -format slack_only
set_case_analysis 0 [get_ports {scan_en test_mode}]
