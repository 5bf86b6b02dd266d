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

# The least crowded place near a point for a growth test: the centre of the square of
# the group's size, on a grid within the search distance, that holds the fewest cells and
# no macro. At the centre of its inputs the test's group stood among the integrator's
# adders and step gates, where the ECO's router found no way into 22 to 66 pins.
set bin [expr {round(20.0 * $dbu)}]
set cell_bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} continue
  lassign [centre $inst] x y
  dict incr cell_bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
proc quiet_site {point} {
  lassign $point centre_x centre_y
  set dbu $::dbu
  set half [expr {round($::spares(compare_block_width) * $dbu / 2)}]
  set reach [expr {round($::spares(compare_search) * $dbu)}]
  set step [expr {round(20.0 * $dbu)}]
  set core [$::block getCoreArea]
  set macros [lmap inst [sram_instances] { $inst getBBox }]
  set best {}
  for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      set x [expr {$centre_x + $dx}]
      set y [expr {$centre_y + $dy}]
      set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      lassign $box x0 y0 x1 y1
      if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
      set clear 1
      foreach macro $macros {
        if {$x0 < [$macro xMax] && $x1 > [$macro xMin] && $y0 < [$macro yMax] && $y1 > [$macro yMin]} { set clear 0; break }
      }
      if {!$clear} continue
      set cells 0
      for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
          if {[dict exists $::cell_bins [list $bx $by]]} { incr cells [dict get $::cell_bins [list $bx $by]] }
        }
      }
      # Distance counts too, since every wire of the test runs that far
      set score [expr {$cells + $::spares(compare_distance_cells) * (abs($dx) + abs($dy)) / double($step)}]
      if {$best eq {} || $score < [lindex $best 0]} { set best [list $score $x $y] }
    }
  }
  if {$best eq {}} { error "no place without a macro near ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um for a growth test" }
  # The test's own gates fill its square for the tests placed after it
  lassign $best score x y
  set bins {}
  for {set bx [expr {($x - $half) / $::bin}]} {$bx <= ($x + $half) / $::bin} {incr bx} {
    for {set by [expr {($y - $half) / $::bin}]} {$by <= ($y + $half) / $::bin} {incr by} { lappend bins [list $bx $by] }
  }
  foreach key $bins { dict incr ::cell_bins $key [expr {int(ceil([llength [growth_test_gates]] / double([llength $bins])))}] }
  list $x $y
}

# Groups: name, centre and cells (master and count)
set groups {}

# Change groups, from the mapping of the change onto this netlist (flow/change_map.tcl)
set mapping {}
set gate_bits {}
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
    dict set groups lane${lane}cmp$side [list [quiet_site [compare_site $lane $side]] [with_diode $spares(compare_cells)]]
    for {set bit 0} {$bit < 22} {incr bit} {
      dict set groups lane${lane}tap$side$bit [list [tap_site $lane $side $bit] $spares(tap_cells)]
    }
    dict set groups lane${lane}tapflag$side [list [compare_site $lane $side] $spares(tap_flag_cells)]
    set index 0
    foreach bits [current_clusters $registers $lane $side] {
      dict set groups lane${lane}gate$side$index [list [centre_of [lmap bit $bits {
        dict get $registers "gen_lane\[$lane\].u_lane.u_integrator.current_$side\[$bit\]"
      }]] [with_diode {}]]
      dict set gate_bits lane${lane}gate$side$index [list current $bits]
      incr index
    }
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
      add_cells cells $spares(state_value_cell) [expr {2 * [llength $value_nets] + 1}]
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
set created {}
set compare_spares {}
set compare_inner {}
set step_spares {}
set flop_masters [concat [dict keys $spares(lane_flops)] [dict keys $spares(flag_lane_flops)] [dict keys $spares(general_flops)]]
set plan_file [open $build/reports/spare_plan.txt w]

# Tie cells, one for each run of spares with a few tied pins, so that no tie net spans a
# large group: the tie net of a growth test's group, with 125 spares on one tie cell, was
# routed on met4, and so were the tie nets of 16 spares with three inputs each, whose
# pins the ECO's router then found no way into.
# A net among a growth test's gates
# The net takes a name apart from the gate that drives it: with both named alike,
# sign-off's parasitics lost 463 of these nets at 80 MHz.
proc growth_net {group label} {
  set name "$::spares(prefix)_${group}_${label}_net"
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::growth_nets $net
  }
  return $net
}

