# Witney-DAN spare cells: the plan of the specification's Spare cells section. The change
# groups hold what the anti-windup change maps to, counted here on the placed netlist;
# general groups and a grid of repeater sites hold the rest.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/change_map.tcl

read_stage $build/6_placed.odb
flow_setup
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [register_map]
set lanes [change_lanes $registers]
set sram_lanes [llength [lsearch -all [lmap inst [sram_instances] { [$inst getMaster] getName }] sky130_sram_2kbyte_*]]
if {[llength $lanes] != $sram_lanes} { error "the netlist has hold terms for lanes $lanes, and $sram_lanes lane tables" }

proc registers_matching {patterns} {
  set found {}
  dict for {name inst} $::registers {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

proc add_cells {list master number} {
  upvar $list cells
  if {[dict exists $cells $master]} { set number [expr {[dict get $cells $master] + $number}] }
  dict set cells $master $number
}

proc with_diode {cells} {
  if {$::spares(change_diode) ne ""} { add_cells cells $::spares(change_diode) 1 }
  return $cells
}

# Groups: name, centre and cells (master and count)
set groups {}

# Change groups, from the mapping of the change onto this netlist (flow/change_map.tcl)
set mapping {}
foreach lane $lanes {
  set lane_name "gen_lane\[$lane\].u_lane"
  set current {}
  dict for {name inst} $registers {
    if {[regexp "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_integrator\\.current_\[iq\]\\\[" $name]} { lappend current $inst }
  }
  if {[llength $current] != 48} { error "lane $lane has [llength $current] current registers, not 48" }
  set cells $spares(lane_cells)
  dict for {master number} $spares(lane_flops) { add_cells cells $master $number }
  dict set groups lane$lane [list [centre_of $current] [with_diode $cells]]
  foreach side {i q} {
    set sum_net [$block findNet [odb_name "$lane_name.u_integrator.sum_sign_$side"]]
    if {$sum_net eq "NULL" || [$sum_net getFirstOutput] eq "NULL"} { error "lane $lane has no driven sum sign net for $side" }
    dict set groups lane${lane}cross$side [list [centre [[$sum_net getFirstOutput] getInst]] [with_diode $spares(cross_cells)]]
    set product [dict get $registers "$lane_name.u_demod.product_$side\[29\]"]
    dict set groups lane${lane}sign$side [list [centre $product] [with_diode $spares(sign_cells)]]
    set steps [step_nets $registers $lane $side]
    set index 0
    foreach half [step_halves $steps] {
      dict set groups lane${lane}hold$side$index [list [centre_of [lmap net $half { [$net getFirstOutput] getInst }]] \
        [with_diode $spares(hold_cells)]]
      incr index
    }
    set index 0
    foreach cluster [step_clusters $steps] {
      dict set groups lane${lane}step$side$index [list [centre_of $cluster] [with_diode $spares(step_cells)]]
      incr index
    }
    set value_nets {}
    foreach net $steps { lappend value_nets {*}[state_value_nets $registers $lane $side $net] }
    if {[llength $value_nets]} {
      set cells $spares(state_cells)
      add_cells cells $spares(state_value_cell) [expr {[llength $value_nets] + 1}]
      dict set groups lane${lane}state$side [list [centre_of [lmap net $value_nets { [$net getFirstOutput] getInst }]] [with_diode $cells]]
      lappend mapping [format "lane %d %s: %d state values with gates of their own" $lane $side [llength $value_nets]]
    }
  }
  lappend mapping [format "lane %d: the step values of I and Q traced to their 48 gates" $lane]
}
set flag_registers [registers_matching {u_output.nuller_clip u_output.dac_load u_regs.run}]
if {[llength $flag_registers] != 3} { error "the clip flag's source registers are not all in the netlist" }
# One flag copy for each lane and one more
set cells {}
dict for {master number} $spares(flag_lane_cells) { add_cells cells $master [expr {$number * ([llength $lanes] + 1)}] }
dict for {master number} $spares(flag_cells) { add_cells cells $master $number }
dict for {master number} $spares(flag_lane_flops) { add_cells cells $master [expr {$number * ([llength $lanes] + 1)}] }
dict set groups flag [list [centre_of $flag_registers] [with_diode $cells]]

# General groups
set general $spares(general_cells)
dict for {master number} $spares(general_flops) { add_cells general $master $number }
set general_groups $spares(general_groups)
foreach {group pattern} $spares(lane_general_groups) {
  foreach lane $lanes { lappend general_groups $group$lane [list "gen_lane\\\[$lane\\\].u_lane.$pattern"] }
}
foreach {group patterns} $general_groups {
  set members [registers_matching $patterns]
  if {![llength $members]} { error "no registers for the spare group $group ($patterns)" }
  dict set groups $group [list [centre_of $members] $general]
}
foreach {group pattern} $spares(port_groups) {
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] { lappend members [$iterm getInst] }
  }
  if {![llength $members]} { error "no cells on the ports $pattern for the spare group $group" }
  dict set groups $group [list [centre_of $members] $general]
}

