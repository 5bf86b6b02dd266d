# The anti-windup change mapped onto the base's netlist: procedures shared by the spare
# plan (flow/spares.tcl), which counts the gates that the change needs, and the ECO
# (flow/eco.tcl), which builds it from the spares

# Cells by kind
proc is_register {inst} { regexp {__(sr)?(s|e|se)?d(f|l[^y])} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName] }

# A master's logic function: its name without the kit's prefix and the drive strength, so
# that a spare of another strength can stand in for a gate of the base
proc cell_function {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Registers by their RTL names
proc register_map {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    regsub {\$.*} [plain_name [$inst getName]] {} name
    dict set registers $name $inst
  }
  return $registers
}

proc change_lanes {registers} {
  set lanes {}
  dict for {name inst} $registers {
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_integrator\.current_enable$} $name -> lane]} { lappend lanes $lane }
  }
  lsort -integer $lanes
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

# The step value of each bit of one component: the net at its amplitude register's D pin,
# traced back through buffers, delay cells and inverter pairs to the gate that computes
# it, which also feeds the run gating of the channel state registers. The change puts an
# a22o between that gate and all its loads. Where the amplitude register takes the value
# through one inverter, the step value is that inverter's output, and the nets between
# the gate and the inverter carry the value's complement: their other loads move behind
# an inverter of the a22o's output. Each net's bit, its complement nets and the cells of
# that chain are kept in step_bits, step_complements and step_chains.
proc step_nets {registers lane side} {
  set nets {}
  for {set bit 0} {$bit < 24} {incr bit} {
    set register [dict get $registers "gen_lane\[$lane\].u_lane.u_integrator.amplitude_$side\[$bit\]"]
    set net [[$register findITerm D] getNet]
    set step $net
    set inverters 0
    set path [list $net]
    set cells {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {[is_inverter $cell]} {
        incr inverters
        if {$inverters == 1} { set step $net }
      } elseif {![regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$cell getMaster] getName]]} {
        break
      }
      lappend cells $cell
      set net [[$cell findITerm A] getNet]
      lappend path $net
    }
    if {[$net getFirstOutput] eq "NULL"} { error "the step value of lane $lane $side bit $bit has no driver" }
    if {$inverters > 2} { error "the step value of lane $lane $side bit $bit comes through $inverters inverters" }
    set complements {}
    if {$inverters == 1} {
      set complements [lrange $path [expr {[lsearch -exact $path $step] + 1}] end]
    } else {
      set step $net
    }
    foreach reached [list $step {*}$complements] {
      if {[sides $reached] ne $side} { error "the step value of lane $lane $side bit $bit reaches [sides $reached]" }
    }
    dict set ::step_bits [$step getName] $bit
    dict set ::step_complements [$step getName] $complements
    dict set ::step_chains [$step getName] $cells
    lappend nets $step
  }
  return $nets
}

# The step values of one component in two halves of twelve, by the place of their gates
proc step_halves {nets} {
  set sorted [lsort -integer -index 0 [lmap net $nets { list [lindex [centre [[$net getFirstOutput] getInst]] 0] $net }]]
  set ordered [lmap item $sorted { lindex $item 1 }]
  list [lrange $ordered 0 11] [lrange $ordered 12 end]
}

# The gates of one component's step values in six clusters of four, by place (each half
# in three rows of four by y), for a group of spare gates beside each
proc step_clusters {nets} {
  set clusters {}
  foreach half [step_halves $nets] {
    set by_y [lsort -integer -index 0 [lmap net $half { list [lindex [centre [[$net getFirstOutput] getInst]] 1] [$net getFirstOutput] }]]
    foreach row {0 1 2} {
      lappend clusters [lmap item [lrange $by_y [expr {4 * $row}] [expr {4 * $row + 3}]] { [lindex $item 1] getInst }]
    }
  }
  return $clusters
}

# Centre of a cell, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $insts])}] [expr {round($sum_y / [llength $insts])}]
}

# The hold site of a lane: the centre of the state and amplitude registers of both
# components, where the lane's clip flag stands
proc hold_site {registers lane} {
  set steered {}
  dict for {name inst} $registers {
    if {[regexp "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_integrator\\.(amplitude|gen_channel\\\[\\d+\\\]\\.value)_\[iq\]\\\[" $name]} {
      lappend steered $inst
    }
  }
  if {![llength $steered]} { error "lane $lane has no registers that its hold term steers" }
  centre_of $steered
}

