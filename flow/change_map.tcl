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
# A master's name without the kit's prefix, as the spare plan names its cells
proc cell_kind {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name {} kind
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

# The gates of one component's step values in twelve clusters of two, by place (each half
# in six rows of two by y), for a group of spare gates beside each: with clusters of four,
# the new net from a step value's gate to its a22o reached 20 fF, and with the a22o the
# change cost the integrator step 0.7 to 0.9 ns where the base kept 0.5 (trials on the
# bases of runs 97 and 98)
proc step_clusters {nets} {
  set clusters {}
  foreach half [step_halves $nets] {
    set by_y [lsort -integer -index 0 [lmap net $half { list [lindex [centre [[$net getFirstOutput] getInst]] 1] [$net getFirstOutput] }]]
    foreach row {0 1 2 3 4 5} {
      lappend clusters [lmap item [lrange $by_y [expr {2 * $row}] [expr {2 * $row + 1}]] { [lindex $item 1] getInst }]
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

# The error bits that a growth test reads, 0 to 21, each from a tap beside the bit's
# driver (spares(tap_cells))
proc tap_site {lane side bit} {
  centre [[[error_net $lane $side $bit] getFirstOutput] getInst]
}

# The growth test's site: the centre of the drivers of the error bits that it reads, which
# come last and switch with the data; the current bits come to it gated by the flag
proc compare_site {lane side} {
  set insts {}
  for {set bit 0} {$bit < 22} {incr bit} { lappend insts [[[error_net $lane $side $bit] getFirstOutput] getInst] }
  centre_of $insts
}

# The growth test of one component, as gates: name, function, inputs, outputs and, where
# it is not the function's usual master (spares(growth_masters)), the drive. An input is
# the output name of another gate, or a signal of the change: I:k (the component's current
# bit k, gated by the flag, from the component's gate groups), h:k (its error bit k + 1,
# so h = eI >>> 1), e0 (error bit 0), sign (the product's top bit, the error's sign) or
# flag (the lane's clip flag). The spare plan builds it from spares with those signals tied,
# and the ECO joins them.
#   X = I + h, so 2I + eI = 2X + e0; above bit 19, h is its own sign s, and c is the
# carry of X into bit 20. A step grows the magnitude when the error has the component's
# sign, zero counted as positive (a zero error then holds, which changes nothing), or
# when it crosses zero and ends larger: for I >= 0 and s set when X < 0, which is c clear
# with I's bits 20 to 22 clear; for I < 0 and s clear when 2X + e0 > 0, which is c set
# with I's bits 20 to 22 set and X's low 20 bits nonzero or e0 set. The hold is thus
# c & H1 | ~c & H0, with H0 = flag & (same | I's bits 20 to 23 all clear) and
# H1 = flag & (same | (I's bits 20 to 23 all set & (e0 | X's low bits nonzero))): only c
# and the nonzero test wait for the error. The hold groups' a22o gates take c, H1 and H0,
# and their inverses from inverters of their own.
#   The flag gates both operands, so that the test stands still while the nuller does not
# clip: each error bit comes from a tap beside the gate that drives it, an and2 with the
# flag, and enters the test through a nand2 with the flag (the tap's gating makes that
# one redundant, but the test is wired in the base without it), and the current bits
# come gated from the gate groups, each through a buffer of its own. Each bit's nor2b and
# nand2b give its generate and carry-pass for a prefix tree of a21oi and nand2 levels
# alternating with o21ai and nor2 levels over bits 0 to 15 and 16 to 19, which an a21o
# joins into c. X's low bits are zero exactly when bit 0 of I and h differ in no place
# and each higher pair's sum bit is set exactly when the pair below has a bit set: an
# xnor2 of the pair's sum bit with the lower pair's carry-pass tests that, and nand4,
# nor3, nor2 and nand2 levels gather the tests.
proc growth_test_gates {} {
  set gates {}
  set leaves {}
  set matches {}
  # Each bit's zero test stands beside the sum bit that it tests, the later of its inputs:
  # by the mean of its bits, the xnor2 gates of the 100 MHz test drove 25 to 29 fF.
  set beside {}
  lappend gates [list flag_in buf {flag} flag_in 4]
  foreach index {0 1 2} { lappend gates [list f$index buf {flag_in} f$index 4] }
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend gates [list i$bit buf [list I:$bit] i$bit]
    if {$bit >= 20} continue
    lappend gates [list u$bit nand2 [list h:$bit f[expr {$bit % 3}]] u$bit]
    lappend gates [list t$bit xnor2 [list i$bit u$bit] t$bit]
    lappend gates [list g$bit nor2b [list u$bit i$bit] g$bit]
    lappend gates [list o$bit nand2b [list i$bit u$bit] o$bit]
    if {$bit} {
      lappend gates [list m$bit xnor2 [list t$bit o[expr {$bit - 1}]] m$bit]
      dict set beside m$bit t$bit
      lappend matches m$bit
    } else {
      lappend matches t$bit
    }
    lappend leaves [list g$bit [expr {$bit ? "o$bit" : ""}]]
  }

  # Zero test of X's low 20 bits: bit 0 matches where its sum bit is clear. The nonzero
  # test is the test's latest output, so its gathering gates are of drive 4: of drive 2,
  # with the test's wires, it missed the 100 MHz integrator step by 0.24 ns.
  set parts {}
  foreach {a b c d} $matches {
    set name d[llength $parts]
    lappend gates [list $name [expr {[llength $parts] ? "nand4" : "nand4b"}] [list $a $b $c $d] $name 4]
    lappend parts $name
  }
  lappend gates [list zero_low nor3 [lrange $parts 0 2] zero_low 4]
  lappend gates [list zero_high nor2 [lrange $parts 3 4] zero_high 4]
  lappend gates [list nonzero nand2 {zero_low zero_high} nonzero 4]

  # Carry tree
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
        lappend gates [list c$tag [expr {$inverted ? "o21ai" : "a21oi"}] [list $high_propagate $low_generate $high_generate] c$tag]
        set propagate ""
        if {$low_propagate ne ""} {
          lappend gates [list p$tag [expr {$inverted ? "nor2" : "nand2"}] [list $high_propagate $low_propagate] p$tag]
          set propagate p$tag
        }
        lappend next [list c$tag $propagate]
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
  lappend gates [list carry a21o [list $high_propagate $low_generate $high_generate] carry 4]

  # The early terms and the two holds
  lappend gates [list same xnor2 {sign i23} same]
  lappend gates [list hold_same and2 {f0 same} hold_same]
  lappend gates [list upper_any or4 {i20 i21 i22 i23} upper_any]
  lappend gates [list hold_clear nor2b {upper_any f1} hold_clear]
  lappend gates [list upper_all and3 {i20 i21 i22} upper_all]
  lappend gates [list hold_set and3 {f2 i23 upper_all} hold_set]
  lappend gates [list hold_low or2 {hold_same hold_clear} hold_low 4]
  lappend gates [list hold_odd a21o {hold_set e0 hold_same} hold_odd]
  lappend gates [list hold_high a21o {hold_set nonzero hold_odd} hold_high 4]
  return [wired_gates [by_bits $gates $beside]]
}

# A wired group's gates in the order in which the spare plan lays them out, a serpentine
# of rows: each gate by the mean of the bits that reach it, so that each bit's gates stand
# together and each node of the trees between the bits that it joins. A gate that no bit
# reaches stands in the middle, and one named in beside stands after the gate named there.
proc by_bits {gates {beside {}}} {
  set bits {}
  foreach item $gates {
    lassign $item name function inputs outputs
    set reached {}
    foreach input $inputs {
      if {[regexp {^[Ih]:(\d+)$} $input -> bit]} {
        lappend reached $bit
      } elseif {[dict exists $bits $input]} {
        lappend reached {*}[dict get $bits $input]
      }
    }
    foreach output $outputs { dict set bits $output [lsort -unique -integer $reached] }
  }
  set keyed {}
  set keys {}
  foreach item $gates {
    set name [lindex $item 0]
    set reached [dict get $bits [lindex $item 3 0]]
    set key [expr {[llength $reached] ? [tcl::mathop::+ {*}$reached] / double([llength $reached]) : 11.5}]
    if {[dict exists $beside $name]} { set key [dict get $keys [dict get $beside $name]] }
    dict set keys $name $key
    lappend keyed [list $key $item]
  }
  lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }
}

# A wired group's gates, refused where an output bears the name of a signal of the change
proc wired_gates {gates} {
  foreach item $gates {
    foreach output [lindex $item 3] {
      if {[regexp {^(I:\d+|h:\d+|e0|sign|flag)$} $output]} { error "a wired spare's output is named like the signal $output" }
    }
  }
  return $gates
}

# The growth test's outputs, which the change joins to the hold groups: their a22o gates
# hold on the carry and hold_high or on its inverse and hold_low, and pass on the same
# with the holds inverted, each inverse from an inverter of the group
set growth_outputs {carry hold_low hold_high}

# A component's gate groups: its current bits gated by the flag, for the growth test and
# for the step gates' held values, so that the long wires to them stand still while the
# nuller does not clip. Each group stands at the centre of a cluster of four current
# registers and takes the flag through a buffer of its own: a single group at the centre
# of all 24 left 50 current bits behind isolation buffers and 34 repeaters at 80 MHz,
# which switched with the data (trial on run 98's base).
proc current_gate_gates {bits} {
  set gates [list [list flag_buffer buf {flag} flag_local]]
  foreach bit $bits {
    lappend gates [list i$bit and2 [list I:$bit flag_local] i$bit 4]
  }
  return [wired_gates $gates]
}
proc current_gate_outputs {bits} { lmap bit $bits { set bit i$bit } }

# The current registers of one component in six clusters of four bits, by place (each
# half by x in three rows of four by y)
proc current_clusters {registers lane side} {
  set placed {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lassign [centre [dict get $registers "gen_lane\[$lane\].u_lane.u_integrator.current_$side\[$bit\]"]] x y
    lappend placed [list $bit $x $y]
  }
  set clusters {}
  set by_x [lsort -integer -index 1 $placed]
  foreach half [list [lrange $by_x 0 11] [lrange $by_x 12 end]] {
    set by_y [lsort -integer -index 2 $half]
    foreach row {0 1 2} {
      lappend clusters [lsort -integer [lmap item [lrange $by_y [expr {4 * $row}] [expr {4 * $row + 3}]] { lindex $item 0 }]]
    }
  }
  return $clusters
}

# The master of a growth test's gate
proc growth_master {item} {
  set master [dict get $::spares(growth_masters) [lindex $item 1]]
  if {[llength $item] > 4} { regsub {_\d+$} $master _[lindex $item 4] master }
  return $master
}

# Pins of each function of the growth test and gate group, inputs in order, then outputs
set growth_pins {
  nand2 {{A B} Y} nor2 {{A B} Y} xnor2 {{A B} Y} nand4 {{A B C D} Y} nand4b {{A_N B C D} Y}
  nor3 {{A B C} Y} nor2b {{A B_N} Y} nand2b {{A_N B} Y}
  or2 {{A B} X} or4 {{A B C D} X} and2 {{A B} X} and3 {{A B C} X}
  buf {{A} X} o21ai {{A1 A2 B1} Y} a21oi {{A1 A2 B1} Y} a21o {{A1 A2 B1} X}
}
