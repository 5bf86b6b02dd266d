# Witney-DAN scan chains, stitched by location after the first global placement
source flow/settings.tcl
source flow/common.tcl

read_stage $build/4_global_place.odb
flow_setup
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} { lappend found $inst }
  }
  return $found
}

# Flops by clock. Gated clocks count as their master's.
set core_flops [scan_flops clk_core]
set cfg_flops [scan_flops clk_cfg]
set all_scan 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr all_scan } }
if {[llength $core_flops] + [llength $cfg_flops] != $all_scan} {
  error "of $all_scan scan flops, [llength $core_flops] are on clk_core and [llength $cfg_flops] on clk_cfg"
}

# A chain may not end on a flop whose output feeds flops alone, as a synchronizer's
# first stage does, or the scan output would become a second load of that stage.
proc feeds_logic {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {D SCD}} { return 1 }
  }
  return 0
}

# Clock group of a flop: the clock gate or clock port that drives its clock pin through buffers
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL" || [$cell findITerm A] eq "NULL"} { return [$cell getName] }
    set net [[$cell findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc gap_to {inst point} {
  lassign [centre $inst] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}
proc nearest_flop {flops point} {
  set best {}
  foreach inst $flops {
    set gap [gap_to $inst $point]
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $inst] }
  }
  if {$best eq {}} { error "no flop is left to stand near the scan pins" }
  return [lindex $best 1]
}
proc without {flops inst} { lsearch -all -inline -exact -not $flops $inst }

# Flops at the scan pins. Each chain starts on a flop next to its scan_in and ends on one next
# to its scan_out, so the long way out to its column lies between two flops and not in the port
# budgets. A chain starts on an ungated flop, the earliest clock, to give scan_in its hold margin.
set dbu [$block getDbUnitsPerMicron]
set late {}
if {$scan(late_heads)} {
  foreach endpoint [get_fanout -from [get_ports frame_ready] -endpoints_only] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
    if {$inst ne "NULL"} { dict set late $inst 1 }
  }
  if {![dict size $late]} { error "no register found in the fan-out of frame_ready" }
}
set free_core [lmap inst $core_flops { if {[clock_group $inst] eq "clk_core" && ![dict exists $late $inst]} { set inst } else continue }]
set firsts {}
set lasts {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set pool [expr {$chain == $scan(cfg_chain) ? $cfg_flops : $core_flops}]
  set first [nearest_flop [expr {$chain == $scan(cfg_chain) ? $pool : $free_core}] [pin_centre "scan_in\[$chain\]"]]
  set pool [without $pool $first]
  set free_core [without $free_core $first]
  set last [nearest_flop [lmap inst $pool { if {[feeds_logic $inst]} { set inst } else continue }] [pin_centre "scan_out\[$chain\]"]]
  set pool [without $pool $last]
  set free_core [without $free_core $last]
  if {$chain == $scan(cfg_chain)} { set cfg_flops $pool } else { set core_flops $pool }
  lappend firsts $first
  lappend lasts $last
}

# Inside a column the chain runs up the west half and back down the east half, and this path
# is cut into bands. In each band the flops go by clock group, groups in order of place, so
# that a stitch joins two flops of one clock gate wherever it can. Flops behind different
# gates, or a gate and the free clock, see the tree's skew between them, and those stitches
# took most of the hold delay cells. A band starts with the group that ended the band before
# it, and the ungated flops go last, so that they run on into the next band.
# Every other group runs back down its band, so the chain does not jump back to the bottom
# of the band at each group. In the bottom band those jumps added nets to the crowded south channel.
proc order_column {flops} {
  set band [expr {round($::scan(band) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set centres [lmap inst $flops { lindex [centre $inst] 0 }]
  set middle [lindex [lsort -integer $centres] [expr {[llength $centres] / 2}]]
  set top [tcl::mathfunc::max {*}[lmap inst $flops { lindex [centre $inst] 1 }]]
  set bands [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    set along [expr {$x < $middle ? $y : 2 * $top - $y}]
    dict lappend bands [expr {$along / $band}] [list $along $inst [clock_group $inst]]
  }
  set order {}
  set previous {}
  set reverse 0
  foreach index [lsort -integer [dict keys $bands]] {
    set groups [dict create]
    foreach flop [lsort -integer -index 0 [dict get $bands $index]] { dict lappend groups [lindex $flop 2] $flop }
    set places {}
    dict for {group members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 0 }]] / [llength $members]}]
      if {$group eq $previous} {
        set rank 0
      } elseif {[string match clk_* $group]} {
        set rank 2
      } else {
        set rank 1
      }
      lappend places [list $rank $mean $group]
    }
    foreach place [lsort -integer -index 0 [lsort -integer -index 1 $places]] {
      set group [lindex $place 2]
      set members [lmap flop [dict get $groups $group] { lindex $flop 1 }]
      if {$reverse} { set members [lreverse $members] }
      lappend order {*}$members
      set reverse [expr {!$reverse}]
      set previous $group
    }
  }
  return $order
}

