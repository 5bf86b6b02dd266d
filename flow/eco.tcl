# Witney-DAN anti-windup ECO in metal only: the change is built from the base's spares,
# and its buffering and hold repair too. No cell is added, removed, moved or resized.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/eco_common.tcl
source flow/change_map.tcl

read_eco_stage $eco(start)/11_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc micron {value} { expr {round($value * $::dbu)} }
set reports $build/reports/eco
file mkdir $reports

# Timing of the base
foreach corner {slow fast} {
  read_spef -corner $corner $eco(start)/11_final_$corner.spef
}
report_step $reports/step_before.rpt

# Slew of the base's routed nets at their drivers, for the nets that the change may load:
# those of registers and of buffers
set base_slew {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(sr)?(s|e|se)?d(f|l[^y])|__(buf|clkbuf|inv|clkinv)_\d+$} $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    dict set base_slew [[$iterm getNet] getId] [get_property $pin slew_max]
  }
}

set registers [register_map]
proc register {name} {
  if {![dict exists $::registers $name]} { error "no register $name in the base" }
  dict get $::registers $name
}
proc q_net {name} { [[register $name] findITerm Q] getNet }
set lanes [change_lanes $registers]

# The patched RTL's netlist names the flag flops.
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

# The copy of a signal nearest to a point, through buffers and inverter pairs. A copy
# whose driver is of drive 1 counts as eco(weak_copy_distance) farther: at 80 MHz the
# product's sign bit, taken from repair buffers of drive 1, reached 1.04 to 1.59 ns of
# slew with a growth test's input on it (run 85).
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e18
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current inverted
    set penalty 0
    set driver [$current getFirstOutput]
    if {$driver ne "NULL" && [regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive] && $drive <= 1} {
      set penalty [micron $::eco(weak_copy_distance)]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {!$inverted && [distance [centre $inst] $point] + $penalty < $best_distance} {
        set best $current
        set best_distance [expr {[distance [centre $inst] $point] + $penalty}]
      }
      if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend todo [list [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $best
}

# The free spares: cells of the spare plan, other than the tie cells and the buffers that
# hold the growth tests' tie nets, whose inputs are all tied and whose outputs drive
# nothing, by function
set pool {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "$spares(prefix)_*" $name] || [string match "*_tie" $name] || [string match "*_anchor_*" $name]} continue
  set function [cell_function [[$inst getMaster] getName]]
  dict lappend pool $function $inst
}
set pool_count [llength [concat {*}[dict values $pool]]]
# The taps of the error bits serve their own bits alone.
set used {}
foreach inst [$block getInsts] {
  if {[string match "$spares(prefix)_lane*tap*" [$inst getName]] && ![string match "*_tie" [$inst getName]]} { dict set used $inst 1 }
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" &&
              ![string match "$::spares(prefix)_*_low" [$net getName]] && ![string match "$::spares(prefix)_*_high" [$net getName]]} {
      return 0
    }
  }
  return 1
}
proc spare_group {inst} {
  regexp "^$::spares(prefix)_(\[^_\]+)_" [$inst getName] -> group
  return $group
}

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

# Tie nets with held wiring. Taking a spare off one makes the trim pass cut that net back
# among its held wiring, where in run 43 the router laid some of its own, so such spares
# are taken last.
set tied_high {}
foreach net [$block getNets] {
  if {[string match "$spares(prefix)_*_low" [$net getName]] || [string match "$spares(prefix)_*_high" [$net getName]]} {
    if {[carries_upper $net]} { dict set tied_high [$net getName] 1 }
  }
}
puts "ECO: [dict size $tied_high] tie nets of spares carry held wiring, their spares taken last: [dict keys $tied_high]"
proc tied_over_upper {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::tied_high [$net getName]]} { return 1 }
  }
  return 0
}

