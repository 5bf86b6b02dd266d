# Witney-DAN anti-windup ECO: logic edit, local repair and legalization on the routed base
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/eco_common.tcl

read_eco_stage $eco(start)/11_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

# Timing of the base
foreach corner {slow fast} {
  read_spef -corner $corner $eco(start)/11_final_$corner.spef
}
report_step $reports/step_before.rpt

# Registers by their RTL names
proc is_register {inst} { regexp {__(sr)?(s|e|se)?d(f|l[^y])} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName] }

set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  regsub {\$.*} [plain_name [$inst getName]] {} name
  dict set registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "no register $name in the base" }
  dict get $::registers $name
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc q_net {name} { [[register $name] findITerm Q] getNet }

set lanes {}
dict for {name inst} $registers {
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_integrator\.current_enable$} $name -> lane]} { lappend lanes $lane }
}
set lanes [lsort -integer $lanes]

# The patched RTL's netlist names the flag flops. Equivalence pairs registers by name,
# so each copy must carry exactly that name.
set flag_names {}
set channel [open $eco(synth)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*sky130_fd_sc_hd__\w+\s+\\(gen_lane\[(\d+)\]\.u_lane\.clip_flag\$\S*)} $line -> name lane]} {
    dict set flag_names $lane $name
  }
}
close $channel
if {[lsort -integer [dict keys $flag_names]] ne $lanes} {
  error "the patched netlist has clip flags for lanes [dict keys $flag_names], the base has lanes $lanes"
}

# Locations, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The copy of a signal nearest to a point, through buffers and inverter pairs
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e18
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {!$inverted && [distance [centre $inst] $point] < $best_distance} {
        set best $current
        set best_distance [distance [centre $inst] $point]
      }
      if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend todo [list [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $best
}

# Whether the router can reach every signal pin of a cell past the routed design's met1:
# some height along each pin must be free of met1, within a contact pad and a spacing
# beside the pin. Spares stay where the start placed them.
proc met1_by_row {} {
  lassign [row_grid] origin height
  set found {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || "met1" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ne "met1"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getId]]
      for {set row [expr {([$shape yMin] - $origin) / $height}]} {$origin + $row * $height < [$shape yMax]} {incr row} {
        dict lappend found $row $box
      }
    }
  }
  return $found
}

proc pins_reachable {inst} {
  if {![info exists ::met1_rows]} { set ::met1_rows [met1_by_row] }
  lassign [row_grid] origin height
  set clear [expr {$::eco(pin_pad) + $::eco(pin_spacing)}]
  # The spare's own tie wiring comes off with the change, so it blocks nothing.
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend own [[$iterm getNet] getId] }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set row [expr {([$pin yMin] - $origin) / $height}]
    set blocked {}
    foreach box [expr {[dict exists $::met1_rows $row] ? [dict get $::met1_rows $row] : {}}] {
      lassign $box x0 y0 x1 y1 id
      if {$id in $own} continue
      if {$x1 <= [$pin xMin] - $clear || $x0 >= [$pin xMax] + $clear} continue
      lappend blocked [list [expr {$y0 - $clear}] [expr {$y1 + $clear}]]
    }
    # The lowest height on the pin that no blocked span covers
    set y [$pin yMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      if {$low > $y} break
      set y [expr {max($y, $high)}]
    }
    if {$y > [$pin yMax]} { return 0 }
  }
  return 1
}

# Spares of a group, each used once: the first free one under no met1, else the first free
proc take_spare {group kind} {
  set low [$::block findNet "$::spares(prefix)_${group}_low"]
  set high [$::block findNet "$::spares(prefix)_${group}_high"]
  set free_spares {}
  for {set index 0} {1} {incr index} {
    set inst [$::block findInst "$::spares(prefix)_${group}_${kind}_$index"]
    if {$inst eq "NULL"} break
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ni [list $low $high]} { set free 0 }
    }
    if {$free && [output_net $inst] eq "NULL"} { lappend free_spares $inst }
  }
  if {![llength $free_spares]} { error "group $group has no free $kind spare" }
  set inst {}
  foreach candidate $free_spares {
    if {[pins_reachable $candidate]} { set inst $candidate; break }
  }
  if {$inst eq {}} {
    set inst [lindex $free_spares 0]
    # A gate with no free spare of its kind whose pins the router can reach is a new cell,
    # which the edit then places clear of the held met1. A flop stays a spare, on the leaf that the
    # clock tree gave it.
    if {![is_register $inst]} {
      set name "$::eco(prefix)_${group}_[string map {_ {}} $kind]_[incr ::covered_spares]"
      puts "ECO: no free $kind spare of $group has pins clear of held met1, so $name is new"
      return [new_cell [[$inst getMaster] getName] $name [$inst getLocation]]
    }
  }
  $inst setDoNotTouch 0
  lappend ::eco_cells $inst
  incr ::spares_used
  return $inst
}

