#!/usr/bin/env bash
# Usage: scripts/power.sh [DATABASE NETLIST SPEF]; the defaults are the final
# stage's views, and POWER_DB, POWER_NETLIST and POWER_SPEF override them.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-${POWER_DB:-build/riom_tpu/final/riom_tpu.odb}}
netlist=${2:-${POWER_NETLIST:-build/riom_tpu/final/riom_tpu.v}}
spef=${3:-${POWER_SPEF:-build/riom_tpu/final/riom_tpu_slow.spef}}
work=${POWER_WORK:-build/power}
threads=${THREADS:-3}
tests=(workload partial idle)

mkdir -p $work
lines=()
failures=0

say() {
  lines+=("$1")
  echo "$1"
}

fail() {
  failures=$((failures + 1))
  say "FAIL  $1"
}

finish() {
  printf '%s\n' "${lines[@]}" > $work/power.rpt
  echo "written to $work/power.rpt"
  exit $((failures > 0))
}

stop() {
  fail "$1"
  finish
}

# INPUTS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
macro_models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
              $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
bench=(tb/riom_tpu_tb.sv tb/tpu_model.sv tests/power_dump.sv tests/power_dump.vlt)

say "Riom-TPU power at slow_1p08V_125C, mode func"
say "database $database"
say "netlist  $netlist"
say "spef     $spef"
for file in "$database" "$netlist" "$spef" $cell_lib $macro_lib "${macro_models[@]}" "${bench[@]}"; do
  [ -s "$file" ] || stop "missing or empty file $file"
done
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# GATE-LEVEL BENCH
# The bench needs Verilator, because Icarus does not take its unpacked
# structs. The kit's cell models do not run in Verilator (their flops read
# nets that only the specify blocks drive), so zero-delay models are made
# from the Liberty functions instead.
python3 scripts/power_cells.py $cell_lib "$netlist" $work/cells.v || stop "no cell models for $netlist"

stamp=$( { cat $work/cells.v "$netlist" "${macro_models[@]}" "${bench[@]}"; } | sha256sum | cut -c1-64)
if [ -x $work/obj/power_dump ] && [ "$stamp" = "$(cat $work/obj/inputs.sha256 2>/dev/null)" ]; then
  say "bench build: up to date"
else
  rm -rf $work/obj
  SECONDS=0
  timeout 3600 verilator --binary --timing --trace -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module power_dump -Itb --timescale 1ns/1ps -Mdir $work/obj -o power_dump \
    tests/power_dump.vlt $work/cells.v "${macro_models[@]}" "$netlist" tb/riom_tpu_tb.sv tests/power_dump.sv > $work/build.log 2>&1 \
    || { tail -20 $work/build.log; stop "the gate-level bench did not build, see $work/build.log"; }
  echo $stamp > $work/obj/inputs.sha256
  say "bench build: $SECONDS s"
fi

# RUNS
# Each run goes once to the end for its verdict and its window, then again
# with the activity of the DUT recorded over exactly that window.
run_all() {
  local pass=$1
  local pids=()
  for test in "${tests[@]}"; do
    mkdir -p $work/$test
    local options=(+test=$test +period_ns=$period)
    if [ $pass = dump ]; then
      rm -f $work/$test/activity.vcd
      options+=(+dump_file=$work/$test/activity.vcd +dump_from_ns=${start[$test]} +dump_to_ns=${end[$test]})
    fi
    (
      TIMEFORMAT=%R
      { time timeout 900 $work/obj/power_dump "${options[@]}" > $work/$test/$pass.log 2>&1; } 2> $work/$test/$pass.seconds
    ) &
    pids+=($!)
  done
  local index=0
  for test in "${tests[@]}"; do
    wait ${pids[$index]}
    status[$test]=$?
    index=$((index + 1))
  done
}

declare -A status start end
run_all verdict
for test in "${tests[@]}"; do
  log=$work/$test/verdict.log
  start[$test]=$(sed -n 's/^FIGURE load_start_ns \([0-9]*\)$/\1/p' $log | head -1)
  end[$test]=$(sed -n 's/^FIGURE load_end_ns \([0-9]*\)$/\1/p' $log | head -1)
  first_failure=$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' $log)
  say "$test run: $(cat $work/$test/verdict.seconds) s, exit ${status[$test]}, $(grep -c '^BENCH FAIL' $log) bench failures"
  if [ ${status[$test]} -ne 0 ] || [ -n "$first_failure" ] || ! grep -q '^BENCH PASS$' $log; then
    fail "$test simulation on the netlist: ${first_failure:-no BENCH PASS}"
  fi
  if [ -z "${start[$test]}" ] || [ -z "${end[$test]}" ] || [ ${end[$test]} -le ${start[$test]} ]; then
    stop "$test printed no measured window, see $log"
  fi
done

