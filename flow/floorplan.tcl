# Witney-DAN floorplan: outline, macros, keep-outs, taps and pins
source flow/settings.tcl
source flow/common.tcl
source flow/pin_order.tcl

read_views
read_verilog $build/synth/synth.v
link_design $top
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The integrators' kept errors, which the anti-windup revision's growth test taps, stay as
# they are: timing repair on the 100 MHz placement once rebuilt the logic around a kept net
# of the integrator and left it without a driver.
set kept_errors 0
foreach net [$block getNets] {
  if {[string match {gen_lane*.u_lane.u_integrator.error_[iq]*} [$net getName]]} {
    incr kept_errors
    # The sign bit is the product register's own output, which the scan swap replaces.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {__(s?df|sedf|edf)} [[[$driver getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
  }
}
if {$kept_errors != 44 * $::env(LANES)} { error "$kept_errors kept error nets, not [expr {44 * $::env(LANES)}]" }

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# Die height: the odd multiple of the unit whose core comes nearest the target utilization
set unit $floorplan(height_unit)
set aspect $floorplan(aspect)
set margin_x $floorplan(margin_x)
set margin_y $floorplan(margin_y)
set needed [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core needed at %.0f%% %.0f um2" \
  $cell_area $macro_area [expr {100 * $floorplan(utilization)}] $needed]
set best {}
for {set count 1} {$count < 400} {incr count 2} {
  set height [expr {$count * $unit}]
  set width [expr {$aspect * $height}]
  set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set util [expr {($cell_area + $macro_area) / $core_area}]
  if {$util > 1.0} continue
  set miss [expr {abs($util - $floorplan(utilization))}]
  if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss $count $height $width $util] }
  if {$util < $floorplan(utilization) - 0.1} break
}
lassign $best miss count die_height die_width util
puts [format "Floorplan: derived die %.2f x %.2f um (height %d x %.1f um), core utilization %.1f%%" \
  $die_width $die_height $count $unit [expr {100 * $util}]]

# From RTL freeze on, the outline stays at the frozen height, so that small changes of area
# cannot move it between two heights that lie almost equally far from the target.
if {$floorplan(frozen_height_units) ne ""} {
  set count $floorplan(frozen_height_units)
  set die_height [expr {$count * $unit}]
  set die_width [expr {$aspect * $die_height}]
  set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
  set util [expr {($cell_area + $macro_area) / $core_area}]
}
puts [format "Floorplan: die %.2f x %.2f um (height %d x %.1f um), core utilization %.1f%%" \
  $die_width $die_height $count $unit [expr {100 * $util}]]
foreach other [list [expr {$count - 2}] [expr {$count + 2}]] {
  set height [expr {$other * $unit}]
  set core_area [expr {($aspect * $height - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  puts [format "Floorplan: against %d x %.1f um, %.1f%%" $other $unit [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM)/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Macros by master, lanes west to east
proc lane_of {inst} {
  if {[regexp {lane\D*(\d+)} [$inst getName] -> lane]} { return $lane }
  error "no lane number in [$inst getName]"
}
proc by_lane {a b} { expr {[lane_of $a] - [lane_of $b]} }
set tables {}
set buffers {}
foreach inst [sram_instances] {
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend tables $inst }
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend buffers $inst }
  }
}
set tables [lsort -command by_lane $tables]
set buffers [lsort -command by_lane $buffers]
set lanes [llength $tables]
if {$lanes == 0 || $lanes != [llength $buffers]} { error "found $lanes tables and [llength $buffers] frame buffers" }

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Rows. With three lanes the tables stand along the north and the frame buffers along the
# south. Four tables leave no channel in one row, so then each row alternates tables and
# frame buffers, and every lane's pair still faces across the band.
set north {}
set south {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lanes <= 3 || $lane % 2 == 0} {
    lappend north [lindex $tables $lane]
    lappend south [lindex $buffers $lane]
  } else {
    lappend north [lindex $buffers $lane]
    lappend south [lindex $tables $lane]
  }
}

# The north row is unrotated with port 0 facing the band and its north faces a channel's
# width below the edge. Its channels are equal.
set row_width 0.0
foreach inst $north { set row_width [expr {$row_width + [lindex [size_of $inst] 0]}] }
set channel [expr {($core_right - $core_left - $row_width) / ($lanes + 1)}]
puts [format "Floorplan: north row of %d macros, channels of %.1f um" $lanes $channel]
if {$channel < $floorplan(min_channel)} { error "north channels of $channel um are under $floorplan(min_channel) um" }
set x [expr {$core_left + $channel}]
set centres {}
foreach inst $north {
  lassign [size_of $inst] width height
  set y [snap [expr {$die_height - $floorplan(north_channel) - $height}] 0.005]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.46] $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend centres [expr {[snap $x 0.46] + $width / 2}]
  set x [expr {$x + $width + $channel}]
}