proc new_cell {master name point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

# The spares' tie nets and the scan_en tree are dont_touch, which odb also
# applies to connections, so the flag is lifted for each change and set again.
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  set held {}
  foreach object [list $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend held $object }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
}

# Sides of the integrator that a net reaches: i or q for the state and amplitude
# registers of each component, scan for scan inputs, other for anything else
proc register_side {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin in {SCD SCE}} { return scan }
  set name [plain_name [[$iterm getInst] getName]]
  if {$pin eq "D" && [regexp {u_integrator\.(amplitude|gen_channel\[\d+\]\.value)_([iq])\[} $name -> kind side]} {
    return $side
  }
  return other
}
proc sides {net} {
  set seen {}
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [register_side $iterm] 1
      } elseif {[output_net $inst] ne "NULL"} {
        lappend todo [output_net $inst]
      }
    }
  }
  lsort [dict keys $found]
}

# Start of incremental routing, with the base's fill out of the way
remove_fillers

set eco_cells {}
set new_cells {}
set flags {}
set spares_used 0
set covered_spares 0
set before [snapshot]
set global_net [[$block findBTerm clk_core] getNet]

foreach lane $lanes {
  set group lane$lane
  set lane_name "gen_lane\[$lane\].u_lane"
  set enable_net [q_net $lane_name.u_integrator.current_enable]
  set site [centre [$block findInst "$spares(prefix)_${group}_tie"]]

  # Clip flag copy: loads the output's flag with the DAC load, and clears while stopped
  set flag [take_spare $group sdfrtp_1]
  if {![$flag rename [odb_name [dict get $flag_names $lane]]]} { error "cannot name the flag flop of lane $lane" }
  lappend flags $flag
  set flag_net [new_net [odb_name "$lane_name.clip_flag"]]
  wire $flag Q $flag_net
  set select [take_spare $group mux2_1]
  set loaded [new_net "${eco(prefix)}_${group}_flag_loaded"]
  wire $select A0 $flag_net
  wire $select A1 [nearest_copy [q_net u_output.nuller_clip] $site]
  wire $select S [nearest_copy [q_net u_output.dac_load] $site]
  wire $select X $loaded
  set gate [take_spare $group nand2_1]
  set cleared [new_net "${eco(prefix)}_${group}_flag_cleared"]
  wire $gate A [nearest_copy [q_net u_regs.run] $site]
  wire $gate B $loaded
  wire $gate Y $cleared
  set invert [take_spare $group inv_1]
  set next [new_net "${eco(prefix)}_${group}_flag_next"]
  wire $invert A $cleared
  wire $invert Y $next
  wire $flag D $next

  # The flop keeps the clock leaf that the tree gave its spare, which must be a leaf of the
  # ungated clk_core tree: only clock buffers and inverters up to the port.
  set clock_net [[$flag findITerm CLK] getNet]
  for {set net $clock_net} {$net ne $global_net} {set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
    if {[$net getFirstOutput] eq "NULL" || ![is_buffer [[$net getFirstOutput] getInst]]} {
      error "the clip flag of lane $lane sits on [$clock_net getName], which is not a leaf of the ungated clk_core tree"
    }
  }

  # Reset from the nearest state register of the lane's integrator
  set nearest {}
  dict for {name inst} $registers {
    if {[string first "$lane_name.u_integrator.gen_channel" $name] != 0 || ![string match {*value_*} $name]} continue
    set gap [distance [centre $inst] [centre $flag]]
    if {$nearest eq {} || $gap < [lindex $nearest 0]} { set nearest [list $gap $inst] }
  }
  wire $flag RESET_B [[[lindex $nearest 1] findITerm RESET_B] getNet]

  # Scan: the flop goes into the link of a chain that ends at the nearest scan flop of the
  # lane, on the same clock leaf where there is one, so that the shift path sees no skew.
  set link {}
  dict for {name inst} $registers {
    if {[string first "$lane_name." $name] != 0 || $inst eq $flag} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [string match "$spares(prefix)_*" [[$scan_in getNet] getName]]} continue
    set gap [distance [centre $inst] [centre $flag]]
    if {[[$inst findITerm CLK] getNet] ne $clock_net} { set gap [expr {$gap + 1e9}] }
    if {$link eq {} || $gap < [lindex $link 0]} { set link [list $gap $inst] }
  }
  set follower [lindex $link 1]
  wire $flag SCD [[$follower findITerm SCD] getNet]
  # The enable comes from the nearest branch of the scan_en tree with room for one more pin.
  set branch {}
  foreach net [$block getNets] {
    if {![string match scan_enable_* [$net getName]]} continue
    if {[llength [$net getITerms]] - 1 >= $scan(enable_fanout)} continue
    set gap [distance [centre [[$net getFirstOutput] getInst]] [centre $flag]]
    if {$branch eq {} || $gap < [lindex $branch 0]} { set branch [list $gap $net] }
  }
  if {$branch eq {}} { error "no branch of scan_en has room for the lane $lane clip flag" }
  wire $flag SCE [lindex $branch 1]
  wire $follower SCD $flag_net
  puts "ECO: lane $lane clip flag [plain_name [$flag getName]] on [$clock_net getName], scan link into [plain_name [$follower getName]]"

  # Hold terms, one per component: the flag set, and a step that leaves the
  # component at zero or has its sign. A zero error leaves the component as it is,
  # so the error's sign alone serves, and it is the product's top bit.
  foreach side {i q} {
    set zero_inputs {}
    for {set group_index 0} {$group_index < 6} {incr group_index} {
      set cell [new_cell $eco(zero_first) "${eco(prefix)}_${group}_nor_${side}_$group_index" $site]
      foreach pin {A B C D} offset {0 1 2 3} {
        set bit [expr {4 * $group_index + $offset}]
        wire $cell $pin [q_net "$lane_name.u_integrator.current_$side\[$bit\]"]
      }
      set net [new_net "${eco(prefix)}_${group}_zero_${side}_$group_index"]
      wire $cell Y $net
      lappend zero_inputs $net
    }
    set halves {}
    foreach half {0 1} {
      set cell [new_cell $eco(zero_second) "${eco(prefix)}_${group}_nand_${side}_$half" $site]
      foreach pin {A B C} net [lrange $zero_inputs [expr {3 * $half}] [expr {3 * $half + 2}]] { wire $cell $pin $net }
      set net [new_net "${eco(prefix)}_${group}_zero_${side}_half_$half"]
      wire $cell Y $net
      lappend halves $net
    }
    set gate [take_spare $group nor2_1]
    set zero [new_net "${eco(prefix)}_${group}_zero_$side"]
    wire $gate A [lindex $halves 0]
    wire $gate B [lindex $halves 1]
    wire $gate Y $zero

    set gate [take_spare $group xnor2_1]
    set same_sign [new_net "${eco(prefix)}_${group}_same_sign_$side"]
    wire $gate A [q_net "$lane_name.u_integrator.current_$side\[23\]"]
    wire $gate B [q_net "$lane_name.u_demod.product_$side\[29\]"]
    wire $gate Y $same_sign

    set gate [take_spare $group o21ai_1]
    set step [new_net "${eco(prefix)}_${group}_step_$side"]
    wire $gate A1 $same_sign
    wire $gate A2 $zero
    wire $gate B1 $flag_net
    wire $gate Y $step

    set gate [take_spare $group and2_1]
    set enable($side) [new_net "${eco(prefix)}_${group}_enable_$side"]
    wire $gate A $enable_net
    wire $gate B $step
    wire $gate X $enable($side)
  }

  # Fan-out of the old hold term. Walking forward from current_enable, a gate whose
  # cone reaches one side moves to that side's new enable. A gate that reaches both
  # keeps the I side and a clone takes the Q side. One that also reaches scan or other
  # loads stays on current_enable and gets a clone for each side. Below a gate that
  # is split, its loads are sorted the same way. Polarity through inverters is kept,
  # because a clone is the same cell with the same other inputs.
  set copies [dict create "[$enable_net getName],i" $enable(i) "[$enable_net getName],q" $enable(q) \
    "[$enable_net getName],keep" $enable_net]
  set plan {}
  set split {}
  set todo [list $enable_net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $eco_cells [$iterm getInst]] >= 0} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} continue
      set reached [sides [output_net $inst]]
      set components [lsearch -all -inline -regexp $reached {^[iq]$}]
      set rest [lsearch -all -inline -regexp $reached {^(scan|other)$}]
      if {![llength $components]} continue
      if {[llength $reached] == 1} {
        lappend plan [list move $iterm $net $components]
        continue
      }
      if {[dict exists $split $inst]} { error "[plain_name [$inst getName]] takes the hold term on two pins" }
      dict set split $inst 1
      set owner [expr {[llength $rest] ? "keep" : "i"}]
      lappend plan [list split $iterm $net $owner $components]
      lappend todo [output_net $inst]
    }
  }
  set moved 0
  set clones 0
  foreach step $plan {
    lassign $step action iterm net
    set key "[$net getName]"
    if {$action eq "move"} {
      set side [lindex $step 3]
      if {![dict exists $copies "$key,$side"]} { error "no $side copy of [plain_name $key]" }
      set target [dict get $copies "$key,$side"]
      if {$target ne $net} {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
      continue
    }
    lassign $step action iterm net owner components
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {![dict exists $copies "$key,$owner"]} { error "no $owner copy of [plain_name $key]" }
    set target [dict get $copies "$key,$owner"]
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
    }
    dict set copies "[$output getName],$owner" $output
    foreach side $components {
      if {$side eq $owner} continue
      set clone [new_cell [[$inst getMaster] getName] "${eco(prefix)}_${group}_${side}_[$inst getName]" [centre $inst]]
      set clone_net [new_net "${eco(prefix)}_${group}_${side}_[$output getName]"]
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
        set name [[$pin getMTerm] getName]
        if {$pin eq $iterm} {
          wire $clone $name [dict get $copies "$key,$side"]
        } elseif {[$pin isOutputSignal]} {
          wire $clone $name $clone_net
        } else {
          wire $clone $name [$pin getNet]
        }
      }
      dict set copies "[$output getName],$side" $clone_net
      incr clones
    }
  }
  puts "ECO: lane $lane hold term, [llength $plan] loads traced, $moved moved to the new enables, $clones gates cloned"
}

