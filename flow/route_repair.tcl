# Witney-DAN design-rule repair on the routed wires
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source tools/repair_price.tcl
source flow/change_map.tcl
source flow/reports.tcl

set ::clock_tree_built 1
read_stage $build/10_route.odb
set_propagated_clock [all_clocks]
flow_setup
set_routing_layers -clock $cts(trunk_layers)
set block [ord::get_db_block]
set spare_names {}
foreach inst [$block getInsts] {
  if {[string match "$spares(prefix)_*" [$inst getName]]} { lappend spare_names [$inst getName] }
}
set_placement_padding -instances $spare_names -left $spares(padding) -right $spares(padding)
set reports $build/reports/route_repair
file mkdir $reports

proc connections {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Hold repair, on the estimates before detailed routing, put some of its buffers on paths
# that the routed wires leave short of setup, where their ends have hold slack to spare
# (on the 100 MHz grade a clkbuf_4 of 0.38 ns in the fan-out of frame_ready, on the
# stream's worst path). Each such buffer goes where every path through it keeps the hold
# margin without its delay at the fast corner.
proc remove_late_hold_buffers {setup_margin hold_margin} {
  set late {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]]} { dict set late [get_full_name $cell] 1 }
    }
  }
  set removed {}
  foreach name [lsort [dict keys $late]] {
    set output [get_pins $name/X]
    set input [get_pins $name/A]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_min] - $delay >= $hold_margin} { lappend removed $name }
  }
  puts "Route repair: [llength $removed] of [dict size $late] hold buffers on paths short of setup removed: $removed"
  if {[llength $removed]} { remove_buffers [get_cells $removed] }
}

# Port buffers are dont_touch, since repair merged them into gates, so the repair does not
# size them. An input port whose paths still miss setup after the repair takes the next
# stronger buffer of the kit's, while that gains: at 100 MHz frame_ready's buf_4 drove
# its nine loads in 0.35 ns on the stream's worst path, which then missed by 0.06 ns at
# sign-off. A buffer keeps its place, and legalization beside its pin gives it room.
proc strengthen_port_buffers {setup_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stronger {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match *_port_buffer [$buffer getName]] && ![$buffer isDoNotTouch]} continue
    if {![regexp {__buf_(\d+)$} [[$buffer getMaster] getName] -> current_size]} continue
    set output [get_pins "[$buffer getName]/X"]
    set best_slack [get_property $output slack_max]
    if {$best_slack >= $setup_margin} continue
    set best_master [$buffer getMaster]
    set first_slack $best_slack
    set first_name [$best_master getName]
    foreach size $::route(port_buffer_sizes) {
      set master [$db findMaster sky130_fd_sc_hd__buf_$size]
      if {$master eq "NULL"} { error "no buffer sky130_fd_sc_hd__buf_$size in the kit" }
      if {$size <= $current_size} continue
      $buffer setDoNotTouch 0
      $buffer swapMaster $master
      $buffer setDoNotTouch 1
      set slack [get_property $output slack_max]
      if {$slack > $best_slack + 0.005} {
        set best_slack $slack
        set best_master $master
      }
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster $best_master
    $buffer setDoNotTouch 1
    if {[$best_master getName] ne $first_name} {
      lappend stronger [$bterm getName]
      puts [format "Route repair: port %s's buffer from %s to %s, worst slack %.3f to %.3f ns" [$bterm getName] \
        $first_name [$best_master getName] $first_slack $best_slack]
    }
  }
  return $stronger
}

# Step values of the integrators whose nets the router took up to met4 are routed again
# below it, which leaves met4 beside the integrators to the anti-windup revision's new
# nets (flow/eco.tcl). Their loads can lie 250 um apart, so a buffer beside them did not
# shorten the net.
proc step_nets_on_met4 {} {
  set registers [register_map]
  set found {}
  foreach lane [change_lanes $registers] {
    foreach side {i q} {
      foreach net [step_nets $registers $lane $side] {
        if {[wire_on_layer $net met4]} { lappend found $net }
      }
    }
  }
  return $found
}

