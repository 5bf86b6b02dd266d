# Floorplan and scan targets, held against a placed design and the flow's settings
source flow/settings.tcl

set build $::env(BUILD)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/6_placed.def"}]
set figures_file "$build/floorplan.txt"
set failures 0
set passes 0

# Every item prints PASS or FAIL, and an item that cannot be read or found fails.
proc item {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failures
  } else {
    puts "PASS $name: $result"
    incr ::passes
  }
}
proc near {a b {tolerance 0.001}} { expr {abs($a - $b) <= $tolerance} }

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_def $def_file
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  if {![llength $found]} { error "no instance of $master_name" }
  lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found
}
set tables [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set buffers [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]

# Outline
item "die height an odd multiple of $floorplan(height_unit) um" {
  set units [expr {$die_height / $floorplan(height_unit)}]
  if {![near $units [expr {round($units)}]] || round($units) % 2 == 0} { error "height $die_height um is $units units" }
  format "%.2f um = %d x %.1f um" $die_height [expr {round($units)}] $floorplan(height_unit)
}
item "aspect $floorplan(aspect)" {
  set aspect [expr {$die_width / $die_height}]
  if {![near $aspect $floorplan(aspect)]} { error "width over height is $aspect" }
  format "%.2f x %.2f um" $die_width $die_height
}
item "utilization at floorplan near [expr {100 * $floorplan(utilization)}]%" {
  set channel [open $figures_file]
  set figures [dict create {*}[read $channel]]
  close $channel
  set util [dict get $figures utilization]
  if {abs($util - $floorplan(utilization)) > 0.03} { error "utilization [expr {100 * $util}]%" }
  if {![near [dict get $figures die_height] $die_height 0.01]} { error "floorplan figures are for another die" }
  format "%.1f%% of the core" [expr {100 * $util}]
}

# Macros
set north {}
set south {}
foreach inst [concat $tables $buffers] {
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] > [$die yMax]} { lappend north $inst } else { lappend south $inst }
}
proc west_to_east {insts} { lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts }
set north [west_to_east $north]
set south [west_to_east $south]
proc lane_of {inst} {
  if {![regexp {lane\D*(\d+)} [$inst getName] -> lane]} { error "no lane number in [$inst getName]" }
  return $lane
}

item "one table and one frame buffer per lane" {
  if {[llength $tables] != [llength $buffers]} { error "[llength $tables] tables and [llength $buffers] frame buffers" }
  format "%d lanes" [llength $tables]
}
foreach inst $tables { dict set table_of [lane_of $inst] $inst }
foreach inst $buffers { dict set buffer_of [lane_of $inst] $inst }