proc new_tie {group x y} {
  set index [llength $::ties]
  set tag [expr {$index ? "${group}_t$index" : $group}]
  set tie [odb::dbInst_create $::block [$::db findMaster $::spares(tie_cell)] "$::spares(prefix)_${tag}_tie"]
  set low [odb::dbNet_create $::block "$::spares(prefix)_${tag}_low"]
  set high [odb::dbNet_create $::block "$::spares(prefix)_${tag}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend ::ties [list $tie $low $high]
  return [list $low $high]
}

# The place of the next cell of a wired group, whose rows run left to right and right to
# left in turn, so that gates that follow each other stand side by side
proc serpentine {width gap} {
  upvar x x y y direction direction centre_x centre_x block_width block_width
  set left [expr {$centre_x - $block_width / 2}]
  set right [expr {$centre_x + $block_width / 2}]
  if {($direction > 0 && $x + $width > $right) || ($direction < 0 && $x - $width < $left)} {
    set y [expr {$y - $::row_height}]
    set direction [expr {-$direction}]
    set x [expr {$direction > 0 ? $left : $right}]
  }
  if {$direction > 0} {
    set place $x
    set x [expr {$x + $width + $gap}]
  } else {
    set place [expr {$x - $width}]
    set x [expr {$place - $gap}]
  }
  list $place $y
}

dict for {group item} $groups {
  lassign $item centre cells
  lassign $centre centre_x centre_y

  set ties {}
  set growth_nets {}
  lassign [new_tie $group $centre_x $centre_y] low high
  set tied 0
  set compare [string match "lane*cmp*" $group]
  set gating [string match "lane*gate*" $group]
  set step [string match "lane*step*" $group]
  set padding [expr {$compare ? $spares(compare_padding) : $step ? $spares(step_padding) : $spares(padding)}]
  set gap [expr {2 * $padding * [$site getWidth]}]
  set block_width [expr {round(($compare ? $spares(compare_block_width) : $spares(block_width)) * $dbu)}]
  # A tap stands right over its driver.
  if {[string match "lane*tap*" $group]} { set block_width 0 }

  # Spares in rows of the block around the centre
  set x [expr {$centre_x - $block_width / 2}]
  set y [expr {$centre_y + $row_height}]
  set direction 1
  set count 0
  # A step or hold group's tie net keeps a buffer that the ECO never takes, since the
  # change may take every other spare from it (a tie net with its driver alone had no
  # wiring to hold the met4 of its base routing)
  if {$step || [string match "lane*hold*" $group]} {
    set anchor [odb::dbInst_create $block [$db findMaster $spares(compare_anchor)] "$spares(prefix)_${group}_anchor_0"]
    [$anchor findITerm A] connect $low
    $anchor setLocation $x $y
    $anchor setPlacementStatus PLACED
    $anchor setDoNotTouch 1
    lappend created $anchor
    puts $plan_file [format "%s %s 1" $group [cell_function $spares(compare_anchor)]]
    incr count
    incr tied
    set x [expr {$x + [[$anchor getMaster] getWidth] + $gap}]
  }
  # The gates of a growth test or gate group come first, wired among themselves. Each of
  # their tie cells also ties a buffer that the ECO never takes, which keeps the tie net
  # once the change has taken every signal from it: a tie net left with its driver alone
  # had no wiring to hold the met4 that the base's router laid on it.
  if {$compare || $gating} {
    set anchors 0
    if {$compare} {
      set wired_outputs $growth_outputs
      set wired [growth_test_gates]
    } else {
      lassign [dict get $gate_bits $group] kind bits
      set wired_outputs [${kind}_gate_outputs $bits]
      set wired [${kind}_gate_gates $bits]
    }
    foreach item $wired {
      lassign $item name function inputs outputs
      set signals [llength [lsearch -all -regexp $inputs {^(I:|h:|e0$|sign$|flag$)}]]
      if {$tied == 0 || $tied + $signals > $spares(tie_pins)} {
        if {$tied} { lassign [new_tie $group $x $y] low high }
        set anchor [odb::dbInst_create $block [$db findMaster $spares(compare_anchor)] "$spares(prefix)_${group}_anchor_$anchors"]
        [$anchor findITerm A] connect $low
        $anchor setLocation {*}[serpentine [[$anchor getMaster] getWidth] $gap]
        $anchor setPlacementStatus PLACED
        $anchor setDoNotTouch 1
        lappend created $anchor
        lappend compare_spares $anchor
        puts $plan_file [format "%s %s 1" $group [cell_function $spares(compare_anchor)]]
        incr anchors
        incr count
        set tied 1
      }
      set master [$db findMaster [growth_master $item]]
      set inst [odb::dbInst_create $block $master "$spares(prefix)_${group}_$name"]
      lassign [dict get $growth_pins $function] input_pins output_pins
      incr tied $signals
      foreach pin $input_pins input $inputs {
        if {[regexp {^(I:|h:|e0$|sign$|flag$)} $input]} {
          [$inst findITerm $pin] connect $low
        } else {
          [$inst findITerm $pin] connect [growth_net $group $input]
        }
      }
      foreach pin $output_pins output $outputs {
        if {$output ni $wired_outputs} { [$inst findITerm $pin] connect [growth_net $group $output] }
      }
      # Only the gates that the change joins keep the group's wide padding, for the
      # router's way into their pins; the rest stand closer, which shortens the test's
      # own wires.
      set joined $signals
      foreach output $outputs { if {$output in $wired_outputs} { incr joined } }
      if {$joined} {
        lappend compare_spares $inst
        $inst setLocation {*}[serpentine [$master getWidth] $gap]
      } else {
        lappend compare_inner $inst
        $inst setLocation {*}[serpentine [$master getWidth] [expr {2 * $spares(compare_inner_padding) * [$site getWidth]}]]
      }
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend created $inst
      incr count
      puts $plan_file [format "%s %s 1" $group $function]
    }
    # The group's other spares start on a fresh row, left to right
    set x [expr {$centre_x - $block_width / 2}]
    set y [expr {$y - $row_height}]
    set direction 1
  }
  dict for {master_name number} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master "$spares(prefix)_${group}_${kind}_$index"]
      set pins [llength [lsearch -all -inline -not [lmap iterm [$inst getITerms] { pin_role $iterm }] {[cos]*}]]
      if {$tied && $tied + $pins > $spares(tie_pins)} {
        lassign [new_tie $group $x $y] low high
        set tied 0
      }
      incr tied $pins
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
      if {$compare} { lappend compare_spares $inst }
      if {$step} { lappend step_spares $inst }
      incr count
      set x [expr {$x + [$master getWidth] + $gap}]
      if {$x > $centre_x + $block_width / 2} {
        set x [expr {$centre_x - $block_width / 2}]
        set y [expr {$y - $row_height}]
      }
    }
    puts $plan_file [format "%s %s %d" $group [cell_function $master_name] $number]
  }

  foreach object [concat {*}$ties $growth_nets] { $object setDoNotTouch 1 }
  puts [format "Spares: %s has %d spares and %d tie cells at (%.1f, %.1f) um" \
    $group $count [llength $ties] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
foreach line $mapping { puts "Spares: change mapping, $line" }

# Drivers of the error nets that the change taps, at least of the drive of
# spares(error_drive) where the kit has it
set resized 0
foreach lane $lanes {
  foreach side {i q} {
    set drivers {}
    for {set bit 0} {$bit < 22} {incr bit} { lappend drivers [[[error_net $lane $side $bit] getFirstOutput] getInst] }
    foreach inst [lsort -unique $drivers] {
      # The clock tree stage's repair took most such gates back to drive 1 or 2 at
      # 100 MHz (run 86), and one of drive 2 to drive 1 beside a tap, so gates keep their
      # size. Registers stay free, since the tree builder stops at a flop under
      # dont_touch, and the repairs left them as they are.
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*)_(\d+)$} $name -> stem drive] && $drive < $spares(error_drive)} {
        set master [$db findMaster ${stem}_$spares(error_drive)]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr resized
        }
      }
      if {![is_register $inst]} { $inst setDoNotTouch 1 }
    }
  }
}
puts "Spares: $resized drivers of the error nets that the change taps taken to drive $spares(error_drive)"

# Legal places, with free sites kept beside every spare
set_placement_padding -instances [lmap inst $created { $inst getName }] -left $spares(padding) -right $spares(padding)
set_placement_padding -instances [lmap inst $compare_spares { $inst getName }] \
  -left $spares(compare_padding) -right $spares(compare_padding)
set_placement_padding -instances [lmap inst $compare_inner { $inst getName }] \
  -left $spares(compare_inner_padding) -right $spares(compare_inner_padding)
set_placement_padding -instances [lmap inst $step_spares { $inst getName }] \
  -left $spares(step_padding) -right $spares(step_padding)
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
