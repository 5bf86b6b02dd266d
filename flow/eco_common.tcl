# Settings and procedures shared by the anti-windup ECO scripts

set eco(start) $::env(ECO_START)
set eco(synth) $::env(ECO_SYNTH)
# New cells and nets of the change start with this name.
set eco(prefix) eco
# The clip flag flops keep the names of the spares that hold them (1 renames them to the
# patched RTL's registers).
set eco(rename_flags) 0
# The slew limit of the constraints, against which the edit keeps its margin
set eco(max_slew) 1.0
# Hold margin at the fast corner on the placement's wires, that of the clock tree stage
set eco(hold_margin) $cts(hold_margin)
# Layers whose wiring the ECO holds on every net, and the top layer of the nets that it
# routes. met4 is open to the change: on met1 to met3 alone the router found no way into
# 23 to 107 inputs of the step gates at 80 MHz, and long new nets broke the met3 antenna
# rule at 100 MHz and with three lanes (runs 82 to 84).
set eco(held_layers) {met5}
set eco(top_layer) met4
# A violation of the route pass between a routed net and a held net that cannot be routed
# again lists the routed net's input pins within this many microns as pins without a way in.
set eco(short_pin_reach) 3.0
# Nets of the base with held wiring that lose loads are checked for antennas in the edit,
# and guarded by a spare diode where they break the rule.
set eco(guard_lost_loads) 1
# Nets of the base whose gates clones replaced take the repair of new nets, where they
# carry no held wiring (flow/eco.tcl).
set eco(buffer_clone_nets) 1
# Pins that a net of the base gains farther than this from its old pins, in microns, go
# behind a spare buffer near the net's driver (flow/eco.tcl).
set eco(branch_reach) 60.0
# A design-rule buffer for the farther half of a new net's loads is a spare within this
# many microns of their centre, or none: at 100 MHz a design-rule buffer taken 330 um from
# the nor2 that drove a zero test made that nor2's wire 330 um longer.
set eco(buffer_reach) 80.0
# A buffer that the design rules put at a new net's driver stands within this many
# microns of it, or none does: one 60 to 80 um from an xnor2_1 left 1.11 ns at its output.
set eco(driver_reach) 50.0
# A new net that a gate of drive 1 or less carries farther than this, in microns, takes a
# buffer at its driver (flow/eco.tcl).
set eco(weak_reach) 80.0
# A copy of a signal behind a buffer of drive 1 counts as this many microns farther
# when the change picks the copy that it loads (flow/eco.tcl).
set eco(weak_copy_distance) 150.0
# A net of the base with more routed slew than this, in ns, has the loads that it gains
# behind a spare buffer. A load within the branch reach adds up to about 0.3 ns against
# the limit of 1.0; at 0.5 the parting buffers took the spares that the change's weak
# gates needed at their outputs.
set eco(isolate_slew) 0.7
# Nets that cross lanes broke the antenna side-area rule on met3 by up to 15 times, so the
# edit's repair buffers a new net's wire every this many microns.
set eco(max_wire_length) 200
# A net driven at drive 4 or more runs this much farther before a repeater: the growth
# test's outputs, from drive 4 and 8 gates by the error drivers, reached the hold groups
# 250 to 300 um away through four repeaters of drive 2 and 2.7 ns at 100 MHz, where one
# wire costs about 0.2 ns (trial on run 97's base). A pin that then breaks the antenna
# rule takes a diode or a buffer halfway in the next attempt.
set eco(strong_wire_length) {4 300 8 400}
# A spare whose tie net carries held wiring costs this much more than one at the same
# distance.
# Below the cost of leaving a named group (1e14), it orders only the spares of one group.
set eco(tied_upper_cost) 1e13
# Most rounds of the edit's repair
set eco(repair_rounds) 4
# New nets go round held wiring: at the base's margin of 15% one of them reached 1.04 ns of
# slew against the limit of 1.0 once routed on met1 to met3.
set eco(repair_slew_margin) 30
# Margin under the slew limit that the finish asks of the nets of the base that the change
# loads, on the extracted wires: sign-off's extraction read 1% above the flow's on such a net.
set eco(routed_slew_margin) 3
# Tries at finding old pins that the branches of held nets can reach
set eco(branch_tries) 100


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
  # The clip flag flops, renamed or spares, drive the nets named after the RTL's registers.
  set flag_pins [get_pins -quiet -of_objects [get_nets -quiet {*u_lane.clip_flag}] -filter "direction == output"]
  set ends [concat [get_cells -quiet {*u_integrator.amplitude_* *u_integrator.gen_channel*value_*}] \
    [get_cells -quiet -of_objects $flag_pins]]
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
