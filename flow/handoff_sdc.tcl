# Witney-DAN constraints of one mode for the chip, standing alone on this layout
set cell $::env(HANDOFF_CELL)
set handoff $::env(HANDOFF_DIR)
set mode_sdc $::env(MODE_SDC)
set io_sdc $::env(IO_SDC)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# All three corners at once, so that the reference register suits every one of them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(SRAM_LIBS) { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
remove_fillers
foreach corner $corners {
  read_spef -corner $corner $handoff/${cell}_$corner.spef
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Reference register of each clock, with its latency against the mean of all registers
set references {}
foreach clock {clk_core clk_cfg} {
  set pin [dict get [at_mean_arrival $clock] -reference_pin]
  set name [get_full_name $pin]
  dict set references $clock $name
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "$name has no rising arrival of $clock at $corner"
    }
    puts [format "Reference: %s %s %s at %.3f ns, mean of the registers %.3f ns" \
      $clock $corner $name [expr {($early + $late) / 2}] [mean_clock_arrival $clock $corner]]
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Replace a line that must occur exactly as often as expected
proc replace_line {text pattern replacement expected} {
  set count [regsub -all -line -- $pattern $text $replacement text]
  if {$count != $expected} { error "expected $expected lines matching '$pattern', found $count" }
  return $text
}

# The port budgets name their register, and the helper that found it is no longer sourced
set io_text [read_text $io_sdc]
set propagated "# The layout's clock trees are built, and the port budgets count from the register\n"
append propagated "# nearest the mean clock arrival at every corner.\nset_propagated_clock \[all_clocks\]"
set io_text [replace_line $io_text {^source /opt/signoff/sdc\.tcl$} $propagated 1]
dict for {clock name} $references {
  set pin_words "set outside \[list -clock $clock -reference_pin \[get_pins {[string map {[ \\\\[ ] \\\\]} $name]}\]\]"
  set io_text [replace_line $io_text "^set outside \\\[at_mean_arrival $clock\\\]$" $pin_words 1]
}

# The common file goes inline in place of its source line
set mode_text [read_text $mode_sdc]
set mode_text [replace_line $mode_text "^source [string map {. \\.} $io_sdc]$" [string trimright $io_text] 1]
foreach leftover {{^\s*source\M} {at_mean_arrival} {mean_clock_arrival}} {
  if {[regexp -line -- $leftover $mode_text line]} { error "the stand-alone copy still holds '$line'" }
}

set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $mode_text
close $channel