# Every register of the patched netlist must stand in the database under its own name.
set missing {}
set channel [open $eco(synth)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
  if {![regexp {^(sr)?(s|e|se)?d(f|l[^y])} $master]} continue
  if {[$block findInst [odb_name $name]] eq "NULL"} { lappend missing $name }
}
close $channel
if {[llength $missing]} { error "[llength $missing] registers of the patched netlist are not in the ECO, such as [lrange $missing 0 4]" }

# Each new cell starts at the mean of the cells that it connects to.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [centre [$other getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
  }
}
# A net that carries met4 in the base keeps its wiring, and each pin that it gains is
# reached by a branch of its own on met1 to met3 (flow/eco_route.tcl). A far pin would
# hang a long branch on the old wiring: at 110 to 130 um, three flop outputs broke the
# slew limit at the slow corner. Such a pin is driven instead by a buffer beside the
# net's driver, whose short branch is all that the net gains.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc carries_upper {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[$::shape isVia]} {
      if {[[[$::shape getTechVia] getTopLayer] getName] in $::eco(held_layers)} { return 1 }
    } elseif {[[$::shape getTechLayer] getName] in $::eco(held_layers)} {
      return 1
    }
  }
  return 0
}
lassign $before cells_before nets_before
set reach [expr {round($eco(branch_reach) * [$block getDbUnitsPerMicron])}]
set buffered 0
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getId]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set old [dict get $nets_before [$net getId]]
  if {$old eq [connections $net] || ![carries_upper $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getId] [[$iterm getMTerm] getName]] in $old || ![$iterm isInputSignal]} continue
    if {[distance [centre [$iterm getInst]] [centre [$driver getInst]]] > $reach} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set buffer [new_cell $eco(branch_buffer) "${eco(prefix)}_branch_buffer_$buffered" [centre [$driver getInst]]]
  set out [new_net "${eco(prefix)}_branch_buffered_$buffered"]
  incr buffered
  wire $buffer A $net
  wire $buffer X $out
  foreach iterm $far {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out
    $net setDoNotTouch $held
  }
  puts "ECO: [llength $far] far pins of [plain_name [$net getName]], which carries met4, behind [$buffer getName]"
}
puts "ECO: $buffered buffers for far pins of nets that carry met4"