# Whether a net is the run bit or a copy of it through buffers, delay cells and inverters
# (twelve of them stand between run and lane 2's state gating on the three-lane base)
proc is_run_copy {net} {
  set run [[[dict get $::registers u_regs.run] findITerm Q] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq $run} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Registers whose D pins a net reaches through up to a given number of gates whose other
# inputs are all the run bit or copies of it: the run gating of the channel state. A gate
# with any other input on the way leaves its register out. On the 80 MHz base, synthesis
# put part of the clamp into an and3 after the amplitude's step net, beside the run
# gating of lane 2's channel states (I, bit 8): a term that is redundant in the base, but
# that clears the held state in a hold.
proc registers_reached {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && [output_net $inst] ne "NULL"} {
      set gating_only 1
      foreach other [$inst getITerms] {
        if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        if {[$other getNet] eq $net || [is_run_copy [$other getNet]]} continue
        set gating_only 0
      }
      if {$gating_only} {
        lappend found {*}[registers_reached [output_net $inst] [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $found
}

# The D nets, back through buffers and delay cells, of a bit's channel state registers that
# the step value's net (or its complement) does not reach through run gating alone: each
# such net takes a gate of its own in the ECO (flow/eco.tcl), which the spare plan counts
# (flow/spares.tcl). On the 80 MHz base ten bits of lane 2's I had such gates of their
# own, held only at the amplitude, and the revision failed the bench.
proc state_value_nets {registers lane side net} {
  set bit [dict get $::step_bits [$net getName]]
  set reached [registers_reached $net 4]
  foreach complement [dict get $::step_complements [$net getName]] {
    set reached [concat $reached [registers_reached $complement 4]]
  }
  set value_nets {}
  for {set channel 0} {$channel < 4} {incr channel} {
    set state [dict get $registers "gen_lane\[$lane\].u_lane.u_integrator.gen_channel\[$channel\].value_$side\[$bit\]"]
    if {$state in $reached} continue
    set value_net [[$state findITerm D] getNet]
    while {[set value_driver [$value_net getFirstOutput]] ne "NULL" &&
           [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[[$value_driver getInst] getMaster] getName]]} {
      set value_net [[[$value_driver getInst] findITerm A] getNet]
    }
    # The gate may be an inverter: synthesis gave lane 2's I, bit 21, on the 80 MHz base an
    # inverter after a nand2b of the step value and the run gating.
    if {[$value_net getFirstOutput] eq "NULL"} {
      error "the state of lane $lane $side bit $bit comes through no gate of its own that the ECO can follow"
    }
    if {$value_net ni $value_nets} { lappend value_nets $value_net }
  }
  return $value_nets
}

# A component's error bit, a kept net of the base, which the change's growth test reads
proc error_net {lane side bit} {
  set net [[ord::get_db_block] findNet [odb_name "gen_lane\[$lane\].u_lane.u_integrator.error_$side\[$bit\]"]]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { error "lane $lane has no driven error net $side bit $bit" }
  return $net
}

# The growth test's site: the centre of the drivers of the error bits that it reads and of
# the component's current registers
proc compare_site {lane side} {
  set insts {}
  for {set bit 0} {$bit < 22} {incr bit} { lappend insts [[[error_net $lane $side $bit] getFirstOutput] getInst] }
  dict for {name inst} [register_map] {
    if {[regexp "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_integrator\\.current_$side\\\[" $name]} { lappend insts $inst }
  }
  centre_of $insts
}

# The growth test of one component, as gates: name, function, inputs and output. An input
# is the output name of another gate, or a signal of the change: I:k (the component's
# current bit k), h:k (its error bit k + 1, so h = eI >>> 1), e0 (error bit 0), sign (the
# product's top bit, the error's sign) or flag (the lane's clip flag). The spare plan
# builds it from spares with those signals tied, and the ECO joins them.
#   X = I + h, so 2I + eI = 2X + e0. For I >= 0 a step grows the magnitude when eI > 0 or
# X < 0, and for I < 0 when eI < 0, X > 0, or X = 0 with e0 set. A half adder for each of
# bits 0 to 19 gives each bit's generate and sum, and a prefix tree the carry out of bit
# 19; above it h is its own sign, so I's bits 20 to 22 need only be all clear (I >= 0) or
# all set (I < 0). X = 0 takes no carries: the low bits of I and h are equal, and each
# higher pair's sum bit is set exactly when the pair below has a bit set.
proc growth_test_gates {} {
  set gates {}
  set leaves {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend gates [list ha$bit ha [list I:$bit h:$bit] [list g$bit t$bit]]
    lappend leaves [list g$bit [expr {$bit ? "t$bit" : ""}]]
  }
  set trees {}
  foreach {label first last} {low 0 15 high 16 19} {
    set nodes [lrange $leaves $first $last]
    set inverted 0
    set level 0
    while {[llength $nodes] > 1} {
      incr level
      set next {}
      set index 0
      foreach {low high} $nodes {
        lassign $low low_generate low_propagate
        lassign $high high_generate high_propagate
        set tag "${label}${level}_$index"
        lappend gates [list g$tag [expr {$inverted ? "o21ai" : "a21oi"}] [list $high_propagate $low_generate $high_generate] g$tag]
        set propagate ""
        if {$low_propagate ne ""} {
          lappend gates [list p$tag [expr {$inverted ? "nor2" : "nand2"}] [list $high_propagate $low_propagate] p$tag]
          set propagate p$tag
        }
        lappend next [list g$tag $propagate]
        incr index
      }
      set nodes $next
      set inverted [expr {!$inverted}]
    }
    if {$inverted} { error "the growth test's $label tree ends on inverted polarity" }
    dict set trees $label [lindex $nodes 0]
  }
  lassign [dict get $trees low] low_generate
  lassign [dict get $trees high] high_generate high_propagate
  lappend gates [list carry_raw a21o [list $high_propagate $low_generate $high_generate] carry_raw]
  lappend gates [list carry buf [list carry_raw] carry]

  set mismatches [list t0]
  for {set bit 1} {$bit < 20} {incr bit} {
    set previous [expr {$bit - 1}]
    lappend gates [list m$bit xor3 [list t$bit t$previous g$previous] m$bit]
    lappend mismatches m$bit
  }
  set parts {}
  foreach {a b c d} $mismatches {
    set name mismatch_part[llength $parts]
    lappend gates [list $name or4 [list $a $b $c $d] $name]
    lappend parts $name
  }
  lappend gates [list mismatch_low or3 [lrange $parts 0 2] mismatch_low]
  lappend gates [list mismatch_high or2 [lrange $parts 3 4] mismatch_high]
  lappend gates [list nonzero or2 {mismatch_low mismatch_high} nonzero]

  lappend gates [list upper_any or3 {I:20 I:21 I:22} upper_any]
  lappend gates [list upper_all and3 {I:20 I:21 I:22} upper_all]
  lappend gates [list error_positive inv {sign} error_positive]
  lappend gates [list odd_or_nonzero or2 {e0 nonzero} odd_or_nonzero]
  lappend gates [list negative_carry a21o {upper_all odd_or_nonzero sign} negative_carry]
  lappend gates [list grow_carry mux2 {error_positive negative_carry I:23} grow_carry]
  lappend gates [list positive_clear nand2 {sign upper_any} positive_clear]
  lappend gates [list grow_clear mux2 {positive_clear sign I:23} grow_clear]
  lappend gates [list hold_carry and2 {flag grow_carry} hold_carry]
  lappend gates [list hold_clear and2 {flag grow_clear} hold_clear]
  return $gates
}

# Pins of each function of the growth test, inputs in order, then outputs
set growth_pins {
  ha {{A B} {COUT SUM}} nand2 {{A B} Y} nor2 {{A B} Y} xor3 {{A B C} X} or4 {{A B C D} X}
  or2 {{A B} X} or3 {{A B C} X} and2 {{A B} X} and3 {{A B C} X}
  inv {{A} Y} buf {{A} X} o21ai {{A1 A2 B1} Y} a21oi {{A1 A2 B1} Y} a21o {{A1 A2 B1} X}
  mux2 {{A0 A1 S} X}
}
