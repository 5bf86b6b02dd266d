#!/bin/sh
# Equivalence of the placed netlist with the RTL
set -e
work=$(realpath "$1")
top=$2
netlist=$3
stages=$(realpath "$4")
shift 4

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"
libs=""
lib_list=""
for lib in $SLOW_LIB $SRAM_LIBS; do
  libs="$libs --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" -G LANES="$LANES" $libs --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
python3 scripts/drop_port.py "$netlist" "$work/in/net.v" scan_out

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
