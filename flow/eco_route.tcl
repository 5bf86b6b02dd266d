# Witney-DAN anti-windup ECO: routing of the nets that the edit created or changed
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/eco_common.tcl

# Every other net is held as special wiring, which the router neither moves nor rips up,
# and the routed nets' wiring is spliced back into the edit's DEF (scripts/splice_routes.py).
# Pass "trim" cuts back the changed nets that carry held wiring (eco(held_layers)) and lost
# pins; their held wiring must come out as it went in. Pass "route" routes the new nets and
# the changed nets without held wiring up to eco(top_layer). A changed net with held wiring
# that only gained pins stays as it is, and its gained pins are joined to the nearest old
# pin that the router can reach by a branch of their own. Signals of the base use met1 to
# met4 and the held layer is met5, so every changed net is routed whole: with branches
# from old pins, the 80 MHz revision's router found no way into 21 old pins a try, over
# 13 tries.
set pass $::env(ECO_ROUTE_PASS)
if {$pass ni {trim route}} { error "unknown routing pass $pass" }
set out $::env(ECO_ROUTE_OUT)
set reports $build/reports/eco
file mkdir $reports
file delete $reports/blocked_pins_pass.txt

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# The edit's plan: kind of each net, and the pins it gained and lost
set kind {}
set forced {}
set added {}
set removed {}
set channel [open $reports/route_plan.txt]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    net { dict set kind [lindex $line 1] [lindex $line 2] }
    added { dict lappend added [lindex $line 1] [lrange $line 2 3] }
    removed { dict lappend removed [lindex $line 1] [lrange $line 2 3] }
    anchor { dict set forced [lindex $line 1] [lrange $line 2 3] [lrange $line 4 5] }
    default { error "unread line in the routing plan: $line" }
  }
}
close $channel

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Shapes of a net's wiring as a sorted list: layer or via name, and the box
proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { error "[$net getName] has a via that is not in the technology" }
      lappend found [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[$::shape getViaXY]]
    } else {
      lappend found [list rect [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
  }
  lsort $found
}

# Held wiring, and the vias onto it
proc upper_shapes {net} {
  set found {}
  foreach item [wire_shapes $net] {
    if {[lindex $item 0] eq "via" && [lindex $item 3] in $::eco(held_layers)} { lappend found $item }
    if {[lindex $item 0] eq "rect" && [lindex $item 1] in $::eco(held_layers)} { lappend found $item }
  }
  return $found
}

# Shapes of a net's wiring as the odb objects that make them
proc odb_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  $::itr begin $wire
  while {[$::itr next $::shape]} {
    if {[$::shape isVia]} {
      lappend shapes [list via [$::shape getTechVia] {*}[$::shape getViaXY]]
    } else {
      lappend shapes [list rect [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
  }
  return $shapes
}

# Shapes made special wiring of a net, so that the router holds them. Vias from li1
# inside the boxes of skip, and the met1 that lands on them, go instead to the branch
# net that takes the pin that they reach, whose shapes they then are in this session.
# Returns the count of such shapes.
proc hold_shapes {net shapes {skip {}} {branch_net NULL}} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  set freed {}
  set kept {}
  set moved {}
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      set inside 0
      foreach box $skip {
        lassign $box x0 y0 x1 y1
        if {[[$via getBottomLayer] getName] eq "li1" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
      }
      if {$inside} { lappend freed [list $x $y]; lappend moved $item } else { lappend kept $item }
    } else {
      lappend kept $item
    }
  }
  set held {}
  foreach item $kept {
    if {[lindex $item 0] eq "rect"} {
      lassign $item kind layer x0 y0 x1 y1
      set lands 0
      foreach point $freed {
        lassign $point x y
        if {[$layer getName] eq "met1" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set lands 1 }
      }
      if {$lands} { lappend moved $item; continue }
    }
    lappend held $item
  }
  make_swire $net $held
  if {$branch_net ne "NULL"} {
    foreach swire [$branch_net getSWires] { odb::dbSWire_destroy $swire }
    make_swire $branch_net $moved
  }
  llength $moved
}

proc make_swire {net shapes} {
  if {![llength $shapes]} return
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
    }
  }
}