# Takes the free spare of a function nearest to a point, among a group's spares first
# where a group is named. Buffers and inverters of the clock kinds stand in for the plain
# ones and the other way round. The router reaches every spare's pins: its inputs over its
# tie wiring, which comes off with the change, and its outputs, over which keep-outs held
# met1 and met2 clear while the base was routed (the specification's Spare cells).
set eco_cells {}
# A spare with a pin that the route pass of an earlier attempt found no way into, or left
# in a fault with a net that it could not route again, is not taken again.
proc spare_pins_blocked {inst} {
  if {![info exists ::blocked_pins]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[dict exists $::blocked_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} { return 1 }
  }
  return 0
}
proc take_spare {function point {group ""} {span {}} {reach ""}} {
  set function [string map {clkbuf buf clkinv inv} $function]
  set candidates {}
  foreach kind [list $function clk$function] {
    if {[dict exists $::pool $kind]} { lappend candidates {*}[dict get $::pool $kind] }
  }
  set ranked {}
  foreach inst $candidates {
    if {[dict exists $::used $inst] || ![is_free $inst] || [spare_pins_blocked $inst]} continue
    set cost [distance [centre $inst] $point]
    if {$reach ne "" && $cost > $reach} continue
    # A group's own spares come first, also where its tie net carries held wiring: the growth
    # test's gates taken from other groups stood up to 300 um from their inputs.
    if {$group ne "" && [spare_group $inst] ne $group} { set cost [expr {$cost + 1e14}] }
    if {[tied_over_upper $inst]} { set cost [expr {$cost + $::eco(tied_upper_cost)}] }
    # A repeater goes to the spare whose longer wire, to the driver or to the loads, is the
    # shortest, and only where that wire is shorter than the one that it splits.
    if {[llength $span]} {
      lassign $span from aim
      set longer [expr {max([distance [centre $inst] $from], [distance [centre $inst] $aim])}]
      if {$longer >= [distance $from $aim]} continue
      set cost [expr {1e3 * $longer + $cost}]
    }
    lappend ranked [list $cost [$inst getName] $inst]
  }
  if {![llength $ranked]} {
    if {[llength $span] || $reach ne ""} { return "" }
    error "no free $function spare [expr {$group ne "" ? "in or beyond group $group" : ""}]"
  }
  set inst [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  dict set ::used $inst 1
  $inst setDoNotTouch 0
  lappend ::eco_cells $inst
  return $inst
}

# Distance from a point to the nearest free spare of a function
proc nearest_free {function point} {
  set best 1e18
  foreach kind [list $function clk$function] {
    if {![dict exists $::pool $kind]} continue
    foreach inst [dict get $::pool $kind] {
      if {[dict exists $::used $inst] || ![is_free $inst]} continue
      set best [expr {min($best, [distance [centre $inst] $point])}]
    }
  }
  return $best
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

# Pins that an earlier attempt's route pass found no way into (flow/eco.mk); a spare with
# such a pin is not taken again
set blocked_pins {}
if {[file exists $reports/blocked_pins.txt]} {
  set channel [open $reports/blocked_pins.txt]
  foreach line [split [read $channel] \n] { if {$line ne ""} { dict set blocked_pins $line 1 } }
  close $channel
  puts "ECO: [dict size $blocked_pins] pins that earlier attempts could not route"
}

# Nets of the base that an earlier attempt's finish found over the slew limit on the
# extracted wires with the loads of the change (flow/eco_finish.tcl): their gained loads go
# behind a buffer at the driver
set isolated_nets {}
if {[file exists $reports/isolate_nets.txt]} {
  set channel [open $reports/isolate_nets.txt]
  foreach line [split [read $channel] \n] { if {$line ne ""} { dict set isolated_nets $line 1 } }
  close $channel
  puts "ECO: [dict size $isolated_nets] nets of the base that earlier attempts left over the slew limit"
}

proc move_load {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend held $object }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
}

# A pin left on a net that loses its other loads nearby keeps that net's wiring where it
# carries held wiring, which then broke the antenna rule on met3 at that input alone (a
# side-area ratio of 450 against 400). A spare diode joins the net by a branch from that
# input, or where none is free, the input of a spare buffer nearby, whose gate area shares
# the charge.
set anchors {}
set unbuffered {}
proc protect_pin {iterm net} {
  set pin DIODE
  if {[catch {take_spare diode [centre [$iterm getInst]]} guard]} {
    set guard [take_spare buf [centre [$iterm getInst]] "" {} [micron $::eco(branch_reach)]]
    if {$guard eq ""} {
      puts "ECO: no spare diode or buffer near [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      return
    }
    set pin A
  }
  wire $guard $pin $net
  dict set ::unbuffered "[$guard getName]/$pin" 1
  lappend ::anchors [list [$net getName] [$guard getName] $pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  puts [format "ECO: %s guards %s/%s on %s, %.0f um away" [$guard getName] [plain_name [[$iterm getInst] getName]] \
    [[$iterm getMTerm] getName] [plain_name [$net getName]] \
    [expr {[distance [centre $guard] [centre [$iterm getInst]]] / double($::dbu)}]]
}

# The reset tree's root above a net, through buffers
proc reset_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [is_inverter [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set flags {}
set before [snapshot]
set global_net [[$block findBTerm clk_core] getNet]

set state_jobs {}
foreach lane $lanes {
  set group lane$lane
  set lane_name "gen_lane\[$lane\].u_lane"
  set enable_net [q_net $lane_name.u_integrator.current_enable]

  # Clip flag, in the lane's group at its hold site, as the RTL has it in the lane: loads
  # the output's flag with the DAC load, and clears while stopped. The long wires from the
  # output's registers then end on the flag's own input, which has the cycle to itself,
  # and not on the hold terms: at 100 MHz, lane 0's flag, taken at the output, reached its
  # hold term through eleven repeaters and missed by 1.02 ns.
  set flag [take_spare sdfrtp [hold_site $registers $lane] $group]
  if {$eco(rename_flags) && ![$flag rename [odb_name [dict get $flag_names $lane]]]} {
    error "cannot name the flag flop of lane $lane"
  }
  lappend flags $flag
  set flag_net [new_net [odb_name "$lane_name.clip_flag"]]
  wire $flag Q $flag_net
  set select [take_spare mux2 [centre $flag] $group]
  set loaded [new_net "${eco(prefix)}_${group}_flag_loaded"]
  wire $select A0 $flag_net
  wire $select A1 [nearest_copy [q_net u_output.nuller_clip] [centre $select]]
  wire $select S [nearest_copy [q_net u_output.dac_load] [centre $select]]
  wire $select X $loaded
  set gate [take_spare nand2 [centre $flag] $group]
  set cleared [new_net "${eco(prefix)}_${group}_flag_cleared"]
  wire $gate A [nearest_copy [q_net u_regs.run] [centre $gate]]
  wire $gate B $loaded
  wire $gate Y $cleared
  set invert [take_spare inv [centre $flag] $group]
  set next [new_net "${eco(prefix)}_${group}_flag_next"]
  wire $invert A $cleared
  wire $invert Y $next
  wire $flag D $next
  # The gate groups and growth tests take the flag from the lane group's buffer of drive 8
  # beside the flop: behind the design-rule repair's buffers of drive 2 it reached the
  # tests' error gates after the error itself, and the hold missed by 0.31 ns at 100 MHz
  # (trial on run 97's base).
  set driver [$block findInst "$spares(prefix)_${group}_buf_8_0"]
  if {$driver eq "NULL" || ![is_free $driver]} { error "lane $lane has no free buffer of drive 8 for its flag" }
  dict set used $driver 1
  $driver setDoNotTouch 0
  lappend eco_cells $driver
  set flag_far [new_net "${eco(prefix)}_${group}_flag_far"]
  wire $driver A $flag_net
  wire $driver X $flag_far

  # The flop keeps the clock leaf that the tree gave its spare, which must be a leaf of the
  # ungated clk_core tree: only clock buffers and inverters up to the port.
  set clock_net [[$flag findITerm CLK] getNet]
  for {set net $clock_net} {$net ne $global_net} {set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
    if {[$net getFirstOutput] eq "NULL" || ![is_buffer [[$net getFirstOutput] getInst]]} {
      error "the clip flag of lane $lane sits on [$clock_net getName], which is not a leaf of the ungated clk_core tree"
    }
  }

  # Reset from the nearest register on the same reset tree as the lane's integrator state
  set root {}
  dict for {name inst} $registers {
    if {[string first "$lane_name.u_integrator.gen_channel" $name] == 0 && [string match {*value_*} $name]} {
      set root [reset_root [[$inst findITerm RESET_B] getNet]]
      break
    }
  }
  if {$root eq {}} { error "no reset of the lane $lane integrator" }
  set nearest {}
  dict for {name inst} $registers {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match "$spares(prefix)_*" [$inst getName]]} continue
    if {[reset_root [$pin getNet]] ne $root} continue
    set gap [distance [centre $inst] [centre $flag]]
    if {$nearest eq {} || $gap < [lindex $nearest 0]} { set nearest [list $gap $inst] }
  }
  wire $flag RESET_B [[[lindex $nearest 1] findITerm RESET_B] getNet]

  # Scan: the flop goes into the link of a chain that ends at the nearest scan flop, on the
  # same clock leaf where there is one, so that the shift path sees no skew.
  set link {}
  dict for {name inst} $registers {
    if {[lsearch -exact $flags $inst] >= 0 || [string match "$spares(prefix)_*" [$inst getName]]} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [string match "$spares(prefix)_*" [[$scan_in getNet] getName]]} continue
    set gap [distance [centre $inst] [centre $flag]]
    if {[[$inst findITerm CLK] getNet] ne $clock_net} { set gap [expr {$gap + 1e9}] }
    # A scan input net with held wiring takes its new pin by a branch, which found no old
    # pin in reach on the derivative's base: such a link comes after the others.
    if {[carries_upper [$scan_in getNet]]} { set gap [expr {$gap + 1e8}] }
    if {$link eq {} || $gap < [lindex $link 0]} { set link [list $gap $inst] }
  }
  set follower [lindex $link 1]
  wire $flag SCD [[$follower findITerm SCD] getNet]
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

  # Holds, one per component: the flag set and the step growing the magnitude. The
  # growth test stands in the base as a group of spares wired among themselves, with its
  # signals tied (flow/change_map.tcl), and the change joins those signals: with its
  # gates taken one by one, the router found no way into 22 to 40 of the groups' pins at
  # each level. The test reads the errors beside the sum, not the sum itself, so the hold
  # is ready before the step value that its a22o gates.
  foreach side {i q} {
    # The component's gate groups: its current bits, gated by the flag, for the growth
    # test and the step gates' held values
    set current [lrepeat 24 {}]
    for {set index 0} {[set buffer [$block findInst "$spares(prefix)_${group}gate$side${index}_flag_buffer"]] ne "NULL"} {incr index} {
      set ggroup ${group}gate$side$index
      set bits {}
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp "^$spares(prefix)_${ggroup}_i(\\d+)\$" [[$iterm getInst] getName] -> bit]} { lappend bits $bit }
      }
      foreach item [current_gate_gates [lsort -integer $bits]] {
        lassign $item name function inputs outputs
        set inst [$block findInst "$spares(prefix)_${ggroup}_$name"]
        dict set used $inst 1
        $inst setDoNotTouch 0
        lappend eco_cells $inst
        foreach pin [lindex [dict get $growth_pins $function] 0] input $inputs {
          if {[regexp {^I:(\d+)$} $input -> bit]} {
            wire $inst $pin [nearest_copy [q_net "$lane_name.u_integrator.current_$side\[$bit\]"] [centre $inst]]
          } elseif {$input eq "flag"} {
            wire $inst $pin $flag_far
          }
        }
        if {[regexp {^i(\d+)$} $outputs -> bit]} {
          set net [new_net "${eco(prefix)}_${ggroup}_$outputs"]
          wire $inst [lindex [dict get $growth_pins $function] 1] $net
          lset current $bit $net
        }
      }
    }
    if {[llength [lsearch -all -exact $current {}]]} { error "the gate groups of lane $lane $side leave current bits [lsearch -all -exact $current {}] ungated" }

    set cgroup ${group}cmp$side
    set point [centre_of [lmap item [growth_test_gates] { $block findInst "$spares(prefix)_${cgroup}_[lindex $item 0]" }]]
    # Each error bit through its tap, gated by the flag, bit 21 being the product's sign
    set tap_flag [$block findInst "$spares(prefix)_${group}tapflag${side}_[cell_kind [lindex $spares(tap_flag_cells) 0]]_0"]
    if {$tap_flag eq "NULL" || ![is_free $tap_flag]} { error "lane $lane $side has no free buffer for its taps' flag" }
    $tap_flag setDoNotTouch 0
    lappend eco_cells $tap_flag
    set tap_flag_net [new_net "${eco(prefix)}_${group}_tap_flag_$side"]
    wire $tap_flag A $flag_far
    wire $tap_flag X $tap_flag_net
    set error {}
    for {set bit 0} {$bit < 22} {incr bit} {
      set tap [$block findInst "$spares(prefix)_${group}tap$side${bit}_[cell_kind [lindex $spares(tap_cells) 0]]_0"]
      if {$tap eq "NULL" || ![is_free $tap]} { error "lane $lane $side has no free tap for error bit $bit" }
      $tap setDoNotTouch 0
      lappend eco_cells $tap
      set tapped [new_net "${eco(prefix)}_${group}_tap_${side}_$bit"]
      wire $tap A [error_net $lane $side $bit]
      wire $tap B $tap_flag_net
      wire $tap X $tapped
      lappend error $tapped
    }
    set product_sign [lindex $error 21]
    set joined 0
    foreach item [growth_test_gates] {
      lassign $item name function inputs
      set inst [$block findInst "$spares(prefix)_${cgroup}_$name"]
      if {$inst eq "NULL"} { error "the growth test of lane $lane $side has no gate $name" }
      dict set used $inst 1
      $inst setDoNotTouch 0
      lappend eco_cells $inst
      foreach pin [lindex [dict get $growth_pins $function] 0] input $inputs {
        if {[regexp {^I:(\d+)$} $input -> bit]} {
          set net [lindex $current $bit]
        } elseif {[regexp {^h:(\d+)$} $input -> bit]} {
          set net [lindex $error [expr {$bit + 1}]]
        } elseif {$input eq "e0"} {
          set net [lindex $error 0]
        } elseif {$input eq "sign"} {
          set net $product_sign
        } elseif {$input eq "flag"} {
          set net $flag_far
        } else {
          continue
        }
        wire $inst $pin $net
        incr joined
      }
    }
    set outputs {}
    foreach item [growth_test_gates] {
      lassign $item name function
      if {$name ni $growth_outputs} continue
      set net [new_net "${eco(prefix)}_${cgroup}_$name"]
      wire [$block findInst "$spares(prefix)_${cgroup}_$name"] [lindex [dict get $growth_pins $function] 1] $net
      dict set outputs $name $net
    }
    puts "ECO: lane $lane $side growth test, [llength [growth_test_gates]] gates, $joined signals joined"

    set steps [step_nets $registers $lane $side]

    # For each half of the bits, by place, the a22o that passes and the a22o that holds,
    # on the carry and its inverse, from the half's hold group, each driving the half's
    # twelve step gates
    set halves [step_halves $steps]
    set half_nets {}
    foreach half $halves {
      set index [llength $half_nets]
      set copies {}
      # The inverses of the carry and of the two holds, from the group's inverters
      set inverse {}
      foreach {signal label} {carry carry_inverse hold_high pass_high hold_low pass_low} kind {0 1 2} {
        set invert [$block findInst "$spares(prefix)_${group}hold$side${index}_[cell_kind [lindex $spares(hold_cells) 2]]_$kind"]
        if {$invert eq "NULL" || ![is_free $invert]} { set invert [take_spare inv [centre_of [lmap net $half { [$net getFirstOutput] getInst }]] ${group}hold$side$index] }
        dict set used $invert 1
        $invert setDoNotTouch 0
        if {[lsearch -exact $eco_cells $invert] < 0} { lappend eco_cells $invert }
        set net [new_net "${eco(prefix)}_${group}_${label}_${side}_$index"]
        wire $invert A [dict get $outputs $signal]
        wire $invert Y $net
        dict set inverse $label $net
      }
      foreach {label kind} {pass 0 hold 1} {
        set gate [$block findInst "$spares(prefix)_${group}hold$side${index}_a22o_4_$kind"]
        if {$gate eq "NULL" || ![is_free $gate]} { set gate [take_spare a22o [centre_of [lmap net $half { [$net getFirstOutput] getInst }]] ${group}hold$side$index] }
        dict set used $gate 1
        $gate setDoNotTouch 0
        if {[lsearch -exact $eco_cells $gate] < 0} { lappend eco_cells $gate }
        set copy [new_net "${eco(prefix)}_${group}_${label}_${side}_$index"]
        wire $gate A1 [dict get $outputs carry]
        wire $gate B1 [dict get $inverse carry_inverse]
        if {$label eq "hold"} {
          wire $gate A2 [dict get $outputs hold_high]
          wire $gate B2 [dict get $outputs hold_low]
        } else {
          wire $gate A2 [dict get $inverse pass_high]
          wire $gate B2 [dict get $inverse pass_low]
        }
        wire $gate X $copy
        lappend copies $copy
      }
      lappend half_nets $copies
    }

    # Each bit's gate moves its output to a new net into an a22o beside it, which passes
    # the step value, or the current value where the component holds, to the step value's
    # net. That net keeps its loads (the amplitude register and the run gating of the four
    # channel state registers) and its wiring: a step net that carried held wiring and lost all its
    # loads was left open by the splice on the derivative's base. An a22o, not a mux, because
    # the step value comes last and the a22o takes it through one stage.
    set muxes 0
    foreach net $steps {
      set bit [dict get $::step_bits [$net getName]]
      set value_nets [state_value_nets $registers $lane $side $net]
      set driver_pin [$net getFirstOutput]
      set driver [$driver_pin getInst]
      set copies [lindex $half_nets [expr {[lsearch -exact [lindex $halves 0] $net] >= 0 ? 0 : 1}]]
      lassign $copies half_pass half_hold
      set mux [take_spare a22o [centre $driver]]
      set raw [new_net "${eco(prefix)}_${group}_step_${side}_$bit"]
      wire $driver [[$driver_pin getMTerm] getName] $raw
      # The step value, the latest input, takes B1, the a22o's fastest at the slow
      # corner (0.46 ns falling against 0.51 at A1), with the pass beside it, and the hold
      # takes A1, the faster of the other pair.
      wire $mux B1 $raw
      wire $mux X $net
      set held $net
      wire $mux B2 $half_pass
      wire $mux A2 [lindex $current $bit]
      wire $mux A1 $half_hold
      incr muxes
      set complements [dict get $::step_complements [$net getName]]
      if {[llength $complements]} {
        # The loads of the complement go behind an a22o of their own, which takes the
        # complement from the gate that computes it, and the complement of the current bit
        # where the component holds, beside the step value's a22o: behind an inverter of
        # that a22o's output they took 0.9 ns more than in the base, and the state register
        # missed by 0.48 ns at 100 MHz (trial on run 97's base).
        set complement_mux [take_spare a22o [centre $mux]]
        set held_complement [new_net "${eco(prefix)}_${group}_step_${side}_${bit}_complement"]
        set chain [dict get $::step_chains [$net getName]]
        foreach complement $complements {
          foreach iterm [$complement getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $chain} { move_load $iterm $held_complement }
          }
        }
        set invert [take_spare inv [centre $complement_mux]]
        set current_complement [new_net "${eco(prefix)}_${group}_current_${side}_${bit}_complement"]
        wire $invert A [lindex $current $bit]
        wire $invert Y $current_complement
        wire $complement_mux B1 [lindex $complements end]
        dict set unbuffered "[$complement_mux getName]/B1" 1
        wire $complement_mux B2 $half_pass
        wire $complement_mux A2 $current_complement
        wire $complement_mux A1 $half_hold
        wire $complement_mux X $held_complement
        puts "ECO: lane $lane $side bit $bit, the run gating takes the complement behind [plain_name [$complement_mux getName]]"
      }
      if {[llength $value_nets]} {
        lappend state_jobs [list $lane $side [lsearch $half_nets $copies] $half_hold $bit $value_nets [lindex $current $bit] $half_pass]
      }
    }
    puts "ECO: lane $lane $side hold, [llength $steps] step values behind $muxes a22o gates, [llength [lsearch -all -exact [lmap job $state_jobs { lrange $job 0 1 }] [list $lane $side]]] bits whose state values take gates of their own"
  }
}

