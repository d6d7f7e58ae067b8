#!/usr/bin/env bash
# Usage: scripts/ir.sh [DATABASE SPEF]; the activity of each workload comes
# from the runs of scripts/power.sh in POWER_WORK.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-${IR_DB:-build/riom_tpu/final/riom_tpu.odb}}
spef=${2:-${IR_SPEF:-build/riom_tpu/final/riom_tpu_slow.spef}}
power_work=${POWER_WORK:-build/power}
work=${IR_WORK:-build/ir}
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
  printf '%s\n' "${lines[@]}" > $work/ir.rpt
  echo "written to $work/ir.rpt"
  exit $((failures > 0))
}

stop() {
  fail "$1"
  finish
}

# LIMITS
# The requirements allow 2% per rail at 1.25 times full-load power, and the
# locked sign-off limit gives the block 1.6% at full load. IR_LIMIT_PCT can
# only tighten the first.
factor=1.25
limit=2.0
block_limit=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\) *$/\1/p' signoff/riom_tpu.limits.toml)
[ -n "$block_limit" ] || stop "no ir_drop_pct in signoff/riom_tpu.limits.toml"
if [ -n "${IR_LIMIT_PCT:-}" ]; then
  awk -v asked=$IR_LIMIT_PCT -v limit=$limit 'BEGIN {exit !(asked > 0 && asked <= limit)}' \
    || stop "IR_LIMIT_PCT $IR_LIMIT_PCT is not a tighter limit than $limit%"
  limit=$IR_LIMIT_PCT
fi

# INPUTS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

say "Riom-TPU static IR drop at slow_1p08V_125C, mode func"
say "database $database"
say "spef     $spef"
say "activity $power_work"
for file in "$database" "$spef" $cell_lib $macro_lib $power_work/power.rpt; do
  [ -s "$file" ] || stop "missing or empty file $file"
done
for test in "${tests[@]}"; do
  [ -s $power_work/$test/activity.vcd ] && [ -s $power_work/$test/figures.txt ] \
    || stop "no activity or power figures for $test in $power_work/$test"
done
volts=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *; *$/\1/p' $cell_lib | head -1)
[ -n "$volts" ] || stop "no nom_voltage in $cell_lib"
say "supply   $volts V"

