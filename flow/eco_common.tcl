# Settings and procedures shared by the anti-windup ECO scripts

set eco(start) $::env(ECO_START)
set eco(synth) $::env(ECO_SYNTH)
# New cells and nets of the change start with this name.
set eco(prefix) eco
# The spare groups hold no four-input gate, so the zero tests of the current values are new
# cells. A nor4_1 needed a buffer on a third of its outputs to reach the nand3 at the slow corner.
set eco(zero_first) sky130_fd_sc_hd__nor4_2
set eco(zero_second) sky130_fd_sc_hd__nand3_1
# Antenna rounds after the first detailed route
set eco(antenna_rounds) 3

proc plain_name {name} { string map {\\ {}} $name }
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

proc read_eco_stage {database} {
  set ::clock_tree_built 1
  read_stage $database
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
  foreach inst [[ord::get_db_block] getInsts] {
    set id [$inst getId]
    if {![dict exists $cells $id] || [lindex [dict get $cells $id] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Wires of nets whose pins changed or moved go, so that the router takes them again.
proc destroy_changed_wires {before} {
  lassign $before cells nets
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set changed [expr {![dict exists $nets [$net getId]] || [dict get $nets [$net getId]] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set id [[$iterm getInst] getId]
      set changed [expr {![dict exists $cells $id] || [dict get $cells $id] ne [cell_state [$iterm getInst]]}]
    }
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names [$net getName]
  }
  return $names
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
