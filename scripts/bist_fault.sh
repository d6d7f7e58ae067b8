#!/usr/bin/env bash
# Usage: scripts/bist_fault.sh [NETLIST]; plants the faults of tests/cases/bist_*
# in one macro's simulation model and runs memory BIST on the RTL of
# design.json, or on NETLIST if given. BIST_FAULT_CASES overrides the cases
# and BIST_FAULT_WORK the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${BIST_FAULT_WORK:-build/bist_fault}
cases=${BIST_FAULT_CASES:-tests/cases/bist_stuck_bit.txt tests/cases/bist_address_fault.txt}
mkdir -p $work
if [ $# -gt 0 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# FAULT MODEL
# The kit's behavioural core is copied into the build folder with an address
# map and a data-bit override on every array access, chosen by plusargs.
# Its inputs are also seen 50 ps late and DOUT changes 100 ps after the clock.
# Without delays the macro clocks of a routed netlist pass more buffers than
# the pin registers' clocks, and the macro would take the next address.
python3 - "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $work/sram_fault.v <<'PY'
import re, sys

text = open(sys.argv[1]).read()

hooks = '''
// PLANTED FAULT
reg     fault_stuck;
reg     fault_alias;
integer fault_bit;
integer fault_value;
integer fault_address;
integer fault_target;

initial begin : plant
    string here;
    string macro;
    string kind;
    string suffix;
    int    cut;
    fault_stuck = 1'b0;
    fault_alias = 1'b0;
    here = $sformatf("%m");
    cut = 0;
    for (int i = 0; i < here.len(); i++)
        if (here[i] == ".") cut = i;
    here = here.substr(0, cut - 1);
    if ($value$plusargs("fault_macro=%s", macro) && $value$plusargs("fault_kind=%s", kind)) begin
        suffix = {".", macro, ".i_SRAM_2P_behavioral_bm_bist"};
        if (here.len() > suffix.len() && here.substr(here.len() - suffix.len(), here.len() - 1) == suffix) begin
            if (kind == "stuck" && $value$plusargs("fault_bit=%d", fault_bit)
                && $value$plusargs("fault_value=%d", fault_value)) begin
                fault_stuck = 1'b1;
                $display("FAULT PLANTED %s data bit %0d stuck at %0d", here, fault_bit, fault_value);
            end else if (kind == "alias" && $value$plusargs("fault_address=%d", fault_address)
                         && $value$plusargs("fault_target=%d", fault_target)) begin
                fault_alias = 1'b1;
                $display("FAULT PLANTED %s address %0d decodes as %0d", here, fault_address, fault_target);
            end
        end
    end
end

function [P_ADDR_WIDTH-1:0] fault_map(input [P_ADDR_WIDTH-1:0] address);
    fault_map = (fault_alias && address == fault_address) ? fault_target : address;
endfunction

function [P_DATA_WIDTH-1:0] fault_data(input [P_DATA_WIDTH-1:0] data);
    fault_data = data;
    if (fault_stuck)
        fault_data[fault_bit] = fault_value;
endfunction
'''

text, declared = re.subn(r'(reg \[P_DATA_WIDTH-1:0\]\s+mem_arr\s*\[[^\]]*\];)', lambda m: m.group(1) + hooks, text)
text, indexed = re.subn(r'mem_arr\[([AB])_ADDR_MUX\]', r'mem_arr[fault_map(\1_ADDR_MUX)]', text)
text, driven = re.subn(r'assign\s+([AB])_DOUT\s*=\s*dr_([ab])_r\s*;', r'assign #(0.1) \1_DOUT = fault_data(dr_\2_r);', text)
text, sampled = re.subn(r'assign\s+([AB])_(ADDR|DIN|BM|MEN|WEN|REN)_MUX\s*=', r'assign #(0.05) \1_\2_MUX =', text)
if (declared, indexed, driven, sampled) != (1, 8, 2, 12):
    sys.exit(f"the kit's SRAM model has changed: {declared} declarations, {indexed} array accesses, "
             f"{driven} outputs, {sampled} inputs")
open(sys.argv[2], "w").write("`timescale 1ns/1ps\n" + text)
PY

iverilog -g2012 -DFUNCTIONAL -o $work/bist.vvp -s bist_fault_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $work/sram_fault.v \
  "${design[@]}" tests/bist_fault_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "BIST FAULT FAIL the simulation did not build"; exit 1; }