# The state values with gates of their own, once the step gates of every lane have their
# spares: on the 80 MHz base the twelve of lane 2's I took the a22o spares that its Q's
# step gates and lane 3's stood beside. Such a state value is the step value already gated
# by run, and a stop clears the state at once, where the flag is cleared one edge later:
# its a22o takes the held value and run from a spare a22o beside it, whose B inputs stay
# tied low, and the half's hold and pass as they are, so that with run low both of its
# terms are clear. With the hold and run formed in series, the state registers missed by
# 0.20 ns at 100 MHz (trial on run 97's base).
set value_muxes 0
foreach job $state_jobs {
  lassign $job lane side half half_hold bit value_nets held half_pass
  set group lane$lane
  set lane_name "gen_lane\[$lane\].u_lane"
  foreach value_net $value_nets {
    set value_pin [$value_net getFirstOutput]
    set value_driver [$value_pin getInst]
    set mux [take_spare a22o [centre $value_driver]]
    set gate [take_spare a22o [centre $mux]]
    set held_run [new_net "${eco(prefix)}_${group}_held_run_${side}_${bit}_[incr value_muxes]"]
    wire $gate A1 $held
    wire $gate A2 [nearest_copy [q_net u_regs.run] [centre $gate]]
    wire $gate X $held_run
    set raw [new_net "${eco(prefix)}_${group}_state_${side}_${bit}_$value_muxes"]
    wire $value_driver [[$value_pin getMTerm] getName] $raw
    wire $mux B1 $raw
    wire $mux B2 $half_pass
    wire $mux A2 $held_run
    wire $mux A1 $half_hold
    wire $mux X $value_net
    puts "ECO: lane $lane $side bit $bit, the state registers take a gate of their own, behind [plain_name [$mux getName]]"
  }
}

