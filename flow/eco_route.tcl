# Witney-DAN anti-windup ECO: detailed route of the changed nets, and antenna rounds
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/eco_common.tcl

read_eco_stage $build/12_1_edit.odb
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

# Only the nets without wires are routed, and the rest is left as the base has it.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) \
  -droute_time_limit $route(time_limit) -verbose 1
puts "ECO route: [detailed_route_num_drvs] violations after detailed route"

# Long new nets can break the antenna rules, and every repair costs another detailed route.
for {set round 1} {$round <= $eco(antenna_rounds)} {incr round} {
  set antennas [check_antennas -report_file $reports/antenna_$round.rpt]
  puts "ECO route: round $round, $antennas antenna violations"
  if {$antennas == 0} break
  set before [snapshot]
  global_route -start_incremental
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  legalize_changed $before
  set rerouted [destroy_changed_wires $before]
  lassign [changed_cells $before] added
  puts "ECO route: round $round, [llength $added] diodes added, [llength $rerouted] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) -verbose 1
  puts "ECO route: round $round, [detailed_route_num_drvs] violations after detailed route"
}

write_db $build/12_2_route.odb
