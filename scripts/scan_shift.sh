#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh DATABASE; shifts every scan chain of its netlist.
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/scan_shift
mkdir -p $work
echo "write_verilog $work/netlist.v" | openroad -no_init -no_splash -exit -db "$1" > $work/netlist.log 2>&1

iverilog -g2012 -DFUNCTIONAL -o $work/scan.vvp -s scan_shift_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $work/netlist.v tests/scan_shift_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "SCAN FAIL the simulation did not build"; exit 1; }
timeout 1200 vvp -n $work/scan.vvp | tee $work/run.log
grep -q "^SCAN PASS" $work/run.log