# Every register of the patched netlist must stand in the database, under its own name
# or, for the clip flags, as the spare flop that holds it.
set missing {}
set channel [open $eco(synth)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
  if {![regexp {^(sr)?(s|e|se)?d(f|l[^y])} $master]} continue
  if {[string match {gen_lane*.u_lane.clip_flag*} $name] && !$eco(rename_flags)} continue
  if {[$block findInst [odb_name $name]] eq "NULL"} { lappend missing $name }
}
close $channel
if {[llength $missing]} { error "[llength $missing] registers of the patched netlist are not in the ECO, such as [lrange $missing 0 4]" }

# Pins of new nets that an earlier attempt's finish found over the antenna rule: a spare
# diode joins each by a branch from that pin, once the nets are known by name
if {[file exists $reports/guard_pins.txt]} {
  set channel [open $reports/guard_pins.txt]
  set guard_pins [lsort -unique [lmap line [split [read $channel] \n] { if {$line eq ""} continue; set line }]]
  close $channel
  set guard_lines $guard_pins
} else {
  set guard_lines {}
}

# Buffering from spares. The change adds loads to nets of the base and makes new nets.
# A net of the base keeps its loads as they are: a load that it gains is driven instead by
# a spare buffer beside the nearest old pin when it lies farther than the reach from every
# old pin, so that the net's own wiring and timing change little (a load 150 um away took
# a register's output from under 0.5 to 1.02 ns of slew). A net with held wiring keeps
# it, and each pin that it gains is reached by a branch of its own from the nearest old pin
# (flow/eco_route.tcl). New nets whose loads lie
# farther from the driver than the wire length that the edit allows get spare buffers on
# the way, until every load is in reach: a long net gets a chain of repeaters.
set buffers_used 0
proc insert_buffer {net loads point label {span {}} {reach ""}} {
  set buffer [take_spare buf $point "" $span $reach]
  if {$buffer eq ""} {
    if {$reach ne ""} {
      puts [format "ECO: %s, no free buffer within %.0f um for %d loads of %s" $label \
        [expr {$reach / double($::dbu)}] [llength $loads] [plain_name [$net getName]]]
    }
    return ""
  }
  set out [new_net "${::eco(prefix)}_buffered_$::buffers_used"]
  incr ::buffers_used
  wire $buffer A $net
  wire $buffer X $out
  foreach iterm $loads { move_load $iterm $out }
  puts [format "ECO: %s, %d loads of %s behind %s, %.0f um from its aim" $label [llength $loads] \
    [plain_name [$net getName]] [$buffer getName] [expr {[distance [centre $buffer] $point] / double($::dbu)}]]
  return $buffer
}
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

