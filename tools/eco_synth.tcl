# Synthesis for the anti-windup revision with gatesyn, driven by eco/source.mk. The settings
# are those of tools/synth.tcl, which stays as it is so that the base rebuilds unchanged.
# The base's own synthesis is run again here with report_choices, which records how each
# operator was built, and the patched RTL is then built with synthesize -like on that
# record, so that the logic which the patch does not touch keeps the base's structure
# (sums, products and register polarities) and the ECO netlist can be proved against it.
#   SYNTH_CHOICES_OUT  write the record of choices to this file (the base's run)
#   SYNTH_LIKE         build like this record (the patched RTL's run)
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

set params {}
foreach setting $::env(SYNTH_PARAMS) { lappend params -parameter $setting }
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
if {[info exists ::env(SYNTH_CHOICES_OUT)] && $::env(SYNTH_CHOICES_OUT) ne ""} {
  report_choices > $::env(SYNTH_CHOICES_OUT)
}
write_netlist $out/synth.v
