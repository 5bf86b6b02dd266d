# Synthesis of the anti-windup revision with gatesyn, built like the base (eco/source.mk)
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries: slow cells first for the time unit, SRAM views last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
set_thread_count $::env(THREADS)

# Cells left to the flow, as in the base
set_dont_use {*probe* *lpflow* *__sdf* *__sedf* *__edfxtp* *__edfxbp* *__dlclkp*}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# Registers stay as written, as in the base
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The lane's synthesis unit is built once for all lanes, as in the base
set_keep_hierarchy -ports witney_dan_synth

set params {}
foreach setting $::env(SYNTH_PARAMS) { lappend params -parameter $setting }
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The base is run again with report_choices (SYNTH_CHOICES_OUT), which records how each
# operator was built, and the patched RTL is built with synthesize -like on that record
# (SYNTH_LIKE), so that logic the patch does not touch keeps the base's structure and the
# revision's netlist can be proved against it. tools/synth.tcl stays as it is.
# The base's times at the ports of that unit (SYNTH_BORDERS, from its report_borders) are
# kept too, so that the unit is built as in the base.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  lappend like -borders $::env(SYNTH_BORDERS)
}
synthesize -effort high -stages $out/stages {*}$like
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
if {[info exists ::env(SYNTH_CHOICES_OUT)] && $::env(SYNTH_CHOICES_OUT) ne ""} {
  report_choices > $::env(SYNTH_CHOICES_OUT)
}
report_borders > $out/borders.txt
write_netlist -flat -paths $out/synth.v