# Repeater sites on a grid over the core, at the centre of each square's cells
set core [$block getCoreArea]
set pitch [expr {round($spares(repeater_pitch) * $dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} continue
  lassign [centre $inst] x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend tiles $key $inst
}
set repeaters 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  set members [dict get $tiles $key]
  if {[llength $members] < $spares(repeater_min_cells)} continue
  lassign $key column row
  dict set groups "grid${column}x$row" [list [centre_of $members] $spares(repeater_cells)]
  incr repeaters
}

proc pin_role {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "CLK"} { return clock }
  if {[$iterm isOutputSignal]} { return output }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { return supply }
  if {$pin in {RESET_B SET_B}} { return high }
  return low
}

# Spare flops sit on clk_core's root, so the tree puts them on a leaf beside their group.
set clock_net [[$block findBTerm clk_core] getNet]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set gap [expr {2 * $spares(padding) * [$site getWidth]}]
set block_width [expr {round($spares(block_width) * $dbu)}]
set created {}
set flop_masters [concat [dict keys $spares(lane_flops)] [dict keys $spares(flag_lane_flops)] [dict keys $spares(general_flops)]]
set plan_file [open $build/reports/spare_plan.txt w]

dict for {group item} $groups {
  lassign $item centre cells
  lassign $centre centre_x centre_y

  # Tie cell
  set tie [odb::dbInst_create $block [$db findMaster $spares(tie_cell)] "$spares(prefix)_${group}_tie"]
  set low [odb::dbNet_create $block "$spares(prefix)_${group}_low"]
  set high [odb::dbNet_create $block "$spares(prefix)_${group}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED

  # Spares in rows of the block around the centre
  set x [expr {$centre_x - $block_width / 2}]
  set y [expr {$centre_y + $row_height}]
  set count 0
  dict for {master_name number} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master "$spares(prefix)_${group}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        switch [pin_role $iterm] {
          low { $iterm connect $low }
          high { $iterm connect $high }
          clock { $iterm connect $clock_net }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # dont_touch on a flop stops the tree builder, so only the gates get it.
      if {$master_name ni $flop_masters} { $inst setDoNotTouch 1 }
      lappend created $inst
      incr count
      set x [expr {$x + [$master getWidth] + $gap}]
      if {$x > $centre_x + $block_width / 2} {
        set x [expr {$centre_x - $block_width / 2}]
        set y [expr {$y - $row_height}]
      }
    }
    puts $plan_file [format "%s %s %d" $group [cell_function $master_name] $number]
  }
  foreach object [list $tie $low $high] { $object setDoNotTouch 1 }
  puts [format "Spares: %s has %d spares and a tie cell at (%.1f, %.1f) um" \
    $group $count [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
foreach line $mapping { puts "Spares: change mapping, $line" }

# Each crossing test's xor2 takes the kept sum sign on its A input in the base, so that the
# repairs size the sum sign's driver for that load: added only by the ECO, it took that
# net's slew to 1.0 ns and cost the 80 MHz revision 0.6 ns on the integrator step.
foreach lane $lanes {
  foreach side {i q} {
    set xor [$block findInst "$spares(prefix)_lane${lane}cross${side}_$spares(cross_kind)_0"]
    if {$xor eq "NULL"} { error "no crossing xor2 in lane $lane for $side" }
    set net [$block findNet [odb_name "gen_lane\[$lane\].u_lane.u_integrator.sum_sign_$side"]]
    set pin [$xor findITerm A]
    set tie [$pin getNet]
    foreach object [list $xor $tie $net] { $object setDoNotTouch 0 }
    $pin disconnect
    $pin connect $net
    foreach object [list $xor $tie $net] { $object setDoNotTouch 1 }
  }
}

# Legal places, with free sites kept beside every spare
set_placement_padding -instances [lmap inst $created { $inst getName }] -left $spares(padding) -right $spares(padding)
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
close $plan_file
puts [format "Spares: %d placed in %d groups (%d of them repeater sites), %.0f um2 of cells" \
  [llength $created] [dict size $groups] $repeaters $area]

write_db $build/7_spares.odb
