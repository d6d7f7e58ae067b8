#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [netlist or source files]; with no argument the RTL
# of design.json is simulated.
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/xcheck
mkdir -p $work
if [ $# -gt 0 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -DFUNCTIONAL -o $work/xcheck.vvp -s xcheck_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "${design[@]}" tests/xcheck_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "XCHECK FAIL the simulation did not build"; exit 1; }
timeout 600 vvp -n $work/xcheck.vvp | tee $work/run.log
grep -q "^XCHECK PASS" $work/run.log
