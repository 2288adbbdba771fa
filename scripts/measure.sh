#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/measure.sh [--out DIR] [TEST ...]"
  exit 2
}

out=build/measure
tests=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    -*) usage ;;
    *) tests+=("$1") ;;
  esac
  shift
done
[ ${#tests[@]} -gt 0 ] || tests=(iteration_maps throughput ingress_figures)

fail() {
  echo "measure: FAIL, $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in verilator python3 md5sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's SRAM models cannot be found"
[ -f design.json ] || fail "missing design.json"

mkdir -p "$out/models"
rm -rf "$out/obj" "$out"/*.log

# MODELS
# The kit's SRAM models OR new data into the old word, so their copies here write plainly.
for macro in fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram7_2048x39 fakeram_256x64; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/models/$macro.v" || fail "no kit model of $macro"
  grep -q 'mem\[addr_in\] <= (wd_in);' "$out/models/$macro.v" || fail "the write of $macro could not be corrected"
done

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') ||
  fail "design.json could not be read"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done
md5sum $files > "$out/sources.md5"
echo "measure: commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown)," \
  "$(git status --porcelain -- rtl tb 2> /dev/null | wc -l) files of rtl/ and tb/ changed against it"

# COMPILE
start=$SECONDS
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ldpc_cluster_tb -Mdir "$out/obj" -o bench "$out"/models/*.v tb/models/fakeregfile_64x64.v \
  scripts/checks/icg_model.sv $files > "$out/build.log" 2>&1
[ -x "$out/obj/bench" ] || fail "verilator did not build the bench (log $out/build.log)"
echo "measure: bench built in $((SECONDS - start)) s"

# RUNS
failures=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$SECONDS
  "$out/obj/bench" +test=$test +period_ns=1 > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$(grep -v '^-' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict=FAIL
    failures=$((failures + 1))
  else
    verdict=PASS
  fi
  echo "measure: $test $verdict in $((SECONDS - start)) s (log $log)"
  grep -E "^FIGURE|BENCH FAIL" "$log" | head -n 40 | sed 's/^/  /'
done

[ $failures -eq 0 ] || fail "$failures of ${#tests[@]} tests failed"
echo "measure: PASS"
