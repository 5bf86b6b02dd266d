# Procedures common to the flow scripts

set build $::env(BUILD)
set top $::env(TOP)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) { read_lef $lef }
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc read_stage {database} {
  read_views
  read_db $database
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM)/setRC.tcl
}

# Setup repair runs only where a path needs it. With every path above the margin, the
# repair still resized and rebuffered thousands of cells on paths that met (release 1.1:
# 5,408 cells resized after placement and 5,822 behind the clock tree, 1,302 buffers added
# there, at a worst slack of +0.32 and +0.63 ns), which cost area and switching power.
proc repair_setup {margin {guard {}}} {
  if {$guard eq {}} { set guard $::repair(setup_guard) }
  set reserved [reserve_change_slack]
  set slack [worst_slack -max]
  if {$slack >= $margin + $guard} {
    puts [format "Repair: setup left as it is, worst slack %.3f ns" $slack]
  } else {
    repair_timing -setup -setup_margin $margin
  }
  unset_clock_uncertainty -setup $reserved
}

# The anti-windup change puts a gate after each bit's step value, in series with the
# integrator step, into the integrators' state and result registers. The repairs keep that
# gate's delay in hand at those registers, by a larger uncertainty at their clock pins
# while they run; the delivered SDC is not changed.
proc reserve_change_slack {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {gen_lane*.u_lane.u_integrator.gen_channel*.value_*} $name] ||
        [string match {gen_lane*.u_lane.u_integrator.amplitude_*} $name]} {
      lappend pins [get_pins "$name/CLK"]
    }
  }
  if {![llength $pins]} { error "no integrator state or result register found" }
  set_clock_uncertainty -setup [expr {$::repair(setup_uncertainty) + $::repair(change_reserve)}] $pins
  puts [format "Repair: %.2f ns of setup slack kept in hand at %d integrator registers" $::repair(change_reserve) [llength $pins]]
  return $pins
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc flow_setup {} {
  set_routing_layers -signal $::place(min_layer)-$::place(max_layer)
  # Scan flops only come in through the scan swap, and enable flops have no fast scan twin.
  set_dont_use {*probe* *lpflow* *__sdf* *__sedf* *__edfxtp* *__edfxbp* *__dlclkp*}
  set_placement_padding -global -left $::place(padding) -right $::place(padding)
  # A tie cell right beside some cells breaks the kit's npc.2 rule.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins on no net, such as [lrange $open 0 4]" }
  check_power_grid -net VPWR
  check_power_grid -net VGND
}

# Macros inside the core, on the manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] inside the core, on the grid and apart"
}

# Nets and buffers of the scan_en tree, from the port to the enable pins
proc enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} continue
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Names as the database holds them (brackets escaped) and as the RTL writes them
proc plain_name {name} { string map {\\ {}} $name }
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

# Keep-outs on met1 and met2 over each spare's outputs (the specification's Spare cells
# section), on one shape of each output pin, the one farthest from the inputs, so that an
# ECO can reach them: the inputs are reached by their tie wiring, but an open output by
# nothing. The shape is taken in the master and turned as the cell is placed. They are made
# before detailed routing, once the spares stand where they stay, and removed before the
# final views (flow/finish.tcl); the design has no other obstructions.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
    MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
    MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
    R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
    default { error "[$inst getName] has the orientation [$inst getOrient]" }
  }
}
proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "li1"} continue
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, max($bx0 - $ax1, $ax0 - $bx1)) + max(0, max($by0 - $ay1, $ay0 - $by1))}
}
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
  set layers [lmap name {met1 met2} { $tech findLayer $name }]
  # The rails are 0.48 um wide on the cell edges; met2 keeps 0.14 um from the supply vias.
  set rail_clear [expr {round((0.24 + 0.14) * $dbu)}]
  set keepouts 0
  foreach inst [$block getInsts] {
    if {![string match "$::spares(prefix)_*" [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs {*}[pin_boxes [$iterm getMTerm]] }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
      set best {}
      foreach box [pin_boxes [$iterm getMTerm]] {
        set gap 1e9
        foreach other $inputs { set gap [expr {min($gap, [box_gap $box $other])}] }
        lassign $box x0 y0 x1 y1
        set score [list $gap [expr {($x1 - $x0) * ($y1 - $y0)}]]
        if {$best eq {} || [lindex $score 0] > [lindex $best 0 0] ||
            ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] > [lindex $best 0 1])} {
          set best [list $score $box]
        }
      }
      if {$best eq {}} { error "[$inst getName] has no li1 shape on [[$iterm getMTerm] getName]" }
      lassign [lindex $best 1] x0 y0 x1 y1
      set y0 [expr {max($y0, $rail_clear)}]
      set y1 [expr {min($y1, [[$inst getMaster] getHeight] - $rail_clear)}]
      if {$y1 <= $y0} { error "[$inst getName] has no room for a keep-out on [[$iterm getMTerm] getName]" }
      foreach layer $layers {
        odb::dbObstruction_create $block $layer {*}[placed_box $inst [list $x0 $y0 $x1 $y1]]
      }
      incr keepouts
    }
  }
  puts "Spares: $keepouts output keep-outs on met1 and met2"
}

proc remove_spare_keepouts {} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
  puts "Spares: $count keep-outs removed"
}