lassign $before cells_before nets_before
set reach [micron $eco(branch_reach)]
set length [micron $eco(max_wire_length)]
set buffer_reach [micron $eco(buffer_reach)]
set farthest {}
# The loads that a net of the base gained, each with the old pin nearest to it
proc gained_loads {net} {
  set old [dict get $::nets_before [$net getId]]
  set old_insts {}
  set gained {}
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getId] [[$iterm getMTerm] getName]] in $old} {
      lappend old_insts [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [cell_function [[[$iterm getInst] getMaster] getName]] ne "diode"
              && ![dict exists $::unbuffered "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend gained $iterm
    }
  }
  set found {}
  foreach iterm $gained {
    set best {}
    foreach inst $old_insts {
      set gap [distance [centre $inst] [centre [$iterm getInst]]]
      if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {$best ne {}} { lappend found [list $iterm {*}$best] }
  }
  return $found
}
proc base_net_changed {net} {
  expr {[dict exists $::nets_before [$net getId]] && [dict get $::nets_before [$net getId]] ne [connections $net]
        && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]}
}
# A net of the base whose routed slew leaves little room has the loads that it gains
# behind a spare buffer however near: such loads doubled the slew of two register outputs
# (0.66 to 1.09 ns, 0.44 to 1.12 ns) once routed.
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![base_net_changed $net]} continue
  set limit $reach
  set isolated [dict exists $isolated_nets [plain_name [$net getName]]]
  set tight [expr {$isolated || ([dict exists $base_slew [$net getId]] && [dict get $base_slew [$net getId]] > $eco(isolate_slew))}]
  # The gained loads by the old pin nearest to each, and the farthest of each group
  set groups {}
  set far_loads {}
  foreach item [gained_loads $net] {
    lassign $item iterm gap anchor
    dict lappend groups $anchor $iterm
    if {$gap > $limit} { lappend far_loads $iterm }
    if {![dict exists $farthest $anchor] || $gap > [dict get $farthest $anchor]} { dict set farthest $anchor $gap }
  }
  # A net of the base that gains loads farther than the reach from its old pins, or at
  # more than one old pin, or that has little slew to spare, gains one buffer in all, the
  # free one nearest to its driver, which carries every gained load; its new net is
  # carried on by the repeaters below. Four far loads of one net, each behind a buffer
  # of its own, took the free spares ever farther from the old pin (76 to 137 um), and
  # their stubs took a net of the base to 1.77 ns of slew; a lane's sign bit, with a
  # buffer at each of two old pins, rose to 1.53 ns, and with one buffer beside a load
  # whose pin the router could not reach, its branch ran 215 um from the register and it
  # rose to 1.49. The driver's own pin is the branch's nearest old pin.
  set driver [net_driver $net]
  if {![dict size $groups]} { set farthest {}; continue }
  set far_most [tcl::mathfunc::max {*}[dict values $farthest]]
  # Where the free buffer nearest to the driver of a tight net lies farther from it than
  # the gained loads that all stand near old pins, the loads join the net as they are: a
  # buffer 100 um away left a lane's product sign bit at 1.14 ns, where its xnor2 stood
  # beside the register.
  set spread [expr {$far_most > $limit || [dict size $groups] > 1}]
  if {$tight && !$isolated && !$spread && $driver ne "NULL"} {
    set from [centre [$driver getInst]]
    set reach_loads [tcl::mathfunc::max {*}[lmap iterm [concat {*}[dict values $groups]] { distance [centre [$iterm getInst]] $from }]]
    if {[nearest_free buf $from] > $reach_loads} {
      puts "ECO: loads of a net of the base with little slew to spare, [plain_name [$net getName]] keeps its gained loads,\
        which lie nearer to its driver than any free buffer"
      set farthest {}
      continue
    }
  }
  # Where the slew leaves room, only the loads beyond the reach go behind the buffer: a
  # current bit gains its a22o beside an old pin and a growth test's half adder far off,
  # and with both behind the buffer the router found no way into 30 to 60 a22o inputs.
  set buffered [concat {*}[dict values $groups]]
  if {!$tight && [llength $far_loads]} { set buffered $far_loads }
  if {($tight || $spread) && $driver ne "NULL"} {
    insert_buffer $net $buffered [centre [$driver getInst]] \
      [expr {$isolated ? "loads of a net of the base over the slew limit in an earlier attempt, at its driver" :
             $tight ? "loads of a net of the base with little slew to spare, at its driver" : "loads of a net of the base, at its driver"}]
  }
  set farthest {}
}

