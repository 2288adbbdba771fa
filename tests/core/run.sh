#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core
cd "$root"
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1
mkdir -p "$build/models" "$build/vectors"

# Run-time copies of the kit's SRAM models with plain writes, since the kit's copies OR new
# data into the old word.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$build/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$macro.v"
done

vectors() {
  local name=$1
  shift
  python3 model/ldpc_model.py core-vectors --out "$build/vectors/$name" "$@" > /dev/null
}

vectors bg1_384_random_2 --bg 1 --zc 384 --rows 46 --iter-max 2 --seed 3 --channel random
vectors bg1_384_random_4 --bg 1 --zc 384 --rows 46 --iter-max 4 --seed 3 --channel random
vectors bg1_384_awgn --bg 1 --zc 384 --rows 46 --iter-max 8 --seed 1 --ebn0 2.0
vectors bg2_52_awgn --bg 2 --zc 52 --rows 42 --iter-max 8 --seed 2 --ebn0 1.5
vectors bg2_52_full --bg 2 --zc 52 --rows 42 --iter-max 6 --seed 4 --channel full_range
vectors bg1_16_awgn --bg 1 --zc 16 --rows 46 --iter-max 8 --seed 5 --ebn0 2.0
vectors bg1_16_short --bg 1 --zc 16 --rows 4 --iter-max 5 --seed 6 --channel random
vectors bg2_72_awgn --bg 2 --zc 72 --rows 12 --iter-max 8 --seed 7 --ebn0 3.0

verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Mdir "$build/obj" --timescale 1ns/1ps --top-module ldpc_core_tb \
  rtl/common/clock_gate.sv rtl/common/sram_sp.sv rtl/common/rf_1r1w.sv \
  rtl/test/march_engine.sv rtl/test/core_bist.sv rtl/core/*.sv \
  "$build"/models/fakeram*.v tb/models/fakeregfile_64x64.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/core/ldpc_core_tb.sv > "$build/build.log"

run() {
  "$build/obj/Vldpc_core_tb" "$@" | tee -a "$build/run.log" | grep -v '^- '
}

: > "$build/run.log"
run +first="$build/vectors/bg1_384_random_2" +second="$build/vectors/bg1_384_random_4"
run +first="$build/vectors/bg1_384_awgn" +gaps +bist +abort=5000
run +first="$build/vectors/bg2_52_awgn" +second="$build/vectors/bg2_52_full" +reload +gaps
run +first="$build/vectors/bg1_16_awgn" +second="$build/vectors/bg1_16_short" +reload
run +first="$build/vectors/bg2_72_awgn"
! grep -q 'CORE FAIL' "$build/run.log"
