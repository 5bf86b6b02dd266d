# Witney-DAN global placement
source flow/settings.tcl
source flow/common.tcl

read_stage $build/3_pdn.odb
flow_setup

# Port buffers
buffer_ports -inputs -outputs

# Timing weights the nets, but the placer's own buffering is left out: on the first
# rough spread it read long wires everywhere and kept 6,839 buffers and 63,040 um2
# (12% of the cells) while the worst slack was +0.65 ns. The repair after placement
# buffers only the nets that break a limit on the spread placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place(density)

estimate_parasitics -placement
report_worst_slack -max
write_db $build/4_global_place.odb