set unsplit {}
for {set round 1} {$round <= $eco(repair_rounds) * 10} {incr round} {
  set inserted 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [changed_nets $before]] {
    if {[dict exists $nets_before [$net getId]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $unsplit [$net getId]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set from [centre [$driver getInst]]
    set net_length $length
    if {[regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive]} {
      foreach {strength reach} $eco(strong_wire_length) {
        if {$drive >= $strength} { set net_length [micron $reach] }
      }
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance [centre [$iterm getInst]] $from] > $net_length} {
        lappend far [list [distance [centre [$iterm getInst]] $from] $iterm]
      }
    }
    if {![llength $far]} continue
    # The farthest load and the far loads within half the length of it
    set far [lsort -real -decreasing -index 0 $far]
    set head [lindex $far 0 1]
    set cluster {}
    foreach item $far {
      set iterm [lindex $item 1]
      if {[distance [centre [$iterm getInst]] [centre [$head getInst]]] <= $length / 2} { lappend cluster $iterm }
    }
    set aim [centre_of [lmap iterm $cluster { $iterm getInst }]]
    set gap [distance $aim $from]
    # A buffer a step short of the cluster, towards the driver
    set step [expr {min($gap, 0.6 * $length)}]
    set fraction [expr {($gap - $step) / double($gap)}]
    set point [list [expr {round([lindex $from 0] + ([lindex $aim 0] - [lindex $from 0]) * $fraction)}] \
                    [expr {round([lindex $from 1] + ([lindex $aim 1] - [lindex $from 1]) * $fraction)}]]
    if {[insert_buffer $net $cluster $point "repeater" [list $from $aim]] eq ""} {
      # No free spare shortens it: the design-rule pass below judges the net as it is.
      puts [format "ECO: repeater, no free spare shortens %s (%.0f um to its far loads)" \
        [plain_name [$net getName]] [expr {$gap / double($::dbu)}]]
      dict set unsplit [$net getId] 1
      continue
    }
    incr inserted
  }
  if {!$inserted} break
}
if {$inserted} { error "the edit's buffering did not end" }

