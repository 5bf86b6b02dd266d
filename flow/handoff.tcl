# Witney-DAN timing model of one corner and one mode
set cell $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)

# Views of this corner alone. With several corners loaded, the fast model would take the
# slow clock-to-output and hide hold misses at the chip. The SRAMs have a typical view only.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
remove_fillers
read_spef $handoff/${cell}_$corner.spef

# The delivered constraints without driving cells, because the model would count the driver
# into every arc and the chip adds its own
read_sdc $::env(MODEL_SDC)
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

write_timing_model -library_name ${cell}_${mode}_$corner -cell_name $cell $handoff/${cell}_${mode}_$corner.lib
