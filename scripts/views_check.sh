#!/usr/bin/env bash
# Usage: scripts/views_check.sh VIEWS_DIR OUT_DIR; FINAL_DB and the corner
# library lists (SLOW_LIBS, TYP_LIBS, FAST_LIBS) come from make.
set -uo pipefail
cd "$(dirname "$0")/.."

export VIEWS_DIR=$1
export VIEWS_OUT=$2
mkdir -p $VIEWS_OUT
failures=0

# Each session runs alone, and fails on an error, a warning or a missing
# verdict line.
run() {
  local name=$1
  shift
  local log=$VIEWS_OUT/$name.log
  echo "$name: $*"
  "$@" > $log 2>&1
  local code=$?
  grep -E '^(PASS|FAIL) ' $log
  local warnings=$(grep -cE '^\[?(WARNING|ERROR)|^Error|^Warning' $log)
  if [ $code -ne 0 ] || [ $warnings -gt 0 ] || ! grep -q '^PASS ' $log; then
    grep -m5 -E '^\[?(WARNING|ERROR)|^Error|^Warning' $log
    echo "$name: failed (exit $code, $warnings errors and warnings), see $log"
    failures=$((failures + 1))
  fi
}

for file in riom_tpu.lef riom_tpu_slow.lib riom_tpu_typ.lib riom_tpu_fast.lib riom_tpu.v riom_tpu_fill.v \
            riom_tpu_slow.spef riom_tpu_fast.spef func.sdc shift.sdc bist.sdc; do
  if [ ! -s $VIEWS_DIR/$file ]; then
    echo "FAIL  missing or empty view $VIEWS_DIR/$file"
    failures=$((failures + 1))
  fi
done

# FILL
# The netlist with fill holds the other one's cells and the fill cells.
cells=$(grep -cE '^ *sg13g2_[a-z0-9_]+ +[^ ]+ +\(' $VIEWS_DIR/riom_tpu.v)
cells_fill=$(grep -cE '^ *sg13g2_[a-z0-9_]+ +[^ ]+ +\(' $VIEWS_DIR/riom_tpu_fill.v)
fill=$(grep -cE '^ *sg13g2_fill_[0-9]+ ' $VIEWS_DIR/riom_tpu_fill.v)
echo "netlists: $cells cells without fill, $cells_fill with $fill fill cells"
if [ $fill -eq 0 ] || [ $((cells + fill)) -ne $cells_fill ] || [ $(grep -cE '^ *sg13g2_fill_[0-9]+ ' $VIEWS_DIR/riom_tpu.v) -ne 0 ]; then
  echo "FAIL  the netlists do not differ by the fill cells alone"
  failures=$((failures + 1))
fi

OPENROAD="openroad -threads 1 -no_init -no_splash -exit"
STA="sta -no_init -no_splash -exit"

VIEWS_CHECK=lef run lef $OPENROAD scripts/views_check.tcl
VIEWS_CHECK=liberty run liberty $STA scripts/views_check.tcl
for mode in func shift bist; do
  VIEWS_CHECK=timing VIEWS_MODE=$mode VIEWS_CORNER=slow VIEWS_LIBS="$SLOW_LIBS" run timing_${mode}_slow $STA scripts/views_check.tcl
done
VIEWS_CHECK=timing VIEWS_MODE=func VIEWS_CORNER=fast VIEWS_LIBS="$FAST_LIBS" run timing_func_fast $STA scripts/views_check.tcl

if [ $failures -gt 0 ]; then
  echo "views readback: $failures failed"
  exit 1
fi
echo "views readback: every view read without error"