# A repeater halfway between the driver and the pin halves the wire that charges the pin;
# a spare diode at the pin raised the allowed ratio only to about 2,950, short of a flag
# net's 3,760 at 80 MHz. A diode stands in where no buffer shortens the wire.
foreach line $guard_lines {
  lassign $line pin_name net_name
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} { error "unread pin $pin_name in $reports/guard_pins.txt" }
  # The pin's net of this attempt, whose name may differ from the listed one
  set inst [$block findInst $inst_name]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $term_name] getNet]}]
  # A net of the base that the route pass routed again beside a pin of the change takes a
  # spare diode at the pin, on a branch that leaves its wiring as the base has it.
  if {$net ne "NULL" && ![string match "$eco(prefix)_*" [$net getName]] && [net_driver $net] ne "NULL"} {
    protect_pin [$inst findITerm $term_name] $net
    continue
  }
  if {$net eq "NULL" || ![string match "$eco(prefix)_*" [$net getName]] || [net_driver $net] eq "NULL"} {
    puts "ECO: $pin_name is on no new net in this attempt, so it takes no guard"
    continue
  }
  set from [centre [[net_driver $net] getInst]]
  set aim [centre $inst]
  set middle [list [expr {([lindex $from 0] + [lindex $aim 0]) / 2}] [expr {([lindex $from 1] + [lindex $aim 1]) / 2}]]
  if {[insert_buffer $net [list [$inst findITerm $term_name]] $middle "antenna of a new net, halfway" [list $from $aim]] eq ""} {
    protect_pin [$inst findITerm $term_name] $net
  }
}

# Design rules with the placement's wires. A new net over the slew or capacitance limit
# less the edit's margin gets a spare buffer for its farther half of loads. Nets of the
# base over the limit itself are reported; the estimate reads them lower than their routes.
proc violating_nets {margin} {
  set file $::reports/design_rules_edit.rpt
  set_max_transition [expr {$::eco(max_slew) * (1.0 - $margin / 100.0)}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $file
  set_max_transition $::eco(max_slew) [current_design]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set object [get_pins -quiet [lindex $line 0]]
    if {$object eq ""} continue
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} continue
    dict set found [plain_name [get_full_name $net]] 1
  }
  dict keys $found
}
# New nets that a gate of the weakest drives carries farther than the weak reach: their
# routed slew came out above the placement's estimate (1.14 and 1.23 ns from an xnor2_1
# and a nor2_1 of the change), so they take a buffer at the driver as the design rules do.
# A net of the base whose gate a clone replaced is driven from the clone's place, and is
# repaired as a new net where the level's settings ask for it and it carries no held wiring: a
# clone 200 um from the gate that it replaced left 1.69 ns of slew on such a net.
proc repairable_net {net} {
  if {![dict exists $::nets_before [$net getId]]} { return 1 }
  if {!$::eco(buffer_clone_nets) || [carries_upper $net]} { return 0 }
  set driver [net_driver $net]
  expr {$driver ne "NULL" && [string match "$::spares(prefix)_*" [[$driver getInst] getName]]}
}
proc weak_long_nets {} {
  set found {}
  foreach net [changed_nets $::before] {
    if {![repairable_net $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} continue
    if {![regexp {_[01]$} [[[$driver getInst] getMaster] getName]]} continue
    set from [centre [$driver getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance [centre [$iterm getInst]] $from] > [micron $::eco(weak_reach)]} {
        lappend found [plain_name [$net getName]]
        break
      }
    }
  }
  return $found
}
for {set round 1} {$round <= $eco(repair_rounds)} {incr round} {
  estimate_parasitics -placement
  set changed {}
  foreach net [changed_nets $before] { dict set changed [plain_name [$net getName]] $net }
  set fixed 0
  foreach name [lsort -unique [concat [violating_nets $eco(repair_slew_margin)] [weak_long_nets]]] {
    if {![dict exists $changed $name]} continue
    set net [dict get $changed $name]
    if {[$net isDoNotTouch] || ![repairable_net $net]} continue
    set driver [[net_driver $net] getInst]
    set from [centre $driver]
    set loads [lsort -real -index 0 [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      list [distance [centre [$iterm getInst]] $from] $iterm }]]
    if {![is_buffer $driver]} {
      # A gate drives a buffer beside it, which drives the net.
      set buffer [insert_buffer $net [lmap item $loads { lindex $item 1 }] $from "design rules of a new net, at its driver" {} [micron $eco(driver_reach)]]
    } else {
      set half [lmap item [lrange $loads [expr {[llength $loads] / 2}] end] { lindex $item 1 }]
      set buffer [insert_buffer $net $half [centre_of [lmap iterm $half { $iterm getInst }]] "design rules of a new net" {} $buffer_reach]
    }
    if {$buffer ne ""} { incr fixed }
  }
  if {!$fixed} break
}
set rules [violating_nets 0]
puts "ECO: [llength $rules] nets over the design rules on the placement's wires: [lrange $rules 0 9]"