# clk_core flops go into columns west to east, one chain per column
set core_chains [expr {$scan(chains) - 1}]
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  if {$chain == $scan(cfg_chain)} {
    set middle $cfg_flops
  } else {
    set column [expr {$chain < $scan(cfg_chain) ? $chain : $chain - 1}]
    set middle [lmap pair [lrange $by_x [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]] { lindex $pair 1 }]
  }
  lappend chains [concat [list [lindex $firsts $chain]] [order_column $middle] [list [lindex $lasts $chain]]]
}

# Stitch length and clock group changes along each chain
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set flops [lindex $chains $chain]
  set length 0
  set changes 0
  set point [pin_centre "scan_in\[$chain\]"]
  set group {}
  foreach inst $flops {
    set length [expr {$length + [gap_to $inst $point]}]
    set point [centre $inst]
    set next [clock_group $inst]
    if {$group ne {} && $next ne $group} { incr changes }
    set group $next
  }
  puts [format "Scan: chain %d runs %.0f um of stitches, %d clock group changes, %.1f um from scan_in to the first flop, %.1f um from the last flop to scan_out" \
    $chain [expr {double($length) / $dbu}] $changes \
    [expr {double([gap_to [lindex $flops 0] [pin_centre "scan_in\[$chain\]"]]) / $dbu}] \
    [expr {double([gap_to [lindex $flops end] [pin_centre "scan_out\[$chain\]"]]) / $dbu}]]
}

# Stitching: scan_in to the first flop, each flop to the next, the last to the scan_out buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"] }
    set previous [$output getNet]
    incr index
  }
  # scan_out comes from a buffer on a tie cell in the netlist, which now takes the chain.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} { error "scan_out\[$chain\] has no driver" }
  set buffer [$driver getInst]
  set input [lindex [lmap iterm [$buffer getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    if {[llength [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  puts [format "Scan: chain %d has %d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Port buffers on scan_in. The RTL leaves these inputs unread, so synthesis gave them no
# input buffer, and sign-off asks for one at every port that switches.
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  insert_buffer -net [$net getName] -buffer_cell $scan(port_buffer) \
    -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered
}

# scan_en tree. Placement has buffered scan_en for its own estimate, so those buffers go and
# the enable pins are grouped by place, with a buffer at the middle of each group, level by level
# up to one buffer at the port. Repair leaves the tree alone, because under the functional mode's
# case analysis it would merge branches that carry no timing.
set source [port_net scan_en]
set enables {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL"} { lappend enables $pin }
}
proc output_of {inst} {
  lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0
}
set old_buffers {}
set nets [list $source]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCE"} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} { error "scan_en reaches [$inst getName], which is no buffer" }
    lappend old_buffers $inst
    lappend nets [[output_of $inst] getNet]
  }
}
foreach pin $enables { $pin disconnect }
foreach inst $old_buffers {
  set net [[output_of $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "Scan: [llength $old_buffers] placement buffers taken off scan_en, [llength $enables] enable pins"

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
set loads $enables
set tree {}
set level 0
while {[llength $loads] > 1} {
  set placed [lmap iterm $loads { list {*}[centre [$iterm getInst]] $iterm }]
  set groups [expr {int(ceil([llength $placed] / double($scan(enable_fanout))))}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set placed [lsort -integer -index 0 $placed]
  set next {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 1 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $members]} {incr start $scan(enable_fanout)} {
      set group [lrange $members $start [expr {$start + $scan(enable_fanout) - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      lappend tree $buffer $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
    }
  }
  puts "Scan: scan_en level $level has $index buffers"
  set loads $next
  incr level
}
foreach pin $loads { $pin connect $source }
foreach object [concat $tree [list $source]] { $object setDoNotTouch 1 }

global_connect
write_db $build/5_scan_stitch.odb