global_connect

# The new cells go to sites clear of held met1 before the repair, which then sees the
# wires that they will drive: placed after it, cells moved up to 40 rows left 29 pins
# above the slew limit on the routed wires.
legalize_changed $before
lassign [changed_cells $before] added
set shifted [place_clear_of_wiring [lmap name $added { $block findInst $name }]]
puts "ECO: [llength $shifted] new cells moved to sites that no held met1 crosses"

# Local repair. Everything outside the change is held, so that the repair sizes and
# buffers only the nets and cells of the edit. The spares that the edit used stand in the
# start's placement, which is frozen, so they keep their size and place too: a larger
# spare no longer fitted its site and moved, with its neighbours.
set free {}
lassign $before cells_before nets_before
foreach inst $eco_cells {
  if {![dict exists $cells_before [$inst getId]]} { dict set free $inst 1 }
}
# A changed net that carries met4 keeps its wiring, so the repair buffers none of them.
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getId]] || [dict get $nets_before [$net getId]] ne [connections $net]} {
    if {[dict exists $nets_before [$net getId]] && [carries_upper $net]} continue
    dict set free $net 1
  }
}
# Rounds of repair, each followed by the legal placement of its buffers clear of held met1,
# until a round adds no cell: a buffer moved clear of the wiring lengthens its wires.
for {set round 1} {$round <= $eco(repair_rounds)} {incr round} {
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {![dict exists $free $object] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  set count_before [llength [$block getInsts]]
  estimate_parasitics -placement
  repair_design -slew_margin $eco(repair_slew_margin) -cap_margin $route(repair_cap_margin) \
    -max_wire_length $eco(max_wire_length)
  foreach object $held { $object setDoNotTouch 0 }
  set placed_before_repair $added
  legalize_changed $before
  lassign [changed_cells $before] added
  set shifted [place_clear_of_wiring [lmap name $added { if {$name in $placed_before_repair} continue; $block findInst $name }]]
  foreach name $added { if {$name ni $placed_before_repair} { dict set free [$block findInst $name] 1 } }
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getId]]} { dict set free $net 1 }
  }
  puts "ECO: repair round $round added [expr {[llength [$block getInsts]] - $count_before}] cells, [llength $shifted] moved clear of held met1"
  if {[llength [$block getInsts]] == $count_before} break
}
check_placement -verbose

