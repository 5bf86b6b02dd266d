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
# traced back through buffers and delay cells to the gate that computes it, which also
# feeds the run gating of the channel state registers. The change puts a mux between that
# gate and all its loads. Where the amplitude register takes the value through an
# inverter, whose input net also feeds the run gating, that input net is the value's
# complement, and its other loads move behind an inverter of the mux's output. Each net's
# bit and complement are kept in step_bits and step_complements.
proc step_nets {registers lane side} {
  set nets {}
  for {set bit 0} {$bit < 24} {incr bit} {
    set register [dict get $registers "gen_lane\[$lane\].u_lane.u_integrator.amplitude_$side\[$bit\]"]
    set net [[$register findITerm D] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {![regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$cell getMaster] getName]]} break
      set net [[$cell findITerm A] getNet]
    }
    if {[$net getFirstOutput] eq "NULL"} { error "the step value of lane $lane $side bit $bit has no driver" }
    set complement ""
    set driver [[$net getFirstOutput] getInst]
    if {[is_inverter $driver]} {
      set complement [[$driver findITerm A] getNet]
      if {[$complement getFirstOutput] eq "NULL" || [is_buffer [[$complement getFirstOutput] getInst]]} {
        error "the step value of lane $lane $side bit $bit comes through more than one inverter"
      }
    }
    foreach reached [list $net $complement] {
      if {$reached ne "" && [sides $reached] ne $side} { error "the step value of lane $lane $side bit $bit reaches [sides $reached]" }
    }
    dict set ::step_bits [$net getName] $bit
    dict set ::step_complements [$net getName] $complement
    lappend nets $net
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
  if {[dict get $::step_complements [$net getName]] ne ""} {
    set reached [concat $reached [registers_reached [dict get $::step_complements [$net getName]] 4]]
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