proc hold_slack {pin} {
  set path [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1]
  expr {[llength $path] ? [get_property $path slack] : 1e9}
}
set hold_cells 0
for {set round 1} {$round <= $eco(repair_rounds)} {incr round} {
  estimate_parasitics -placement
  set pins {}
  foreach inst $flags {
    lappend pins [$inst findITerm D] [$inst findITerm SCD]
    set q [[$inst findITerm Q] getNet]
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend pins $iterm }
    }
  }
  set fixed 0
  foreach mode {func shift} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
    foreach iterm $pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slack [hold_slack [get_pins $name]]
      if {$slack >= $eco(hold_margin)} continue
      set cell [take_spare dlygate4sd3 [centre [$iterm getInst]]]
      set out [new_net "${eco(prefix)}_hold_$hold_cells"]
      incr hold_cells
      wire $cell A [$iterm getNet]
      wire $cell X $out
      move_load $iterm $out
      puts [format "ECO: hold %.3f ns at %s in %s mode, %s in front" $slack [plain_name $name] $mode [$cell getName]]
      incr fixed
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {!$fixed} break
}

global_connect
check_placement -verbose

lassign [changed_cells $before] added moved resized
set by_kind {}
foreach inst $eco_cells {
  dict incr by_kind "[spare_group $inst] [cell_function [[$inst getMaster] getName]]"
}
set channel [open $reports/spares_used.txt w]
foreach key [lsort [dict keys $by_kind]] { puts $channel "$key [dict get $by_kind $key]" }
close $channel
puts "ECO: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized,\
  [llength $eco_cells] of $pool_count spares used ($buffers_used buffers, $hold_cells delay cells)"
if {[llength $added] || [llength $moved] || [llength $resized]} { error "the edit changed the base's cells" }
set rerouted [lmap net [changed_nets $before] { $net getName }]
puts "ECO: [llength $rerouted] nets to route"

set channel [open $reports/changes.txt w]
set renamed [expr {$eco(rename_flags) ? [lmap inst $flags { $inst getName }] : {}}]
foreach {kind names} [list added $added renamed $renamed moved $moved resized $resized rerouted $rerouted \
                        used [lmap inst $eco_cells { $inst getName }]] {
  foreach name $names { puts $channel "$kind [plain_name $name]" }
}
close $channel

# A net of the base that loses loads keeps its wiring over less gate area. Where its held
# wiring then breaks the antenna rule at a load that stays (three-lane trial at a density of
# 0.50: side-area ratios of 643 against 400 on met4), a spare diode joins it by a branch
# from that load, as at the replaced gates.
if {$eco(guard_lost_loads)} {
  set lost_nets {}
  foreach net [$block getNets] {
    if {![base_net_changed $net] || ![carries_upper $net]} continue
    set now [connections $net]
    # Only lost loads count: a step net whose driver moved behind an a22o is driven again
    # once that gate's branch is routed (a diode that guarded such a net 107 um from its
    # pin left the derivative's branch with no old pin in reach).
    foreach pair [dict get $nets_before [$net getId]] {
      if {$pair in $now} continue
      set inst [odb::dbInst_getInst $block [lindex $pair 0]]
      if {$inst ne "NULL" && [[$inst findITerm [lindex $pair 1]] isOutputSignal]} continue
      dict set lost_nets [$net getName] $net
      break
    }
  }
  set guarded 0
  if {[dict size $lost_nets]} {
    check_antennas -report_file $reports/antenna_edit.rpt
    set channel [open $reports/antenna_edit.rpt]
    set net_name ""
    set pin_name ""
    set done {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^Net:\s+(\S+)} $line -> net_name]} { set pin_name ""; continue }
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
      if {![string match "*VIOLATED*" $line] || $pin_name eq "" || ![dict exists $lost_nets $net_name]} continue
      if {[dict exists $done $net_name]} continue
      dict set done $net_name 1
      if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} { error "unread pin $pin_name in $reports/antenna_edit.rpt" }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} { error "no pin $pin_name on $net_name" }
      protect_pin $iterm [dict get $lost_nets $net_name]
      incr guarded
    }
    close $channel
  }
  puts "ECO: [dict size $lost_nets] nets of the base with held wiring lose loads, $guarded of them guarded by a spare"
}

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
# Gained pins whose branch starts at a given old pin: the diodes at the replaced gates
foreach item $anchors { puts $channel [list anchor {*}$item] }
close $channel

# Changed nets without wiring: the routing passes start them from the base's wiring, as
# they start the other changed nets
set channel [open $reports/restore.nets w]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[dict exists $nets_before [$net getId]] && [$net getWire] eq "NULL"} { puts $channel "branch $name $name" }
}
close $channel

write_db $build/12_1_edit.odb
write_def $build/12_1_edit.def