item "rows as planned for the lane count" {
  set lanes [llength $tables]
  set want {}
  foreach lane [lsort -integer [dict keys $table_of]] {
    if {$lanes <= 3 || $lane % 2 == 0} { lappend want [dict get $table_of $lane] } else { lappend want [dict get $buffer_of $lane] }
  }
  if {[lsort $north] ne [lsort $want]} { error "the north row holds [lmap inst $north { $inst getName }]" }
  format "north %d, south %d macros" [llength $north] [llength $south]
}
item "north row orientation N" {
  foreach inst $north { if {[$inst getOrient] ne "R0"} { error "[$inst getName] is [$inst getOrient]" } }
  format "%d macros" [llength $north]
}
item "south row orientation FS" {
  foreach inst $south { if {[$inst getOrient] ne "MX"} { error "[$inst getName] is [$inst getOrient]" } }
  format "%d macros" [llength $south]
}
item "north row $floorplan(north_channel) um below the north edge" {
  foreach inst $north {
    set gap [expr {$die_height - [um [[$inst getBBox] yMax]]}]
    if {![near $gap $floorplan(north_channel) 0.01]} { error "[$inst getName] is $gap um down" }
  }
  format "%.2f um" $gap
}
item "south row $floorplan(south_channel) um above the south edge" {
  foreach inst $south {
    set gap [um [[$inst getBBox] yMin]]
    if {![near $gap $floorplan(south_channel) 0.01]} { error "[$inst getName] is $gap um up" }
  }
  format "%.2f um" $gap
}
item "lanes west to east, each lane's table and frame buffer facing across the band" {
  foreach row [list $north $south] {
    set order [lmap inst $row { lane_of $inst }]
    if {$order ne [lsort -integer $order]} { error "a row runs lanes $order from west to east" }
  }
  dict for {lane table} $table_of {
    if {![dict exists $buffer_of $lane]} { error "lane $lane has no frame buffer" }
    set buffer [dict get $buffer_of $lane]
    if {([lsearch $north $table] >= 0) == ([lsearch $north $buffer] >= 0)} { error "lane $lane has both macros in one row" }
    set t [$table getBBox]
    set b [$buffer getBBox]
    if {[$b xMax] <= [$t xMin] || [$t xMax] <= [$b xMin]} { error "lane $lane's macros do not face each other" }
  }
  format "lanes %s" [lmap inst $north { lane_of $inst }]
}
item "macros inside the core, on the grid, apart" {
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * $dbu)}]
  set all [concat $tables $buffers]
  foreach inst $all {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { error "[$inst getName] is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "[$inst getName] is [$inst getPlacementStatus]" }
    foreach other $all {
      if {$other eq $inst} continue
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  format "%d macros" [llength $all]
}
item "channels in both rows at least $floorplan(min_channel) um" {
  set core [$block getCoreArea]
  set widths {}
  foreach row [list $north $south] {
    set edges [list [$core xMin]]
    foreach inst $row { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
    lappend edges [$core xMax]
    foreach {west east} $edges {
      set width [um [expr {$east - $west}]]
      if {$width < $floorplan(min_channel)} { error "a channel of $width um" }
      lappend widths [format %.1f $width]
    }
  }
  format "%s um" [join $widths ", "]
}

# Keep-outs
item "halo of $floorplan(halo) um on every macro" {
  foreach inst [concat $tables $buffers] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { error "[$inst getName] has no halo" }
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {[um $side] < $floorplan(halo) - 0.001} { error "[$inst getName] has a halo of [um $side] um" }
    }
  }
  format "%d macros" [llength [concat $tables $buffers]]
}
item "no rows under the halos" {
  set margin [expr {round($floorplan(halo) * $dbu)}]
  foreach inst [concat $tables $buffers] {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$r xMax] &&
          [$r yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$r yMax]} {
        error "row [$row getName] runs into the halo of [$inst getName]"
      }
    }
  }
  format "%d rows clear" [llength [$block getRows]]
}
item "no row piece under 14 um, which would get no tap" {
  set narrowest {}
  foreach row [$block getRows] {
    set width [um [[$row getBBox] dx]]
    if {$width < 14.0} { error "row [$row getName] is $width um long" }
    if {$narrowest eq {} || $width < $narrowest} { set narrowest $width }
  }
  format "shortest %.1f um" $narrowest
}
item "soft blockages over the narrow channels between macros" {
  set found 0
  foreach row [list $north $south] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      set west [[[lindex $row [expr {$index - 1}]] getBBox] xMax]
      set east [[[lindex $row $index] getBBox] xMin]
      if {[um [expr {$east - $west}]] >= $floorplan(block_channels_below)} continue
      set covered 0
      foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$blockage isSoft] && [$b xMin] <= $west && [$b xMax] >= $east} { set covered 1 }
      }
      if {!$covered} { error "no soft blockage over the channel at [um $west] um" }
      incr found
    }
  }
  if {!$found} { error "no narrow channel found" }
  format "%d channels" $found
}

# Pins
item "pin sides" {
  set counts {west 0 east 0 south 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { error "$name has no pin" }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] == 0} { set side west } elseif {[$box xMax] == [$die xMax]} { set side east } elseif {[$box yMin] == 0} { set side south } elseif {[$box yMax] == [$die yMax]} { set side north } else { error "$name is inside the die" }
    switch -glob $name {
      adc_* { set want west }
      dac_* { set want east }
      default { set want south }
    }
    if {$side ne $want} { error "$name is on the $side edge" }
    dict incr counts $side
  }
  format "west %d, east %d, south %d, north 0" [dict get $counts west] [dict get $counts east] [dict get $counts south]
}