lassign [changed_cells $before] added moved resized
puts "ECO: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, $spares_used spares used,\
  [llength $flags] of them renamed as the flag flops"
set rerouted [lmap net [changed_nets $before] { $net getName }]
puts "ECO: [llength $rerouted] nets to route"

set channel [open $reports/changes.txt w]
set renamed [lmap inst $flags { $inst getName }]
foreach {kind names} [list added $added renamed $renamed moved $moved resized $resized rerouted $rerouted] {
  foreach name $names { puts $channel "$kind [plain_name $name]" }
}
close $channel

# The routing plan: each net to route, new or changed, with the pins that it gained and
# lost against the base, by instance and pin name as the database holds them
lassign $before cells_before nets_before
set by_id {}
foreach inst [$block getInsts] { dict set by_id [$inst getId] [$inst getName] }
set channel [open $reports/route_plan.txt w]
foreach name $rerouted {
  set net [$block findNet $name]
  if {![dict exists $nets_before [$net getId]]} {
    puts $channel [list net $name new]
    continue
  }
  puts $channel [list net $name changed]
  set old [dict get $nets_before [$net getId]]
  set now [connections $net]
  foreach pair $now {
    if {$pair ni $old} { puts $channel [list added $name [dict get $by_id [lindex $pair 0]] [lindex $pair 1]] }
  }
  foreach pair $old {
    if {$pair ni $now} { puts $channel [list removed $name [dict get $by_id [lindex $pair 0]] [lindex $pair 1]] }
  }
}
close $channel

# Changed nets whose wiring the repair took away: the routing passes start them from the
# base's wiring, as they start the other changed nets
set channel [open $reports/restore.nets w]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[dict exists $nets_before [$net getId]] && [$net getWire] eq "NULL"} { puts $channel "branch $name $name" }
}
close $channel

write_db $build/12_1_edit.odb
write_def $build/12_1_edit.def
