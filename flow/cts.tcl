# Witney-DAN clock trees, timing repair behind them and legal placement
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/reports.tcl

read_stage $build/7_spares.odb
flow_setup
set_routing_layers -clock $cts(trunk_layers)
set block [ord::get_db_block]
set spare_names {}
foreach inst [$block getInsts] {
  if {[string match "$spares(prefix)_*" [$inst getName]]} { lappend spare_names [$inst getName] }
}
set_placement_padding -instances $spare_names -left $spares(padding) -right $spares(padding)

# Registers that take a macro port's read data, or else drive its inputs
proc is_register {inst} { expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} }
proc read_registers {macro port} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[regexp "^dout${port}\\\[" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  # Read data reaches its register through the enable's mux, so a few levels of logic are searched.
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_register $inst]} {
          if {[[$load getMTerm] getName] ne "CLK"} { dict set found [$inst getName] $inst }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  if {[dict size $found]} { return [dict values $found] }
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [regexp "^\[a-z\]+${port}(\\\[|$)" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } else {
        foreach input [$inst getITerms] { if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] } }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict values $found]
}

# Whether a clock gate lies between a clock net and its root
proc gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} { return 1 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# SRAM clock pins come off the clock before the tree is built and join it afterwards
# at the latency of their own read registers, so that each port is balanced against
# the flops that it talks to rather than against the tree as a whole. A port whose
# clock comes through a gate of its own moves with that gate: the gate's clock pin
# comes off the tree, and the gate later stands where the pin's buffer would.
set macro_clocks {}
foreach macro [sram_instances] {
  foreach iterm [$macro getITerms] {
    if {![regexp {^clk(\d+)$} [[$iterm getMTerm] getName] -> port]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set registers [read_registers $macro $port]
    if {![llength $registers]} { error "no registers found at port $port of [$macro getName]" }
    set driver [$net getFirstOutput]
    set gate NULL
    if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
      set gate [$driver getInst]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "the clock gate [$gate getName] of [$macro getName]/clk$port drives more than the pin"
      }
      [$gate findITerm CLK] disconnect
    } else {
      $iterm disconnect
    }
    lappend macro_clocks [list $iterm $registers $gate]
  }
}
puts "Clock tree: [llength $macro_clocks] SRAM clock pins taken off for balancing"

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -max_slew $cts(max_slew) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  -apply_ndr $cts(ndr)

# A clock port must drive a tree, never registers or gates directly.
foreach clock {clk_core clk_cfg} {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {clkbuf|clkinv} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct} {
    puts "Clock tree: $clock drives $direct cells directly, a root buffer is added"
    insert_buffer -net [$net getName] -buffer_cell $cts(root_buffer) -buffer_name ${clock}_root -net_name ${clock}_root
  }
}