# Whether a net's wiring has a shape on a layer, or a via up to it
proc wire_on_layer {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {[[[$shape getTechVia] getTopLayer] getName] eq $layer} { return 1 }
    } elseif {[[$shape getTechLayer] getName] eq $layer} {
      return 1
    }
  }
  return 0
}

# Nets routed far round congestion (route(detour_ratio)), routed again alone
proc reroute_detours {round} {
  set found {}
  set dbu [$::block getDbUnitsPerMicron]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} continue
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length < $::route(detour_length)} continue
    set boxes [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    if {$length > $::route(detour_ratio) * ($span + 20)} { lappend found [list $net $length $span] }
  }
  if {![llength $found]} return
  global_route -start_incremental
  foreach item $found { odb::dbWire_destroy [[lindex $item 0] getWire] }
  global_route -end_incremental
  detailed_route -output_drc $::reports/route_drc.rpt -droute_end_iter $::route(end_iteration) \
    -droute_time_limit $::route(time_limit) -verbose 1
  foreach item $found {
    lassign $item net length span
    puts [format "Route repair: round %d, %s routed again alone, %.0f um of wire for pins %.0f um apart, now %.0f um" \
      $round [$net getName] $length $span [expr {[[$net getWire] getLength] / double($dbu)}]]
  }
  puts "Route repair: round $round, [detailed_route_num_drvs] violations after detailed route"
}

# Rounds of extraction and repair. Detailed routing leads some nets of the south pin
# channel far round its congestion, past what the repair on global routes allowed for,
# and a net that a round adds can be led round it again. The rounds end when the repair
# finds nothing more to change. The scan_en tree is opened to the counts and the repair as
# in the route stage, because under the case analysis its drivers show no slew at all.
for {set round 1} {1} {incr round} {
  reroute_detours $round
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $build/10_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/10_route_$corner.spef
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules_$round.rpt
  puts [format "Route repair: round %d, %d slew, %d capacitance and %d fanout violations on the routed wires" $round \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  if {$round > $route(repair_rounds)} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    break
  }

  # Cells and connections before the repair
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set nets_before [$net getName] [connections $net] }
  }

  global_route -start_incremental
  set enable_nets [lmap object [enable_tree] { if {[string match *dbNet* $object]} { set object } else continue }]
  foreach net $enable_nets { $net setDoNotTouch 0 }
  repair_design -slew_margin $route(repair_slew_margin) -cap_margin $route(repair_cap_margin)
  foreach object [enable_tree] { $object setDoNotTouch 1 }
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Setup misses that detailed routing leaves are mended on the extracted wires, in the
  # first round only, so that later rounds only clean up after it.
  if {$round == 1} {
    remove_late_hold_buffers $route(repair_setup_margin) $cts(hold_margin)
    set_repair_price $route(repair_period_price)
    repair_setup $route(repair_setup_margin)
    strengthen_port_buffers $route(repair_setup_margin)
  }

  # Only new and resized cells move in legalization.
  set held {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed_cells
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} { incr changed_cells }
  }
  if {$changed_cells == 0} {
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    puts "Route repair: round $round, nothing more to repair"
    break
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  # Wires of nets whose pins changed or moved go, and those nets are routed again.
  set touched 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      set changed [expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now}]
    }
    if {$changed} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
  puts "Route repair: round $round, $changed_cells cells added, removed or resized, $touched more nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) -verbose 1
  puts "Route repair: round $round, [detailed_route_num_drvs] violations after detailed route"
}

# Step values on met4 routed again below it: global routing gets no capacity on met4 for
# them, and detailed routing follows its guides
set lowered [step_nets_on_met4]
if {[llength $lowered]} {
  global_route -start_incremental
  foreach net $lowered { odb::dbWire_destroy [$net getWire] }
  set_global_routing_layer_adjustment met4 1.0
  global_route -end_incremental
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route(end_iteration) \
    -droute_time_limit $route(time_limit) -verbose 1
  set left [llength [step_nets_on_met4]]
  puts "Route repair: [llength $lowered] step values on met4 routed again below it, $left still on met4,\
    [detailed_route_num_drvs] violations after detailed route"
}

write_db $build/10_1_route_repair.odb
