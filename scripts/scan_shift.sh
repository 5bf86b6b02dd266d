#!/usr/bin/env bash
# Scan chain trace and shift simulation of a gate-level netlist
set -euo pipefail

usage() {
  echo "usage: $0 [--self-test] [--four-state] NETLIST" >&2
  exit 2
}

self_test=0
four_state=0
while [[ ${1:-} == --* ]]; do
  case $1 in
    --self-test) self_test=1 ;;
    --four-state) four_state=1 ;;
    *) usage ;;
  esac
  shift
done
[[ $# -eq 1 ]] || usage
[[ -f $1 ]] || { echo "SCAN FAIL: no netlist $1"; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${SCAN_BUILD:-$root/build/scan}")
[[ $self_test -eq 1 ]] && build=$build/self_test
[[ $four_state -eq 1 ]] && build=$build/four_state
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
cell_models=$kit/sky130_fd_sc_hd/verilog
jobs=${SCAN_JOBS:-8}
seed=${SCAN_SEED:-1}
broken_chain=${SCAN_BREAK_CHAIN:-3}
mkdir -p "$build/models"

# Trace and simulation read one copy, because the flow may rewrite the netlist meanwhile
netlist=$build/netlist.v
cp "$1" "$netlist"

# Macro views, for the masters that the netlist uses
liberty=(--liberty "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
macro_models=()
for master in $(grep -o '^ *sky130_sram_[A-Za-z0-9_]* ' "$netlist" | sort -u); do
  liberty+=(--liberty "$(ls "$kit"/sky130_sram_macros/lib/${master}_TT_*.lib | head -1)")
  # The macro models print every access, which in shift is most cycles, so they run quiet.
  # Icarus also needs the memory declared before the processes that read it.
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      "$kit/sky130_sram_macros/verilog/$master.v" > "$build/models/$master.v"
  grep -q '^reg \[DATA_WIDTH-1:0\] mem ' "$build/models/$master.v" || { echo "SCAN FAIL: cannot prepare the model of $master"; exit 1; }
  macro_models+=("$build/models/$master.v")
done

trace() {
  python3 "$root/scripts/scan_chains.py" "${liberty[@]}" \
    --clock-of 0-6=clk_core --clock-of 7=clk_cfg "$@"
}

build_bench() {
  local design=$1 folder=$2
  local start=$SECONDS
  local sources=("$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "${macro_models[@]}"
                 "$design" "$root/tb/witney_dan_scan_tb.sv")
  mkdir -p "$folder"
  if [[ $four_state -eq 1 ]]; then
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s witney_dan_scan_tb -o "$folder/scan.vvp" \
      "${sources[@]}" > "$folder/build.log" 2>&1 || build_failed "$folder"
  else
    verilator --binary --timing -j "$jobs" --top-module witney_dan_scan_tb -Mdir "$folder/obj" \
      --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
      "${sources[@]}" > "$folder/build.log" 2>&1 || build_failed "$folder"
  fi
  echo "built in $((SECONDS - start)) s"
}

build_failed() {
  tail -20 "$1/build.log"
  echo "SCAN FAIL: the testbench did not build (see $1/build.log)"
  exit 1
}

run_bench() {
  local folder=$1 arguments=$2
  local start=$SECONDS
  if [[ $four_state -eq 1 ]]; then
    vvp -n "$folder/scan.vvp" $(cat "$arguments") > "$folder/shift.log" 2>&1 || true
  else
    # Random start state, so a flop that the shift never reaches shows up as a mismatch
    "$folder/obj/Vwitney_dan_scan_tb" $(cat "$arguments") +verilator+rand+reset+2 +verilator+seed+"$seed" \
      > "$folder/shift.log" 2>&1 || true
  fi
  grep -E '^(shifting|chain [0-9]+: length)' "$folder/shift.log" || true
  echo "simulated in $((SECONDS - start)) s"
}

if [[ $self_test -eq 0 ]]; then
  if ! trace "$netlist" --plusargs "$build/chains.args" --list "$build/chains.txt" | tee "$build/trace.log"; then
    echo "SCAN FAIL: chain trace"
    exit 1
  fi
  build_bench "$netlist" "$build"
  run_bench "$build" "$build/chains.args"
  result=$(grep -E '^SCAN (PASS|FAIL)$' "$build/shift.log" || echo "SCAN FAIL: no result in $build/shift.log")
  echo "$result"
  [[ $result == "SCAN PASS" ]] || exit 1
  exit 0
fi

# Self-test. One chain of a copy loses a scan input in its middle, and both the
# trace and the simulation must fail on that chain alone.
failures=0
if ! trace "$netlist" --plusargs "$build/chains.args" --break-chain "$broken_chain" \
    --broken-copy "$build/broken.v" > "$build/trace_good.log"; then
  cat "$build/trace_good.log"
  echo "SELF-TEST FAIL: the netlist given must trace cleanly"
  exit 1
fi
grep '^broken copy' "$build/trace_good.log"

if trace "$build/broken.v" > "$build/trace_broken.log"; then
  echo "self-test: the trace passed the broken copy"
  failures=$((failures + 1))
elif grep -q "^error: chain $broken_chain: break after" "$build/trace_broken.log"; then
  echo "self-test: the trace fails as it should:"
  grep '^error:' "$build/trace_broken.log" | head -3
else
  echo "self-test: the trace failed, but not with a break on chain $broken_chain:"
  grep '^error:' "$build/trace_broken.log" | head -5
  failures=$((failures + 1))
fi

build_bench "$build/broken.v" "$build"
run_bench "$build" "$build/chains.args"
failing=$(grep -E '^chain [0-9]+: length .*: FAIL$' "$build/shift.log" | sed -E 's/^chain ([0-9]+):.*/\1/' | tr '\n' ' ')
result=$(grep -E '^SCAN (PASS|FAIL)$' "$build/shift.log" || echo "no result")
unknown=$(grep -E "^chain $broken_chain: length" "$build/shift.log" | sed -E 's/.* ([0-9]+) unknown.*/\1/')
if [[ $four_state -eq 1 && ${unknown:-0} -eq 0 ]]; then
  echo "self-test: the four-state simulation saw no unknown scan_out on chain $broken_chain"
  failures=$((failures + 1))
elif [[ $result == "SCAN FAIL" && $failing == "$broken_chain " ]]; then
  echo "self-test: the simulation fails on chain $broken_chain alone, as it should"
else
  echo "self-test: the simulation gave '$result' with failing chains '$failing'"
  failures=$((failures + 1))
fi

if [[ $failures -eq 0 ]]; then
  echo "SELF-TEST PASS"
else
  echo "SELF-TEST FAIL"
  exit 1
fi