# Each SRAM clock pin takes the free leaf in reach whose latency is nearest the mean
# of its own registers, and joins that leaf's parent net through a buffer of its own
# beside the leaf's buffer. Hung on the leaf itself, the long wire to the pin broke
# the clock slew limit. A pin with no leaf in reach gets a second buffer beside it,
# and the first moves up a level.
estimate_parasitics -placement
proc clock_arrival {inst} { get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise }
proc clock_of {inst} {
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {![llength $clocks]} { return "" }
  return [get_name [lindex $clocks 0]]
}
# Leaves are kept by clock, so that a pin only ever joins its own clock's tree: with
# larger leaf clusters, a frame buffer's write clock was once hung on the clk_cfg tree.
set free_leaves {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $free_leaves [$net getName]] || [gated $net]} continue
  dict set free_leaves [$net getName] [list [[$net getFirstOutput] getInst] [clock_arrival $inst] [clock_of $inst]]
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($cts(macro_reach) * $dbu)}]
set offset [expr {round(($floorplan(halo) + 2.0) * $dbu)}]
proc add_clock_buffer {name input location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts(macro_buffer)] "clkbuf_macro_$name"]
  set net [odb::dbNet_create $block "clknet_macro_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}
# A gated pin's gate takes the place of the pin's own buffer and keeps driving the pin.
proc hang_macro_clock {iterm gate label input location} {
  if {$gate eq "NULL"} {
    $iterm connect [add_clock_buffer $label $input $location]
  } else {
    [$gate findITerm CLK] connect $input
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
  }
}
foreach pair $macro_clocks {
  lassign $pair iterm registers gate
  set macro [$iterm getInst]
  set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9]+} $pin_name _ label
  set target [expr {[tcl::mathop::+ {*}[lmap register $registers { clock_arrival $register }]] / [llength $registers]}]
  set pin_clock [clock_of [lindex $registers 0]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  set nearest {}
  dict for {name leaf} $free_leaves {
    lassign $leaf driver latency leaf_clock
    if {$leaf_clock ne $pin_clock} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $reach} { lappend near [list [expr {abs($latency - $target)}] $name $distance] }
    if {$nearest eq {} || $distance < [lindex $nearest 2]} { set nearest [list [expr {abs($latency - $target)}] $name $distance] }
  }
  if {![llength $near]} { set near [list $nearest] }
  lassign [lindex [lsort -real -index 0 $near] 0] miss leaf distance
  set leaf_buffer [lindex [dict get $free_leaves $leaf] 0]
  set parent [[[$leaf_buffer findITerm A] getNet] getFirstOutput]

  if {$distance <= $reach || $parent eq "NULL"} {
    hang_macro_clock $iterm $gate $label [[$leaf_buffer findITerm A] getNet] [$leaf_buffer getLocation]
    set how "beside [$leaf_buffer getName]"
  } else {
    # The second buffer stands just outside the halo of the macro face that holds the pin.
    set parent_buffer [$parent getInst]
    set first [add_clock_buffer ${label}_far [[$parent_buffer findITerm A] getNet] [$parent_buffer getLocation]]
    set outline [$macro getBBox]
    set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$outline xMin] - $offset}] }
      1 { set x [expr {[$outline xMax] + $offset}] }
      2 { set y [expr {[$outline yMin] - $offset}] }
      3 { set y [expr {[$outline yMax] + $offset}] }
    }
    hang_macro_clock $iterm $gate $label $first [list $x $y]
    set how "beside [$parent_buffer getName] and the pin"
  }
  if {$gate ne "NULL"} { append how " through [$gate getName]" }
  puts [format "Clock tree: %s %s, leaf %.0f um away, %.0f ps from the mean of its %d registers" $pin_name $how \
    [expr {$distance / double($dbu)}] [expr {1000 * $miss}] [llength $registers]]
}

# The registers that frame_ready reaches take their clock through one more buffer of
# their own on each leaf, at the levels that name one. At 100 MHz the frame stream has
# about 2.8 ns inside the block from frame_ready, and the output registers, the earliest
# of the port registers (-163 ps from the mean), missed setup by up to 0.10 ns at sign-off
# (run 92). Behind their buffers the paths from them to the frame pins keep at least
# +0.51 ns at the slow corner (run 97).
if {$cts(stream_buffer) ne {}} {
  set stream_leaves {}
  foreach endpoint [get_fanout -from [get_ports frame_ready] -endpoints_only] {
    set name [get_full_name [get_cells -of_objects $endpoint]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    if {![is_register $inst]} continue
    dict lappend stream_leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  if {![dict size $stream_leaves]} { error "no register found in the fan-out of frame_ready" }
  set count 0
  set registers 0
  dict for {leaf insts} $stream_leaves {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(stream_buffer)] "clkbuf_stream_$count"]
    set net [odb::dbNet_create $block "clknet_stream_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $leaf]
    [$buffer findITerm X] connect $net
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    foreach inst $insts {
      set clk [$inst findITerm CLK]
      $clk disconnect
      $clk connect $net
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    incr count
    incr registers [llength $insts]
  }
  puts "Clock tree: $registers registers behind frame_ready take their clock through $count buffers of their own ($cts(stream_buffer))"
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again on the built clocks.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
detailed_placement
estimate_parasitics -placement
repair_setup $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)

# Shift paths from each flop to the next one's scan input are timed only with scan_en
# high, so hold is repaired once more under the shift mode's case analysis.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $cts(hold_margin)
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports/cts
file mkdir $reports
report_placed $reports

# Worst slack by group at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency >> $reports/clock_skew.rpt
report_cts -out_file $reports/cts.rpt

write_db $build/8_cts.odb