proc hold {net} {
  set shapes [odb_shapes $net]
  if {[llength $shapes]} {
    hold_shapes $net $shapes
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  lappend ::held $net
}

# Global and detailed route of the nets that are not held, up to a top layer. The
# router's own antenna cure takes bridges alone, since its diodes would add cells.
proc route_nets {top_layer} {
  set_routing_layers -signal $::place(min_layer)-$top_layer
  global_route -verbose
  detailed_route -output_drc $::reports/route_drc_$::pass.rpt -droute_end_iter $::route(end_iteration) \
    -droute_time_limit $::route(time_limit) -top_routing_layer $top_layer -bridge_antennas -verbose 1
}

# Branches that the router's report names alone in a spacing fault: the branch's own new
# via or met1 beside the met1 that its old pin lent it, or beside itself. Once spliced
# these are one net, and the fault stays.
proc branch_spacing_faults {report branch_names} {
  set found {}
  set type ""
  set parent_of {}
  foreach pair $::branches { dict set parent_of [lindex $pair 0] [lindex $pair 1] }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type:\s*(.*)$} $line -> type]} continue
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set names [lmap source [split [string trim $sources] " "] { regsub {^net:} $source {} }]
    if {[string match "*Spacing*" $type] && [llength $names] == 1 && [lindex $names 0] in $branch_names} {
      lappend found [lindex $names 0]
    }
    # A branch that meets, at its old pin, a held net other than its own that cannot be
    # routed again (one with held wiring, a branch's net, a clock or a supply) takes its next
    # old pin too: the fault would stay once spliced.
    if {[llength $names] == 2} {
      foreach {branch other} [list {*}$names [lindex $names 1] [lindex $names 0]] {
        if {$branch ni $branch_names || ([dict exists $parent_of $branch] && [dict get $parent_of $branch] eq $other)} continue
        if {$other in $branch_names || [held_for_good $other]} { lappend found $branch }
      }
    }
  }
  close $channel
  lsort -unique $found
}

# A held net that the pass may not route again: a supply, a clock, a branch's net, or one
# with wiring on a held layer
proc held_for_good {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL" || $net ni $::held} { return 0 }
  if {[$net getSigType] in {POWER GROUND CLOCK}} { return 1 }
  if {[$net getName] in [lmap pair $::branches { lindex $pair 1 }]} { return 1 }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[[[$sbox getTechVia] getTopLayer] getName] in $::eco(held_layers)} { return 1 }
      } elseif {[[$sbox getTechLayer] getName] in $::eco(held_layers)} {
        return 1
      }
    }
  }
  return 0
}

# Held nets with wiring on met1 or met2, or a via between li1 and met2, within a margin
# (one micron unless given) of the pins named (INSTANCE/PIN), that carry no held wiring and are
# no clock, supply or branch's net: each is taken off the held wiring and joins the nets
# that the pass routes.
proc release_near {pins {reach 1.0}} {
  set margin [expr {round($reach * [$::block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set parents [lmap pair $::branches { lindex $pair 1 }]
  set released {}
  foreach net $::held {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in $parents} continue
    set near 0
    set upper 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers { if {$layer in $::eco(held_layers)} { set upper 1 } }
        if {![llength [lsearch -all -inline -regexp $layers {^(li1|met1|met2)$}]]} continue
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} { set near 1 }
        }
      }
    }
    if {!$near || $upper} continue
    lappend released $net
  }
  release_nets $released
}

# Held nets taken off the held wiring, to be routed with the change, but for those that
# carry held wiring or are clock, supply or branches' nets
proc release_nets {nets} {
  set parents [lmap pair $::branches { lindex $pair 1 }]
  set released {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in $parents} continue
    set upper 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          if {[[[$sbox getTechVia] getTopLayer] getName] in $::eco(held_layers)} { set upper 1 }
        } elseif {[[$sbox getTechLayer] getName] in $::eco(held_layers)} {
          set upper 1
        }
      }
    }
    if {$upper} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    lappend released $net
  }
  foreach net $released {
    set ::held [lsearch -all -inline -not -exact $::held $net]
    lappend ::routed $net
  }
  return $released
}

# Every cell by name: master, place, orientation and source
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getSourceType]]
  }
  return $places
}