run_all dump
for test in "${tests[@]}"; do
  log=$work/$test/dump.log
  vcd=$work/$test/activity.vcd
  say "$test activity run: $(cat $work/$test/dump.seconds) s, $(du -m $vcd 2>/dev/null | cut -f1) MB of VCD"
  grep -q "^DUMP to_ns ${end[$test]}$" $log || stop "$test did not record its window, see $log"
  grep -q "^FIGURE load_start_ns ${start[$test]}$" $log || stop "$test window moved between its two runs"

  # A VCD that stops early would still annotate every declared pin, so its
  # first and last times are held to the window.
  [ "$(grep -m1 -o '\$timescale *[0-9a-z]* *\$end' $vcd | tr -d ' ')" = '$timescale1ps$end' ] \
    || stop "$vcd is not in picoseconds"
  first=$(awk '/^#[0-9]+$/ {print substr($0, 2); exit}' $vcd)
  last=$(tail -c 65536 $vcd | awk '/^#[0-9]+$/ {time = substr($0, 2)} END {print time}')
  if [ "$first" != "${start[$test]}000" ] || [ "$last" != "${end[$test]}000" ]; then
    stop "$vcd covers ${first:-nothing} to ${last:-nothing} ps, not the window ${start[$test]} to ${end[$test]} ns"
  fi
done

# POWER
# One OpenROAD session for each workload on one thread each, then the clock
# gating count.
pids=()
for test in "${tests[@]}"; do
  (
    export POWER_OUT=$work/$test POWER_DB=$database POWER_SPEF=$spef POWER_LIBS="$cell_lib $macro_lib"
    export POWER_VCD=$work/$test/activity.vcd POWER_SCOPE=power_dump/bench/dut POWER_THREADS=1
    rm -f $POWER_OUT/figures.txt
    TIMEFORMAT=%R
    { time openroad -threads 1 -no_init -no_splash -exit scripts/power.tcl > $POWER_OUT/power.log 2>&1; } 2> $POWER_OUT/power.seconds
  ) &
  pids+=($!)
done
declare -A figure share
index=0
for test in "${tests[@]}"; do
  wait ${pids[$index]}
  code=$?
  index=$((index + 1))
  log=$work/$test/power.log
  say "$test power: $(cat $work/$test/power.seconds) s"
  missing=$(grep -cE '^\[WARNING STA-[0-9]+\] .* not found\.' $log)
  if [ $missing -gt 0 ]; then
    fail "$test session: the SDC or SPEF names $missing objects that the database lacks, see $log"
  fi
  [ $code -eq 0 ] && [ -s $work/$test/figures.txt ] || stop "report_power gave no figures for $test, see $log"
  while read -r name value; do
    figure[$test.$name]=$value
  done < $work/$test/figures.txt
done
GATING_DB=$database openroad -threads 1 -no_init -no_splash -exit scripts/check_gating.tcl > $work/gating.log 2>&1

# RESULTS
percent() {
  awk -v part="$1" -v whole="$2" 'BEGIN {printf "%.2f", 100 * part / whole}'
}

say ""
say "$(printf '%-9s %9s %9s %7s %8s' run from_ns to_ns clocks vcd_pins)"
for test in "${tests[@]}"; do
  clocks=$(awk -v window=$((end[$test] - start[$test])) -v period=$period 'BEGIN {printf "%d", window / period}')
  share[$test]=$(percent ${figure[$test.annotated_pins]} ${figure[$test.pins]})
  say "$(printf '%-9s %9d %9d %7d %7.1f%%' $test ${start[$test]} ${end[$test]} $clocks ${share[$test]})"
done

# The clock trees are OpenSTA's clock group: tree buffers, clock gates and
# the capture clock multiplexers. Flop clock pins count as sequential.
say ""
say "$(printf '%-9s %9s %9s %9s %9s %9s %9s %10s' run total_mw cells_mw macros_mw clock_mw seq_mw comb_mw cells/full)"
for test in "${tests[@]}"; do
  say "$(printf '%-9s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.1f%%' $test ${figure[$test.total_mw]} ${figure[$test.cells_mw]} \
    ${figure[$test.macros_mw]} ${figure[$test.clock_mw]} ${figure[$test.sequential_mw]} ${figure[$test.combinational_mw]} \
    $(percent ${figure[$test.cells_mw]} ${figure[workload.cells_mw]}))"
done
say ""

judge() {
  local name=$1 value=$2 relation=$3 limit=$4
  if awk -v value=$value -v limit=$limit "BEGIN {exit !(value $relation limit)}"; then
    say "PASS  $name $value% (limit $relation $limit%)"
  else
    fail "$name $value% (limit $relation $limit%)"
  fi
}

for test in "${tests[@]}"; do
  judge "$test pins with activity from the VCD" ${share[$test]} '>=' 90
done
drivers=$((figure[workload.unannotated_drivers] + figure[workload.partial_drivers]))
if [ $drivers -eq 0 ]; then
  say "PASS  every driver has its parasitics from the SPEF"
else
  fail "$drivers drivers without full parasitics from the SPEF"
fi
idle=$(percent ${figure[idle.cells_mw]} ${figure[workload.cells_mw]})
partial=$(percent ${figure[partial.cells_mw]} ${figure[workload.cells_mw]})
judge "idle/full standard-cell power" $idle '<=' 15
judge "partial/full standard-cell power" $partial '<=' 55
judge "shared power C (idle standard cells of full load)" $idle '<=' 10

counts=$(sed -n 's/^flops \([0-9]*\), behind a clock gate \([0-9]*\) ([0-9.]*%), ungated \([0-9]*\)$/\1 \2 \3/p' $work/gating.log)
if [ -z "$counts" ]; then
  fail "the clock gating check gave no count, see $work/gating.log"
else
  read -r flops gated ungated <<< "$counts"
  judge "flops behind clock gates ($gated of $flops, $ungated ungated against about 150 planned)" $(percent $gated $flops) '>=' 90
fi

finish