# SOLVES
# One session for each workload, each on one thread, with the same activity
# that scripts/power.sh annotated.
pids=()
for test in "${tests[@]}"; do
  mkdir -p $work/$test
  (
    export IR_OUT=$work/$test IR_DB=$database IR_SPEF=$spef IR_LIBS="$cell_lib $macro_lib" IR_VOLTS=$volts
    export IR_VCD=$power_work/$test/activity.vcd IR_SCOPE=power_dump/bench/dut IR_THREADS=1
    rm -f $IR_OUT/figures.txt $IR_OUT/*.voltage.csv
    TIMEFORMAT=%R
    { time timeout 1800 openroad -threads 1 -no_init -no_splash -exit scripts/ir.tcl > $IR_OUT/ir.log 2>&1; } 2> $IR_OUT/ir.seconds
  ) &
  pids+=($!)
done

declare -A figure
index=0
for test in "${tests[@]}"; do
  wait ${pids[$index]}
  code=$?
  index=$((index + 1))
  log=$work/$test/ir.log
  say "$test solve: $(cat $work/$test/ir.seconds) s"
  missing=$(grep -cE '^\[WARNING STA-[0-9]+\] .* not found\.' $log)
  [ $missing -eq 0 ] || fail "$test session: the SDC or SPEF names $missing objects that the database lacks, see $log"
  while read -r line; do
    say "  $line"
  done < <(grep -E '^\[(WARNING|ERROR) PSM-[0-9]+\]' $log | head -5)
  grep -qE '^\[(WARNING|ERROR) PSM-[0-9]+\]' $log && fail "$test: the solver warned, see $log"
  [ $code -eq 0 ] && [ -s $work/$test/figures.txt ] || stop "the IR solve gave no figures for $test, see $log"

  # The solver's own report gives the power it spread and the worst node.
  while read -r rail power drop; do
    figure[$test.$rail.power_mw]=$(awk -v watts=$power 'BEGIN {printf "%.2f", 1e3 * watts}')
    figure[$test.$rail.node_mv]=$(awk -v volts=$drop 'BEGIN {printf "%.2f", 1e3 * volts}')
  done < <(awk -F: '/^Net *:/ {net = $2; gsub(/ /, "", net)} /^Total power *:/ {power = $2 + 0}
    /^Worstcase IR drop *:/ {print net, power, $2 + 0}' $log)
  while read -r rail kind drop x y layer instance terminal; do
    [ "$kind" = worst ] || [ "$kind" = array ] || continue
    figure[$test.$rail.$kind]="$(awk -v volts=$drop 'BEGIN {printf "%.2f", 1e3 * volts}') $x $y $layer $instance $terminal"
  done < $work/$test/figures.txt
  for rail in VDD VSS; do
    [ -n "${figure[$test.$rail.node_mv]:-}" ] && [ -n "${figure[$test.$rail.worst]:-}" ] \
      || stop "$test: no solver report or worst pin for $rail, see $log"
  done

  # The solver must have spread the power that report_power gave for the
  # same activity, or the activity did not reach it.
  total=$(sed -n 's/^total_mw //p' $power_work/$test/figures.txt)
  for rail in VDD VSS; do
    awk -v solver=${figure[$test.$rail.power_mw]} -v total=$total 'BEGIN {exit !(solver > 0.99 * total && solver < 1.01 * total)}' \
      || fail "$test $rail: the solver spread ${figure[$test.$rail.power_mw]} mW, report_power gave $total mW"
  done
done

# RESULTS
# Static drop is linear in the currents, so the row at 1.25 times full load
# is the full-load solution scaled. The drop is the larger of the solver's
# worst node, which it prints to three digits, and the worst pin.
percent() {
  awk -v part="$1" -v whole="$2" 'BEGIN {printf "%.3f", 100 * part / whole / 1e3}'
}

say ""
say "$(printf '%-14s %-4s %9s %9s %8s %9s  %s' run rail power_mw drop_mv drop_pct array_mv 'worst pin (x y in um, layer, instance/pin)')"
for test in "${tests[@]}" scaled; do
  source=$test
  multiplier=1
  name=$test
  if [ $test = scaled ]; then
    source=workload
    multiplier=$factor
    name="workload x$factor"
  fi
  for rail in VDD VSS; do
    read -r pin x y layer instance terminal <<< "${figure[$source.$rail.worst]}"
    read -r array rest <<< "${figure[$source.$rail.array]:-- -}"
    read -r drop power array <<< "$(awk -v node=${figure[$source.$rail.node_mv]} -v pin=$pin -v array=$array \
      -v power=${figure[$source.$rail.power_mw]} -v factor=$multiplier 'BEGIN {
        printf "%.2f %.2f %s", (node > pin ? node : pin) * factor, power * factor, array == "-" ? "-" : sprintf("%.2f", array * factor)}')"
    figure[$test.$rail.drop_mv]=$drop
    say "$(printf '%-14s %-4s %9s %9s %8s %9s  %s %s %s %s/%s' "$name" $rail $power $drop $(percent $drop $volts) $array \
      $x $y $layer $instance $terminal)"
  done
done
say ""

judge() {
  local name=$1 value=$2 limit=$3
  if awk -v value=$value -v limit=$limit 'BEGIN {exit !(value <= limit)}'; then
    say "PASS  $name $value% (limit <= $limit%)"
  else
    fail "$name $value% (limit <= $limit%)"
  fi
}

for rail in VDD VSS; do
  judge "$rail drop at $factor times full-load power" $(percent ${figure[scaled.$rail.drop_mv]} $volts) $limit
  judge "$rail drop at full-load power, sign-off's limit for the block" $(percent ${figure[workload.$rail.drop_mv]} $volts) $block_limit
done

finish