# A metal-only change adds no cell: any cell that the antenna repair adds goes, and the
# fill that it took comes back. Their nets are
# routed again, and the finish lists those that still break the rule for a spare diode.
proc undo_cell_changes {places} {
  set nets {}
  set removed 0
  foreach inst [$::block getInsts] {
    if {[dict exists $places [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set restored 0
  dict for {name place} $places {
    if {[$::block findInst $name] ne "NULL"} continue
    lassign $place master_name x y orient source
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setSourceType $source
    $inst setPlacementStatus PLACED
    incr restored
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {$removed || $restored} {
    puts "ECO route: the antenna repair's $removed cells removed and $restored cells of fill put back;\
      [join [lmap net $nets { plain_name [$net getName] }] {, }] routed again"
  }
}

proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }

# Nets of the plan by how they are routed
set trim {}
set whole {}
set branch {}
set lower {}
dict for {name how} $kind {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "the routing plan names $name, which the DEF lacks" }
  set upper [upper_shapes $net]
  set lost [expr {[dict exists $removed $name] ? [dict get $removed $name] : {}}]
  set gained [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
  set driven 0
  foreach pin $gained {
    if {[[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] isOutputSignal]} { set driven 1 }
  }
  if {![llength $upper]} {
    lappend lower $net
  } elseif {[llength $lost]} {
    lappend trim $net
    # A net that would keep fewer than two pins without its gained ones (one whose driver
    # moved to a clone, with a single old load left) is routed whole in the trim pass,
    # since the router would otherwise take all its wiring away, and takes no branch.
    # So is a net whose driver moved behind a new gate (a step value of the integrators
    # behind its a22o): the router joins the new driver to the old wiring of its own net
    # near the old driver, where a branch to an old load found no way in.
    if {[llength $gained] && ([llength [$net getITerms]] - [llength $gained] < 2 || $driven)} {
      dict set whole $name 1
    } elseif {[llength $gained]} {
      lappend branch $net
    }
  } elseif {[llength $gained]} {
    lappend branch $net
  } else {
    error "$name carries held wiring and keeps its pins, but a cell on it moved or changed"
  }
}
puts "ECO route: [llength $lower] nets routed whole, [llength $trim] with held wiring to cut back, [llength $branch] to branch"

set held {}
set routed {}
set branches {}
# Held wiring of the nets to route, before routing; branch nets start with no wiring
set upper_before {}
foreach net [concat $lower $trim] { dict set upper_before [$net getName] [upper_shapes $net] }
if {$pass eq "trim"} {
  set routed $trim
  # The other nets of the plan are routed in the next pass. Their old wiring, which may
  # still reach pins that they lost, is left out of this session.
  foreach net $lower {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $trim} { hold $net }
  }
} else {
  set routed $lower
  # Branches: the gained pins of a held net leave it for a net of their own, with an old
  # pin of the net, in this session only. The held net's via onto that old pin, and the met1
  # that lands on it, are held as the branch's, so that the branch can reach the pin and
  # other nets keep clear of them; the splice leaves them with the net. The nearest old pin
  # is tried first, and the next while the router finds no way into the pin.
  set items {}
  set shapes_of {}
  foreach net $branch {
    set name [$net getName]
    dict set shapes_of $name [odb_shapes $net]
    # A net whose plan ties a gained pin to an old pin (a spare diode for the gate that a
    # clone replaced) has its branch start from that old pin, which is tried first.
    set first {}
    if {[dict exists $forced $name]} { set first [lindex [dict values [dict get $forced $name]] 0] }
    set groups [dict create $first [dict get $added $name]]
    dict for {first gained} $groups {
    set iterms {}
    set sum_x 0
    set sum_y 0
    foreach pin $gained {
      lassign $pin inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lappend iterms $iterm
      lassign [centre [$iterm getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set old {}
    set all_gained [dict get $added $name]
    foreach other [$net getITerms] {
      set other_pin [list [[$other getInst] getName] [[$other getMTerm] getName]]
      if {$other_pin in $all_gained || [[[$other getInst] getMaster] isBlock]} continue
      lassign [centre [$other getBBox]] ox oy
      set gap [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$other_pin eq $first} { set gap -1 }
      lappend old [list $gap $other]
    }
    if {![llength $old]} { error "$name has no old pin to branch from" }
    if {[llength $first] && [lindex [lsort -integer -index 0 $old] 0 0] != -1} {
      error "$name has no old pin [join $first /] for its branch"
    }
    lappend items [dict create net $net iterms $iterms anchors [lmap pair [lsort -integer -index 0 $old] { lindex $pair 1 }] try 0]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $lower} continue
    hold $net
  }
  set count 0
  foreach index [lsearch -all $items *] {
    set item [lindex $items $index]
    set branch_net [odb::dbNet_create $block "$eco(prefix)_branch_$count"]
    incr count
    foreach iterm [dict get $item iterms] {
      $iterm disconnect
      $iterm connect $branch_net
    }
    dict set item branch $branch_net
    lset items $index $item
    lappend routed $branch_net
    lappend branches [list [$branch_net getName] [[dict get $item net] getName]]
  }
  set tries 0
  set reopened {}
  while 1 {
    # Anchors of the present try, and the held nets with their pins freed
    foreach item $items {
      set anchor [lindex [dict get $item anchors] [dict get $item try]]
      if {[$anchor getNet] ne [dict get $item branch]} {
        $anchor disconnect
        $anchor connect [dict get $item branch]
      }
    }
    # A net with several branches frees the shapes at each branch's anchor at once.
    set freed 0
    set anchors_of {}
    foreach item $items {
      set anchor [lindex [dict get $item anchors] [dict get $item try]]
      set box [$anchor getBBox]
      dict lappend anchors_of [[dict get $item net] getName] \
        [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict get $item branch]]
    }
    dict for {name pairs} $anchors_of {
      set net [$block findNet $name]
      if {[llength $pairs] == 1} {
        incr freed [hold_shapes $net [dict get $shapes_of $name] [list [lindex $pairs 0 0]] [lindex $pairs 0 1]]
        continue
      }
      # Each branch takes the shapes at its own anchor: the held net is laid once with
      # every anchor freed, and each branch once with its own.
      hold_shapes $net [dict get $shapes_of $name] [lmap pair $pairs { lindex $pair 0 }]
      foreach pair $pairs {
        set mine [hold_shapes $net [dict get $shapes_of $name] [list [lindex $pair 0]] [lindex $pair 1]]
        incr freed $mine
      }
      hold_shapes $net [dict get $shapes_of $name] [lmap pair $pairs { lindex $pair 0 }]
    }
    incr tries
    # The router names the pins that it found no way into in its messages (DRT-0074 and
    # DRT-0073). They are kept here, and logged in full for the try that routes.
    utl::redirectStringBegin
    set failed [catch {route_nets $eco(top_layer)} message]
    set text [utl::redirectStringEnd]
    if {!$failed} {
      puts -nonewline $text
      # A spacing fault of a branch alone stays once spliced: such branches take their
      # next old pin, and every routed net is routed again.
      set branch_names [lmap item $items { [dict get $item branch] getName }]
      set spaced [branch_spacing_faults $reports/route_drc_$pass.rpt $branch_names]
      if {![llength $spaced]} break
      foreach index [lsearch -all $items *] {
        set item [lindex $items $index]
        if {[[dict get $item branch] getName] ni $spaced} continue
        set anchor [lindex [dict get $item anchors] [dict get $item try]]
        $anchor disconnect
        $anchor connect [dict get $item net]
        dict incr item try
        if {[dict get $item try] >= [llength [dict get $item anchors]]} {
          error "no old pin of [[dict get $item net] getName] gives its branch a way in without a spacing fault"
        }
        lset items $index $item
      }
      foreach net $routed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      puts "ECO route: try $tries left spacing faults of [join $spaced {, }] alone; their next old pins are tried"
      if {$tries > $eco(branch_tries)} { error "no set of branch pins found in $tries tries" }
      continue
    }
    if {$message ne "DRT-0073"} { puts -nonewline $text; error $message }
    set blocked {}
    foreach line [split $text "\n"] {
      if {[regexp {DRT-007[34]\] No access point for (\S+)/(\S+) } $line -> inst_name pin_name]} {
        lappend blocked "$inst_name/$pin_name"
      }
    }
    if {![llength $blocked]} { error "the router found no way into a pin, and its log does not say which" }
    # Spare pins without a way in are listed at once, so that the edit's next attempt takes
    # other spares if this pass fails on another pin (on the 80 MHz base every a22o of one
    # group had a pin without a way in, while a branch ran out of old pins). The list joins
    # the edit's (flow/eco.mk) only where the pass fails, since a later try of a pass that
    # routes reaches most of those pins once their neighbours are routed again.
    set spare_pins [lsearch -all -inline -glob $blocked "$spares(prefix)_*"]
    if {[llength $spare_pins]} {
      set channel [open $reports/blocked_pins_pass.txt a]
      foreach pin $spare_pins { puts $channel $pin }
      close $channel
    }
    set found 0
    foreach index [lsearch -all $items *] {
      set item [lindex $items $index]
      set anchor [lindex [dict get $item anchors] [dict get $item try]]
      if {"[[$anchor getInst] getName]/[[$anchor getMTerm] getName]" ni $blocked} continue
      $anchor disconnect
      $anchor connect [dict get $item net]
      dict incr item try
      if {[dict get $item try] >= [llength [dict get $item anchors]]} {
        # Every old pin was blocked: the held neighbours without held wiring of all of them are
        # routed again with the change, and the branch starts over from its nearest old pin.
        # Each time this comes round again for a net, the neighbours within a wider margin
        # go too (1, 3 and 6 um): on the derivative's denser base a step net's old pins stayed
        # out of reach after their neighbours within a micron were routed again.
        set rounds [expr {[dict exists $reopened [[dict get $item net] getName]] ? [dict get $reopened [[dict get $item net] getName]] : 0}]
        if {$rounds >= 3} {
          error "no old pin of [[dict get $item net] getName] can be reached for its branch"
        }
        dict set reopened [[dict get $item net] getName] [expr {$rounds + 1}]
        set anchor_pins [lmap old [dict get $item anchors] { string cat [[$old getInst] getName] / [[$old getMTerm] getName] }]
        set released [release_near $anchor_pins [lindex {1.0 3.0 6.0} $rounds]]
        if {![llength $released]} {
          error "no old pin of [[dict get $item net] getName] can be reached for its branch, and no held net beside them can be routed again"
        }
        puts "ECO route: no old pin of [plain_name [[dict get $item net] getName]] could be reached;\
          [join [lmap net $released { plain_name [$net getName] }] {, }] beside them routed again"
        dict set item try 0
        foreach net $routed {
          if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
      }
      lset items $index $item
      set found 1
    }
    # Spare pins blocked beside the old pins: their held neighbours are routed again too.
    if {$found && [llength $spare_pins]} {
      set released [release_near $spare_pins]
      if {[llength $released]} {
        puts "ECO route: try $tries found no way into [join [lmap pin $spare_pins { plain_name $pin }] {, }];\
          [join [lmap net $released { plain_name [$net getName] }] {, }] beside them routed again"
        foreach net $routed {
          if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
      }
    }
    if {!$found} {
      # A pin of a spare that the change uses, which the held wiring of its neighbours
      # leaves no way into: those nets are routed again with the change.
      set released [release_near $blocked]
      if {![llength $released]} {
        # The edit's next attempt replaces the gates of such pins by clones (flow/eco.tcl).
        set channel [open $reports/blocked_pins_pass.txt a]
        foreach pin $blocked { puts $channel $pin }
        close $channel
        error "the router found no way into [lindex $blocked 0], and no held net beside it can be routed again"
      }
      puts "ECO route: try $tries found no way into [join [lmap pin $blocked { plain_name $pin }] {, }]; [join [lmap net $released { plain_name [$net getName] }] {, }] beside it routed again"
      foreach net $routed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      if {$tries > $eco(branch_tries)} { error "no set of branch pins found in $tries tries" }
      continue
    }
    puts "ECO route: try $tries found no way into [join [lmap pin $blocked { plain_name $pin }] {, }]; the next old pins are tried"
    if {$tries > $eco(branch_tries)} { error "no set of branch pins found in $tries tries" }
  }
  foreach item $items {
    set anchor [lindex [dict get $item anchors] [dict get $item try]]
    set pins [lmap iterm [dict get $item iterms] { string cat [plain_name [[$iterm getInst] getName]] / [[$iterm getMTerm] getName] }]
    puts "ECO route: branch [[dict get $item branch] getName] of [plain_name [[dict get $item net] getName]] from\
      [plain_name [[$anchor getInst] getName]]/[[$anchor getMTerm] getName] (old pin [expr {[dict get $item try] + 1}]) to [join $pins {, }]"
  }
  puts "ECO route: $freed shapes of held nets at the branches' old pins held as the branches' own, $tries tries"
}
puts "ECO route: pass $pass routes [llength $routed] nets and holds [llength $held]"

if {[llength $routed] && $pass eq "trim"} {
  # The router only cuts back here: pins that a net gained are taken off it for this
  # route and joined by branches in the route pass, so that it lays no held wiring towards them.
  set gained_off {}
  foreach net $trim {
    if {![dict exists $added [$net getName]]} continue
    if {[dict exists $whole [$net getName]]} {
      puts "ECO route: [plain_name [$net getName]] keeps its gained pins in the trim pass"
      continue
    }
    foreach pin [dict get $added [$net getName]] {
      set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
      $iterm disconnect
      lappend gained_off [list $iterm $net]
    }
  }
  route_nets $eco(top_layer)
  foreach pair $gained_off { [lindex $pair 0] connect [lindex $pair 1] }
}

# A violation between a routed net and a held one that the router could not clear: the
# held net, where it carries no held wiring and is no clock, supply or branch's net, is routed
# again with the change, and the pass routes once more.
for {set clean_try 1} {1} {incr clean_try} {
  # Long new nets can break the antenna rules. Bridges on the routed nets,
  # below the top layer of the pass, cure them without cells; held nets are left as they are.
  # A detour taken round the bridges can break the rule again: on the three-lane revision
  # two flag nets still broke the met3 side-area rule after one round, so up to three are
  # run.
  for {set round 1} {$round <= 3 && [llength $routed] && [check_antennas] > 0} {incr round} {
    set places [cell_places]
    set bridged [repair_antennas $route(diode) -jumper_only -ratio_margin $route(antenna_margin)]
    undo_cell_changes $places
    detailed_route -output_drc $reports/route_drc_$pass.rpt -droute_end_iter $route(end_iteration) \
      -droute_time_limit $route(time_limit) -top_routing_layer $eco(top_layer) -bridge_antennas -verbose 1
    puts "ECO route: pass $pass, antenna bridges laid and the routed nets routed again (round $round)"
  }
  # A branch meets its held net where it joins it, which the router takes for a short or a
  # spacing fault between two nets, or for a piece of the branch alone; once spliced they
  # are one net. Every other violation counts. The finish checks the spliced layout in full.
  # A pass with no net to route (a trim pass where no net with held wiring loses pins) ran no router.
  set violations [expr {[llength $routed] ? [detailed_route_num_drvs] : 0}]
  set parent_of {}
  foreach pair $branches { dict set parent_of [lindex $pair 0] [lindex $pair 1] }
  set joins 0
  set counted 0
  set counted_sources {}
  set counted_boxes {}
  if {$violations} {
    set channel [open $reports/route_drc_$pass.rpt]
    set type ""
    while {[gets $channel line] >= 0} {
      if {[regexp {violation type:\s*(.*)$} $line -> type]} continue
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      # The box is on the next line of the report
      if {[gets $channel box_line] < 0 || ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $box_line -> bx0 by0 bx1 by1]} {
        error "no box after the sources '$sources' in $reports/route_drc_$pass.rpt"
      }
      set dbu [$block getDbUnitsPerMicron]
      set box [lmap v [list $bx0 $by0 $bx1 $by1] { expr {round($v * $dbu)} }]
      set names {}
      foreach source [split [string trim $sources] " "] { lappend names [regsub {^net:} $source {}] }
      set join 0
      if {[llength $names] == 2} {
        lassign $names a b
        foreach {x y} [list $a $b $b $a] {
          if {[dict exists $parent_of $x] && [dict get $parent_of $x] eq $y} { set join 1 }
        }
      }
      # A branch's own piece where it joins its net, such as a small patch of met1, or the
      # held net's piece there, which lent the branch its via and met1 onto the old pin
      # (a spacing fault of a branch alone is no join: it stays once spliced)
      set parents [dict values $parent_of]
      if {[llength $names] == 1 && ([dict exists $parent_of [lindex $names 0]] || [lindex $names 0] in $parents)} {
        set join [expr {!([string match "*Spacing*" $type] && [dict exists $parent_of [lindex $names 0]])}]
      }
      if {$join} { incr joins } else { incr counted; lappend counted_sources $names; lappend counted_boxes [concat [list $names] $box] }
    }
    close $channel
    if {$joins + $counted != $violations} { error "read $joins joins and $counted other violations of the $violations reported" }
  }
  puts "ECO route: pass $pass, $violations violations, $joins of them where a branch joins its net"
  if {!$counted} break
  # Input pins of the routed nets within reach of each violation
  set reach [expr {round($eco(short_pin_reach) * [$block getDbUnitsPerMicron])}]
  set routed_names [lmap net $routed { plain_name [$net getName] }]
  set pins {}
  foreach box $counted_boxes {
    lassign $box names x0 y0 x1 y1
    foreach name $names {
      if {[plain_name $name] ni $routed_names} continue
      set net [$block findNet [plain_name $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] < $x0 - $reach || [$pin xMin] > $x1 + $reach || [$pin yMax] < $y0 - $reach || [$pin yMin] > $y1 + $reach} continue
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set pins [lsort -unique $pins]
  set released {}
  if {$clean_try <= 3 && $pass eq "route"} {
    set names [lsort -unique [concat {*}$counted_sources]]
    set candidates [lmap net $held { if {[plain_name [$net getName]] in [lmap name $names { plain_name $name }]} { set net } else continue }]
    set released [release_nets $candidates]
    # A fault between routed nets alone (two growth-test inputs at adjacent pins of one
    # gate on the three-lane revision, routed again alone three times) takes the held
    # neighbours of those pins along, so that the pins get room.
    if {![llength $released] && [llength $pins]} {
      set released [release_near $pins [lindex {1.0 3.0 6.0} [expr {$clean_try - 1}]]]
    }
  }
  if {![llength $released]} {
    # A routed net that touches a held net which cannot be routed again (a branch's net, or
    # one with held wiring) meets it at a pin of the change that lies under that net's
    # wiring. The pins of the routed nets within reach of such a violation are listed as
    # pins without a way in, so that the edit's next attempt replaces their gates by clones
    # (flow/eco.tcl).
    if {$pass eq "route" && [llength $pins]} {
      set channel [open $reports/blocked_pins_pass.txt a]
      foreach pin $pins { puts $channel $pin }
      close $channel
      puts "ECO route: pass $pass, [join [lmap pin $pins { plain_name $pin }] {, }] listed as pins without a way in"
    }
    error "pass $pass of the ECO route is not clean"
  }
  puts "ECO route: pass $pass, [join [lmap net $released { plain_name [$net getName] }] {, }] routed again for $counted violations"
  foreach net $routed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  route_nets $eco(top_layer)
}
# The held nets whose pins a branch took read as open here, so antennas are judged on
# the spliced layout by the finish, and only reported here.
set antennas [check_antennas -report_file $reports/antenna_$pass.rpt]
puts "ECO route: pass $pass, $antennas antenna violations in this session"

# The pass must leave the held wiring of its nets as it was, and add no cell. Where the
# trim pass's router cut back held wiring that led only to pins that the net lost, or laid
# some of its own, the splice drops the router's and puts the net's old held wiring back
# with the old wiring that joins it, but for the contacts onto the lost pins, whose boxes
# go with the net's name; the held wiring then comes out as it went in.
set kept {}
foreach net $routed {
  set name [$net getName]
  set before [expr {[dict exists $upper_before $name] ? [dict get $upper_before $name] : {}}]
  set after [upper_shapes $net]
  if {$after eq $before} continue
  if {$pass ne "trim" || ![dict exists $removed $name]} {
    error "pass $pass changed held wiring of $name"
  }
  set boxes {}
  foreach pin [dict get $removed $name] {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      error "$name lost $inst_name/$pin_name, which the DEF lacks"
    }
    set box [$iterm getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  dict set kept $name $boxes
  puts "ECO route: pass $pass cut back [expr {[llength $before] - [llength $after]}] shapes of held wiring of $name, which the splice puts back"
}

# Layers of the routed wiring
set layers {}
foreach net $routed {
  foreach item [wire_shapes $net] {
    dict incr layers [lindex $item 1]
  }
}
puts "ECO route: pass $pass shapes by layer and via: $layers"

# Held nets as they were, so that the DEF holds only the routed nets' new wiring
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
foreach pair $branches {
  foreach swire [[$block findNet [lindex $pair 0]] getSWires] { odb::dbSWire_destroy $swire }
}
set channel [open $out.nets w]
foreach net $routed {
  set name [$net getName]
  if {[dict exists $parent_of $name]} continue
  if {[dict exists $kept $name]} {
    puts $channel "keep $name [dict get $kept $name]"
  } else {
    puts $channel "route $name"
  }
}
foreach pair $branches { puts $channel "branch [join $pair]" }
close $channel
write_def $out
