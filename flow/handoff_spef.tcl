# Witney-DAN hand-off parasitics of one corner
set cell $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_db $::env(HANDOFF_DB)

# Largest RC at the slow corner and smallest at the fast one. The fillers come out first,
# as at the finish, so that the file matches the final timing.
remove_fillers
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef $handoff/${cell}_$corner.spef
