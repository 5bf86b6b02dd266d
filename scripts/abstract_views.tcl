# Abstract LEF and pin list of a routed revision
set handoff $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin list of this layout, in the floorplan's format and order
set die [$block getDieArea]
set edges {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } else {
    set edge north
    set along [$box xMin]
  }
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set line [format "%s %s %s %.3f %.3f" $edge [$bterm getName] $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict lappend edges $edge [list $along $line]
}
set pin_file [open $handoff/$cell.pins w]
puts $pin_file "# edge port layer x y"
dict for {edge pins} $edges {
  foreach pin [lsort -integer -index 0 $pins] { puts $pin_file [lindex $pin 1] }
}
close $pin_file

# Supply pins on met5
set met5 [[$block getTech] findLayer met5]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $met5} { dict lappend pins [$bterm getName] $box }
    }
  }
}

proc inside_pin {box pins} {
  foreach pin $pins {
    if {[$pin xMin] <= [$box xMin] && [$pin yMin] <= [$box yMin] && [$pin xMax] >= [$box xMax] && [$pin yMax] >= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The abstract writer closes every layer that holds a shape, and the via landings of the
# grid would close met5 over the chip's own straps. Every met5 shape lies inside a supply
# pin of its net, so we take them out of this session (the database is not written back).
set outside {}
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set net_pins [expr {[dict exists $pins [$net getName]] ? [dict get $pins [$net getName]] : {}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] ne $met5} continue
      } elseif {[$box getTechLayer] ne $met5} {
        continue
      }
      if {![inside_pin $box $net_pins]} {
        lappend outside "[$net getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {[llength $outside]} { error "[llength $outside] met5 shapes lie outside the supply pins, such as [lrange $outside 0 2]" }
puts "Abstract: $removed met5 shapes inside the supply pins left out of the obstructions"

write_abstract_lef -bloat_occupied_layers $handoff/$cell.lef