# RUNS
# Each run must end in a BIST_STATUS line and leave BIST. The fault-free run
# passes both engines. A case fails the engine of its macro and passes the
# other one.
failed=0

run() {
  local name=$1 expect=$2
  shift 2
  local log=$work/$name.log
  timeout 1800 vvp -n $work/bist.vvp "$@" > $log 2>&1 || true
  local planted status
  planted=$(grep -c "^FAULT PLANTED" $log || true)
  status=$(sed -n 's/^BIST_STATUS \([01]\{5\}\)$/\1/p' $log | tail -1)
  if [ -z "$status" ]; then
    echo "BIST FAULT FAIL $name: no BIST_STATUS line, see $log"
    failed=1
    return
  fi
  if ! grep -q "^BIST_EXIT 0[01]\{4\}$" $log; then
    echo "BIST FAULT FAIL $name: BIST still active after the exit sequence, see $log"
    failed=1
    return
  fi
  local wanted=1
  [ "$expect" = none ] && wanted=0
  if [ "$planted" -ne $wanted ]; then
    echo "BIST FAULT FAIL $name: fault planted in $planted macros, expected $wanted"
    failed=1
    return
  fi
  # Status bits, MSB first: active, FAIL 1, DONE 1, FAIL 0, DONE 0
  local result0 result1
  result0=$([ "${status:4:1}" = 1 ] && { [ "${status:3:1}" = 1 ] && echo fail || echo pass; } || echo "not done")
  result1=$([ "${status:2:1}" = 1 ] && { [ "${status:1:1}" = 1 ] && echo fail || echo pass; } || echo "not done")
  local want0=pass want1=pass
  [ "$expect" = 0 ] && want0=fail
  [ "$expect" = 1 ] && want1=fail
  if [ "$result0" = "$want0" ] && [ "$result1" = "$want1" ]; then
    echo "BIST FAULT ok $name: engine 0 $result0, engine 1 $result1"
  else
    echo "BIST FAULT FAIL $name: engine 0 $result0 (expected $want0), engine 1 $result1 (expected $want1)"
    failed=1
  fi
}

run fault_free none

# CASES
# One key and value a line: macro (instance path below the top), kind (stuck
# or alias), then bit and value, or address and target.
number() {
  [[ $1 =~ ^(0x[0-9a-fA-F]+|[0-9]+)$ ]] && [ $(($1)) -le $2 ]
}

for case_file in $cases; do
  name=$(basename "$case_file" .txt)
  if [ ! -f "$case_file" ]; then
    echo "BIST FAULT FAIL $name: no case file $case_file"
    failed=1
    continue
  fi
  unset field
  declare -A field=()
  bad=""
  while read -r key value rest; do
    case "$key" in
      ""|"#"*) ;;
      macro|kind|bit|value|address|target) field[$key]=$value ;;
      *) : "${bad:=unknown key $key}" ;;
    esac
  done < "$case_file"
  macro=${field[macro]:-}
  engine=$(sed -n 's/^g_engine\[\([01]\)\]\..*u_macro$/\1/p' <<< "$macro")
  [ -z "$engine" ] && : "${bad:=macro '$macro' is not a macro instance of an engine}"
  case "${field[kind]:-}" in
    stuck)
      number "${field[bit]:-}" 31 && number "${field[value]:-}" 1 || : "${bad:=a stuck bit needs bit 0 to 31 and value 0 or 1}"
      args=(+fault_bit=$((${field[bit]:-0})) +fault_value=$((${field[value]:-0}))) ;;
    alias)
      number "${field[address]:-}" 255 && number "${field[target]:-}" 255 || : "${bad:=an alias needs address and target 0 to 255}"
      args=(+fault_address=$((${field[address]:-0})) +fault_target=$((${field[target]:-0})))
      [ "${args[0]#*=}" = "${args[1]#*=}" ] && : "${bad:=address and target are the same}" ;;
    *) : "${bad:=kind '${field[kind]:-}' is neither stuck nor alias}" ;;
  esac
  if [ -n "$bad" ]; then
    echo "BIST FAULT FAIL $name: $bad"
    failed=1
    continue
  fi
  run "$name" "$engine" +fault_macro="$macro" +fault_kind="${field[kind]}" "${args[@]}"
done

if [ $failed -ne 0 ]; then
  echo "BIST FAULT FAIL"
  exit 1
fi
echo "BIST FAULT PASS"
