# Settings and procedures shared by the anti-windup ECO scripts

set eco(start) $::env(ECO_START)
set eco(synth) $::env(ECO_SYNTH)
# New cells and nets of the change start with this name.
set eco(prefix) eco
# The spare groups hold no four-input gate, so the zero tests of the current values are new
# cells. A nor4_1 needed a buffer on a third of its outputs to reach the nand3 at the slow corner.
set eco(zero_first) sky130_fd_sc_hd__nor4_2
set eco(zero_second) sky130_fd_sc_hd__nand3_1
# A new cell stands on no site that held met1 crosses, nor within this many database
# units of such wiring (met1 spacing is 0.14 um), since its pins could not be reached.
set eco(wire_margin) 200
# A spare's pin is in reach if some height along it stands this far, half a contact's
# met1 pad and the met1 spacing, from every held met1 shape beside it.
set eco(pin_pad) 170
set eco(pin_spacing) 140
# Met1 within this distance of a row's edge belongs to the rails.
set eco(rail_band) 250
# Rows searched each way for a site clear of held met1
set eco(search_rows) 40
# Layers whose wiring the ECO holds on every net: the routed nets stay below them.
set eco(held_layers) {met4 met5}
# Pins that a net with met4 gains farther than this from its driver, in microns, are
# driven by a buffer of this kind beside the driver (flow/eco.tcl).
set eco(branch_reach) 60.0
set eco(branch_buffer) sky130_fd_sc_hd__buf_2
# The new nets stay on met1 to met3, where no jumper to a higher layer can break a long
# run: nets that cross lanes broke the antenna side-area rule on met3 by up to 15 times.
# The edit's repair buffers a new net's wire every this many microns.
set eco(max_wire_length) 200
# Most rounds of the edit's repair
set eco(repair_rounds) 4
# New nets go round held wiring on met1 to met3 alone: at the base's margin of 15% one of
# them reached 1.04 ns of slew against the limit of 1.0 once routed.
set eco(repair_slew_margin) 30
# Tries at finding old pins that the branches of held nets can reach
set eco(branch_tries) 100

proc plain_name {name} { string map {\\ {}} $name }
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

# A stage's database, or the DEF of the routing passes
proc read_eco_stage {database} {
  set ::clock_tree_built 1
  if {[file extension $database] eq ".def"} {
    read_views
    read_def $database
    # A DEF holds no global connections: these are the grid stage's (flow/pdn.tcl).
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$}
    add_global_connection -net VPWR -pin_pattern {^vccd1$}
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$}
    add_global_connection -net VGND -pin_pattern {^vssd1$}
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM)/setRC.tcl
  } else {
    read_stage $database
  }
  set_propagated_clock [all_clocks]
  flow_setup
  set_routing_layers -clock $::cts(trunk_layers)
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::spares(prefix)_*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set_placement_padding -instances $names -left $::spares(padding) -right $::spares(padding)
}

# Cells go by their database id, so that a spare renamed in the edit keeps its wires.
proc connections {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getId] [[$iterm getMTerm] getName] }]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Masters, places and connections, to find later what an edit or a repair changed
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] { dict set cells [$inst getId] [cell_state $inst] }
  set nets {}
  foreach net [[ord::get_db_block] getNets] { dict set nets [$net getId] [connections $net] }
  list $cells $nets
}