# The south row is mirrored so port 0 faces the band. With one kind of macro in each row
# (three lanes) every south macro is centred under its lane's north macro. With four lanes
# the rows are too full for that: every channel of the south row then has the least width
# except the one above the south pins, which takes the rest of the row, and the macros
# west of it are placed from the west end and the others from the east end.
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
set pin_channel_index [expr {$lanes / 2}]
set places {}
if {$lanes <= 3} {
  foreach inst $south centre $centres {
    lappend places [snap [expr {$centre - [lindex [size_of $inst] 0] / 2}] 0.46]
  }
  set edges [list $core_left]
  foreach inst $south x $places { lappend edges $x [expr {$x + [lindex [size_of $inst] 0]}] }
  lappend edges $core_right
  foreach {west east} $edges {
    if {$east - $west < $floorplan(min_channel)} { error "a south channel of [expr {$east - $west}] um is under $floorplan(min_channel) um" }
  }
  set pin_channel_west [lindex $edges [expr {2 * $pin_channel_index}]]
  set pin_channel_east [lindex $edges [expr {2 * $pin_channel_index + 1}]]
} else {
  set x $core_left
  for {set index 0} {$index < $pin_channel_index} {incr index} {
    set x [snap_up [expr {$x + $floorplan(min_channel)}] 0.46]
    lappend places $x
    set x [expr {$x + [lindex [size_of [lindex $south $index]] 0]}]
  }
  set pin_channel_west $x
  set east_places {}
  set x $core_right
  for {set index [expr {$lanes - 1}]} {$index >= $pin_channel_index} {incr index -1} {
    set x [snap_down [expr {$x - $floorplan(min_channel) - [lindex [size_of [lindex $south $index]] 0]}] 0.46]
    set east_places [linsert $east_places 0 $x]
  }
  set pin_channel_east [lindex $east_places 0]
  lappend places {*}$east_places
}
set pin_channel [expr {$pin_channel_east - $pin_channel_west}]
puts [format "Floorplan: south row places %s, %.1f um above the south pins" [lmap x $places { format %.2f $x }] $pin_channel]
if {$pin_channel < $floorplan(min_pin_channel)} { error "the south pin channel of $pin_channel um is under $floorplan(min_pin_channel) um" }
foreach inst $south x $places {
  place_macro -macro_name [$inst getName] -location [list $x [snap $floorplan(south_channel) 0.005]] -orientation MX -exact
  $inst setPlacementStatus FIRM
}

check_macros

# Keep-outs: a halo on every macro and a soft blockage over narrow channels of one row
set halo [expr {round($floorplan(halo) * $dbu)}]
foreach inst [sram_instances] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach row [list $north $south] {
  for {set index 1} {$index < $lanes} {incr index} {
    set west_box [[lindex $row [expr {$index - 1}]] getBBox]
    set east_box [[lindex $row $index] getBBox]
    if {([$east_box xMin] - [$west_box xMax]) / double($dbu) >= $floorplan(block_channels_below)} continue
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
      [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
    $blockage setSoft
  }
}

# Taps, with rows cut around the macros
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Pins, in the recorded order
proc ports_of {group} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} { return [list $name] }
    if {[regexp "^$group\\\[(\\d+)\\\]\$" $name -> bit]} { lappend names [list $bit $name] }
  }
  if {![llength $names]} { error "pin order names $group, which is no port" }
  lmap pair [lsort -integer -index 0 $names] { lindex $pair 1 }
}
proc edge_pins {edge} {
  set pins {}
  foreach group $::pin_order($edge) { lappend pins {*}[ports_of $group] }
  return $pins
}
set band_low [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set band_high [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set band_low [expr {$band_low / double($dbu)}]
set band_high [expr {$band_high / double($dbu)}]
set layer_side $floorplan(pin_layer_side)
set layer_south $floorplan(pin_layer_south)
set pin_file [open $build/witney_dan.pins w]
puts $pin_file "# edge port layer x y"
foreach edge {west east south} {
  set pins [edge_pins $edge]
  set pitch [expr {$edge eq "south" ? $floorplan(pin_pitch_south) : $floorplan(pin_pitch_side)}]
  set span [expr {([llength $pins] - 1) * $pitch}]
  if {$edge eq "south"} {
    set start [snap [expr {($pin_channel_west + $pin_channel_east - $span) / 2}] 0.46]
  } else {
    set start [snap [expr {($band_low + $band_high - $span) / 2}] 0.68]
  }
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west { set location [list 0 [expr {$along + 0.34}]]; set layer $layer_side; set size {1.0 0.3} }
      east { set location [list $die_width [expr {$along + 0.34}]]; set layer $layer_side; set size {1.0 0.3} }
      south { set location [list [expr {$along + 0.23}] 0]; set layer $layer_south; set size {0.28 1.0} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    puts $pin_file [format "%s %s %s %.3f %.3f" $edge $pin $layer \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr index
  }
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place in the pin order" }
}

set figures [open $build/floorplan.txt w]
puts $figures [format "die_width %.3f\ndie_height %.3f\nheight_units %d\nutilization %.4f\ncell_area %.1f\nmacro_area %.1f" \
  $die_width $die_height $count $util $cell_area $macro_area]
close $figures

report_design_area
write_db $build/1_floorplan.odb
