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

# The fan-out of a lane's hold term (current_enable), which the change splits into one
# term for each component. Walking forward from the term, a gate whose cone reaches one
# side moves to that side's new term. A gate that reaches both keeps the I side and a
# clone takes the Q side. One that also reaches scan or other loads stays on the old term
# and gets a clone for each side. Below a gate that is split, its loads are sorted the
# same way. Each step: {move iterm net sides} or {split iterm net owner sides}.
proc hold_term_plan {enable_net skip} {
  set plan {}
  set split {}
  set todo [list $enable_net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $skip [$iterm getInst]]} continue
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
  return $plan
}

# The masters that a plan clones
proc plan_clones {plan} {
  set masters {}
  foreach step $plan {
    if {[lindex $step 0] ne "split"} continue
    lassign $step action iterm net owner components
    foreach side $components {
      if {$side ne $owner} { lappend masters [[[$iterm getInst] getMaster] getName] }
    }
  }
  return $masters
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

# The hold site of a lane: the centre of the registers that its hold term steers, the
# state and amplitude registers of both components, where the new terms' gates and the
# clones of the hold term's fan-out stand near their loads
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