# Power grid
item "met5 straps on the chip's pattern" {
  set lines 0
  foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set width [um [$box dy]]
        if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
        set steps [expr {($centre - $pdn(met5_first_vpwr)) / $pdn(met5_step)}]
        if {![near $steps [expr {round($steps)}]]} { error "$net_name strap at $centre um is off the pattern" }
        set want [expr {round($steps) % 2 ? "VGND" : "VPWR"}]
        if {$net_name ne $want} { error "$net_name strap at $centre um where the chip has $want" }
        if {![near $width $pdn(met5_width)]} { error "$net_name strap at $centre um is $width um wide" }
        if {$centre + $width / 2 > $die_height - $pdn(met5_step) / 2 + $width / 2} { error "strap at $centre um stands on the north edge's line" }
        incr lines
      }
    }
  }
  if {$lines == 0} { error "no met5 strap across the die" }
  format "%d straps across the die" $lines
}

# Scan
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
  }
  return $found
}
set cfg_cells [all_registers -clock clk_cfg -cells -edge_triggered]
set cfg_flops [lmap cell $cfg_cells { [sta::sta_to_db_inst $cell] getName }]
item "every flop a scan flop" {
  set plain 0
  set scanned 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(df|edf)} $master]} { incr scanned } elseif {[regexp {__(df|edf)} $master]} { incr plain }
  }
  if {$plain} { error "$plain flops without scan" }
  if {!$scanned} { error "no scan flop" }
  format "%d scan flops" $scanned
}
item "$scan(chains) chains, one clock each, ending on logic" {
  set seen 0
  set lengths {}
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    set length 0
    while 1 {
      set loads [lmap load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {![string match scan_out* [$load getName]]} continue
        } elseif {[[$load getMTerm] getName] ne "SCD"} continue
        set load
      }]
      if {[llength $loads] != 1} { error "chain $chain branches or stops after $length flops, at net [$net getName]" }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$load getName]" }
        break
      }
      set inst [$load getInst]
      set name [$inst getName]
      set on_cfg [expr {[lsearch -exact $cfg_flops $name] >= 0}]
      if {$on_cfg != ($chain == $scan(cfg_chain))} { error "chain $chain holds $name of the other clock" }
      set last $inst
      set net [[$inst findITerm Q] getNet]
      incr length
      if {$length > 100000} { error "chain $chain loops" }
    }
    set feeds_logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {D SCD}} { set feeds_logic 1 }
    }
    if {!$feeds_logic} { error "chain $chain ends on [$last getName], which feeds flops alone" }
    lappend lengths $length
    incr seen $length
  }
  # A spare flop may stay off the chains while its output drives nothing.
  set total 0
  set idle_spares 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set output [$inst findITerm Q]
    if {[string match spare_* [$inst getName]] && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)} {
      incr idle_spares
    } else {
      incr total
    }
  }
  if {$seen != $total} { error "chains hold $seen of $total scan flops" }
  format "lengths %s, %d unused spare flops off the chains" [join $lengths " "] $idle_spares
}
item "scan_en through a buffer tree" {
  set port_net [[$block findBTerm scan_en] getNet]
  set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} { error "scan_en drives [llength $loads] pins" }
  set worst 0
  set enables 0
  foreach iterm [loads_through_buffers $port_net] {
    if {[string match *dbBTerm* $iterm] || [[$iterm getMTerm] getName] ne "SCE"} { error "scan_en reaches a pin that is no scan enable" }
    incr enables
  }
  foreach net [$block getNets] {
    if {![string match scan_enable_* [$net getName]]} continue
    set worst [expr {max($worst, [llength [$net getITerms]] - 1)}]
  }
  if {$worst > $scan(enable_fanout)} { error "a branch of scan_en drives $worst pins" }
  format "%d enable pins, at most %d a branch" $enables $worst
}

# Routing layers
item "signals on $place(min_layer) to $place(max_layer)" {
  if {$place(max_layer) ne "met4"} { error "the flow routes up to $place(max_layer)" }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {met1 met2 met3 met4}} { error "[$bterm getName] is on $layer" }
      }
    }
  }
  format "up to %s" $place(max_layer)
}

puts "Floorplan check of $def_file: $passes passed, $failures failed"
if {$failures} { exit 1 }
