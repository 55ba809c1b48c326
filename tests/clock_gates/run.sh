#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-check}
out=${GATE_OUT:-$root/build/clock_gates}
jobs=${GATE_JOBS:-2}
run_timeout=${GATE_TIMEOUT:-300}

fail() {
  echo "GATE FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
cd "$root"
[ -f designs/aec_top.json ] || fail "designs/aec_top.json not found"

# BENCH SETTINGS
# The design's file list, the bench's runs and the clock period come from the design file that
# sign-off reads, so this run follows any change to the bench list.
settings=$(python3 - << 'EOF'
import json
design = json.load(open("designs/aec_top.json"))
print(" ".join(design["files"]))
print(design["bench"]["top"], design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
EOF
) || fail "designs/aec_top.json cannot be read"
rtl=$(echo "$settings" | sed -n 1p)
bench_top=$(echo "$settings" | sed -n 2p | cut -d ' ' -f 1)
period=$(echo "$settings" | sed -n 2p | cut -d ' ' -f 2)
mapfile -t runs < <(echo "$settings" | sed -n '3,$p')
[ ${#runs[@]} -gt 0 ] || fail "the design file lists no bench run"

# Sign-off's bench build, with the gate checker and the idle trace bound in
build() {
  local tree=$1 obj=$2 log=$3 files=()
  for file in $rtl; do files+=("$tree/$file"); done
  verilator ${GATE_TRACE:+--trace} --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$obj" --cc --main --exe --prefix Vbench \
    --top-module "$bench_top" -o bench --x-initial unique --x-assign unique --output-groups "$jobs" \
    -Itb -Irtl sim/icg_model.v sim/fakeram7_128x64.v sim/fakeram7_256x32.v sim/fakeram_256x128.v \
    "${files[@]}" tb/aec_tb.sv tests/clock_gates/gate_check.sv tests/clock_gates/idle_trace.sv > "$log" 2>&1 \
    && make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$log" 2>&1
}

# A run passes when the bench ends in BENCH PASS, no gate fails and the summary names a judged gate.
judge() {
  local log=$1 status=$2
  [ "$status" -eq 124 ] && { echo "timed out after $run_timeout s"; return 1; }
  grep -q '^GATE FAIL' "$log" && { grep -m 1 '^GATE FAIL' "$log"; return 1; }
  grep -qE '^BENCH FAIL|%Error' "$log" && { grep -m 1 -E '^BENCH FAIL|%Error' "$log"; return 1; }
  [ "$status" -eq 0 ] || { echo "exit status $status"; return 1; }
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] || { echo "no BENCH PASS"; return 1; }
  grep -qE '^GATE SUMMARY: [0-9]+ partition gates and [0-9]+ CMAC gates judged, 0 failures' "$log" \
    || { echo "no gate summary"; return 1; }
  grep -qE '^GATE SUMMARY: 0 partition gates and 0 CMAC' "$log" && { echo "no gate judged"; return 1; }
  return 0
}

run_bench() {
  local binary=$1 log=$2 plusargs=$3 status=0
  timeout "$run_timeout" "$binary" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  judge "$log" "$status"
}

# BUILD
[ "$mode" = check ] || [ "$mode" = idle ] || fail "unknown mode $mode, not check or idle"
[ "$mode" = idle ] && GATE_TRACE=1
rm -rf "$out"
mkdir -p "$out/logs"
build "$root" "$out/obj" "$out/build.log" || fail "bench build failed (see $out/build.log)"

# IDLE ACTIVITY
# The workload run traced from the shared gate's close after its last frame (one close after the
# clear pass and one after each frame), for the activity of the top's own logic in idle.
if [ "$mode" = idle ]; then
  [ -f tests/cases/workload/count.hex ] || fail "tests/cases/workload/count.hex not found"
  frames=$(grep -v '^//' tests/cases/workload/count.hex | head -n 1)
  [[ $frames =~ ^[0-9a-fA-F]+$ ]] || fail "unparsed frame count '$frames' in tests/cases/workload/count.hex"
  after=$((16#$frames + 1))
  run_bench "$out/obj/bench" "$out/idle.log" "+test=workload +idle_trace=$out/idle.vcd +idle_trace_after=$after" \
    || fail "the traced workload run failed (see $out/idle.log)"
  python3 tests/clock_gates/idle_activity.py --trace "$out/idle.vcd" \
    --period-ps "$(python3 -c "print($period * 1000)")" || exit 1
  exit 0
fi

# RUNS ON THE RTL
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  if verdict=$(run_bench "$out/obj/bench" "$out/logs/$name.log" "$plusargs"); then
    echo "PASS $name: $(grep -m 1 '^GATE SUMMARY' "$out/logs/$name.log" | cut -d ' ' -f 3-)"
  else
    echo "FAIL $name: $verdict (see $out/logs/$name.log)"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "a bench run failed the clock gate check"

# BAD INPUTS
# Each case under tests/cases/clock_gate_* is a patch of the RTL that must fail the workload run on
# the gate failure that its expect file names.
for folder in tests/cases/clock_gate_*; do
  [ -d "$folder" ] || fail "no bad input under tests/cases/clock_gate_*"
  case=$(basename "$folder")
  tree="$out/$case"
  mkdir -p "$tree"
  cp -r rtl "$tree/"
  patch -s -p1 -d "$tree" < "$folder/rtl.patch" || fail "$case: the patch does not apply"
  build "$tree" "$tree/obj" "$tree/build.log" || fail "$case: bench build failed (see $tree/build.log)"
  expected=$(cat "$folder/expect")
  if verdict=$(run_bench "$tree/obj/bench" "$tree/workload.log" "+test=workload"); then
    fail "$case: the check passed a bad input (see $tree/workload.log)"
  fi
  line=$(grep -m 1 '^GATE FAIL' "$tree/workload.log")
  echo "$line" | grep -qE "$expected" || fail "$case: failed, but not on '$expected': $verdict"
  echo "PASS $case: failed as it must: $line"
done
echo "GATE PASS"
