# Synthesis of Witney-DAN with gatesyn, driven by tools/tools.mk
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries: slow cells first for the time unit, SRAM views last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
set_thread_count $::env(THREADS)

# Cells left to the flow: scan flops are swapped in after the floorplan, so the netlist
# must hold plain flops only, and enable flops would have no fast scan twin.
set_dont_use {*probe* *lpflow* *__sdf* *__sedf* *__edfxtp* *__edfxbp* *__dlclkp*}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# Registers stay as written, so the sign-off rtl check and eqcheck can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The lane's synthesis unit is built once, alone, for all four lanes, so that a change of
# logic elsewhere (the anti-windup revision) leaves its products as they were: built flat,
# the choice between product forms followed the timing of the whole design, and one lane's
# carrier products came out otherwise after the patch, which equivalence could not decide.
set_keep_hierarchy -ports witney_dan_synth

set params {}
foreach setting $::env(SYNTH_PARAMS) { lappend params -parameter $setting }
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_borders > $out/borders.txt
write_netlist -flat -paths $out/synth.v