# Only cells that are new or have a new master move in legalization.
proc legalize_changed {before} {
  lassign $before cells
  set held {}
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set id [$inst getId]
    if {![dict exists $cells $id] || [lindex [dict get $cells $id] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    # The repair places its buffers by nudging their neighbours a site or two, held or
    # not. A start cell goes back to its place, and the new cells are legalized around it.
    lassign [dict get $cells $id] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "ECO: $restored start cells that the repair nudged put back in place"
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed or moved against a snapshot: the nets that the ECO routes
proc changed_nets {before} {
  lassign $before cells nets
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set changed [expr {![dict exists $nets [$net getId]] || [dict get $nets [$net getId]] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set id [[$iterm getInst] getId]
      set changed [expr {![dict exists $cells $id] || [dict get $cells $id] ne [cell_state [$iterm getInst]]}]
    }
    if {$changed} { lappend found $net }
  }
  return $found
}

# Cells that the edits and repairs added, moved or resized against a snapshot
proc changed_cells {before} {
  lassign $before cells
  set added {}
  set moved {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells [$inst getId]]} { lappend added $name; continue }
    lassign [dict get $cells [$inst getId]] master x y orient
    if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
  }
  list $added $moved $resized
}

# Setup at the slow corner and hold at the fast one into the integrator state and the clip flags
proc report_step {file} {
  set ends [get_cells -quiet {*u_integrator.amplitude_* *u_integrator.gen_channel*value_* *u_lane.clip_flag*}]
  set pins [get_pins -of_objects $ends -filter "direction == input"]
  set pins [lsearch -all -inline -regexp [lmap pin $pins { get_full_name $pin }] {/D$}]
  set channel [open $file w]
  foreach {kind corner} {max slow min fast} {
    set path [find_timing_paths -path_delay $kind -corner $corner -to $pins -group_path_count 1]
    set slack [expr {[llength $path] ? [get_property $path slack] : "none"}]
    puts $channel [format "integrator step %s %s: worst slack %s ns, to %s" $kind $corner $slack \
      [expr {[llength $path] ? [get_full_name [get_property $path endpoint]] : "-"}]]
    puts [format "ECO: integrator step, %s at the %s corner, worst slack %s ns" $kind $corner $slack]
  }
  close $channel
  foreach {kind corner} {max slow min fast} {
    report_checks -path_delay $kind -corner $corner -to $pins -group_path_count 4 -endpoint_path_count 1 >> $file
  }
}

# The lowest row's y and the row height, in database units
proc row_grid {} {
  set rows [[ord::get_db_block] getRows]
  set origin [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
  list $origin [[[lindex $rows 0] getSite] getHeight]
}

# Met1 of the routed design, by row: the wiring that the ECO holds runs over free sites,
# and a new cell under it would have pins that the router cannot reach without moving
# that wiring. Each row gets the x spans of the met1 shapes and vias that cross its
# signal band (between the rails), widened by a spacing margin.
proc row_wiring {} {
  set block [ord::get_db_block]
  lassign [row_grid] origin height
  set margin $::eco(wire_margin)
  set rail $::eco(rail_band)
  set spans {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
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
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      for {set row [expr {($y0 - $origin) / $height}]} {$origin + $row * $height < $y1} {incr row} {
        set low [expr {$origin + $row * $height + $rail}]
        set high [expr {$origin + ($row + 1) * $height - $rail}]
        if {$y1 <= $low || $y0 >= $high} continue
        dict lappend spans $row [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
      }
    }
  }
  return $spans
}

# Cells with their placement padding, and placement blockages, by row as x spans
proc row_cells {skip} {
  set block [ord::get_db_block]
  lassign [row_grid] origin height
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || ![$inst isPlaced]} continue
    set pad 0
    if {![[$inst getMaster] isBlock]} {
      set pad [expr {[string match "$::spares(prefix)_*" [$inst getName]] ? $::spares(padding) : $::place(padding)}]
    }
    lappend boxes [list [$inst getBBox] [expr {$pad * $site_width}]]
  }
  foreach blockage [$block getBlockages] { lappend boxes [list [$blockage getBBox] 0] }
  set spans {}
  foreach item $boxes {
    lassign $item box pad
    for {set row [expr {([$box yMin] - $origin) / $height}]} {$origin + $row * $height < [$box yMax]} {incr row} {
      dict lappend spans $row [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
  return $spans
}

proc spans_overlap {spans x0 x1} {
  foreach span $spans {
    lassign $span a b
    if {$a < $x1 && $x0 < $b} { return 1 }
  }
  return 0
}

# New cells move to the nearest legal sites that no held met1 crosses. The new cells are
# taken in name order, so the result does not depend on the order of the database.
proc place_clear_of_wiring {cells} {
  set block [ord::get_db_block]
  set rows {}
  set ys {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [$row getSpacing] [$row getSiteCount] [$row getOrient]]
    lappend ys $y
  }
  set first [lindex [$block getRows] 0]
  set origin [tcl::mathfunc::min {*}$ys]
  set height [[$first getSite] getHeight]
  set site_width [[$first getSite] getWidth]
  set count [expr {([tcl::mathfunc::max {*}$ys] - $origin) / $height + 1}]
  set pad [expr {$::place(padding) * $site_width}]
  set wiring [row_wiring]
  set skip {}
  foreach inst $cells { dict set skip $inst 1 }
  set occupied [row_cells $skip]
  set moved {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] tx ty
    set best {}
    for {set step 0} {$step <= 2 * $::eco(search_rows)} {incr step} {
      set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
      set row [expr {($ty - $origin) / $height + $offset}]
      if {$row < 0 || $row >= $count} continue
      set ry [expr {$origin + $row * $height}]
      set dy [expr {abs($ry - $ty)}]
      if {$best ne {} && $dy >= [lindex $best 0]} { if {$step % 2 == 0} break; continue }
      if {![dict exists $rows $ry]} continue
      set cells_here [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
      set wires_here [expr {[dict exists $wiring $row] ? [dict get $wiring $row] : {}}]
      foreach segment [dict get $rows $ry] {
      lassign $segment rx spacing sites orient
      # Forbidden origins: a cell span padded on both sides, a wire span over the cell
      set forbidden {}
      foreach span $cells_here {
        lassign $span a b
        lappend forbidden [list [expr {$a - $width - $pad}] [expr {$b + $pad}]]
      }
      foreach span $wires_here {
        lassign $span a b
        lappend forbidden [list [expr {$a - $width}] $b]
      }
      set low $rx
      set limit [expr {$rx + $sites * $spacing - $width}]
      foreach span [lsort -integer -index 0 $forbidden] {
        lassign $span a b
        if {$a >= $low} {
          # Free origins from low up to a, on the site grid
          set free_high [expr {min($a, $limit)}]
          set x [expr {min(max($tx, $low), $free_high)}]
          set x [expr {$rx + (($x - $rx) / $spacing) * $spacing}]
          if {$x < $low} { incr x $spacing }
          if {$x <= $free_high} {
            set cost [expr {abs($x - $tx) + $dy}]
            if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $ry $row $orient] }
            set x2 [expr {$x + $spacing}]
            set cost [expr {abs($x2 - $tx) + $dy}]
            if {$x2 <= $free_high && $cost < [lindex $best 0]} { set best [list $cost $x2 $ry $row $orient] }
          }
        }
        set low [expr {max($low, $b)}]
        if {$low > $limit} break
      }
      if {$low <= $limit} {
        set x [expr {min(max($tx, $low), $limit)}]
        set x [expr {$rx + (($x - $rx) / $spacing) * $spacing}]
        if {$x < $low} { incr x $spacing }
        if {$x <= $limit} {
          set cost [expr {abs($x - $tx) + $dy}]
          if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $ry $row $orient] }
        }
      }
      }
    }
    if {$best eq {}} { error "no site clear of wiring within reach of [$inst getName]" }
    lassign $best cost x y row orient
    if {[list $x $y] ne [$inst getLocation]} { lappend moved [$inst getName] }
    $inst setOrient [expr {$orient eq "R0" ? "R0" : "MX"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $row [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
  }
  return $moved
}
