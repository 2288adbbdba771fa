# SRAM MODELS
# Run-time copies of the kit's SRAM models with plain writes, since the kit's copies OR new
# data into the old word.
core_ram_models() {
  local out=$1 macro
  for macro in fakeram_256x128 fakeram7_256x32; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/$macro.v" || return 1
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || return 1
  done
}

# VECTOR SETS
core_vector_sets=(
  "bg1_384_random_2 --bg 1 --zc 384 --rows 46 --iter-max 2 --seed 3 --channel random"
  "bg1_384_random_4 --bg 1 --zc 384 --rows 46 --iter-max 4 --seed 3 --channel random"
  "bg1_384_awgn --bg 1 --zc 384 --rows 46 --iter-max 8 --seed 1 --ebn0 2.0"
  "bg2_52_awgn --bg 2 --zc 52 --rows 42 --iter-max 8 --seed 2 --ebn0 1.5"
  "bg2_52_full --bg 2 --zc 52 --rows 42 --iter-max 6 --seed 4 --channel full_range"
  "bg1_16_awgn --bg 1 --zc 16 --rows 46 --iter-max 8 --seed 5 --ebn0 2.0"
  "bg1_16_short --bg 1 --zc 16 --rows 4 --iter-max 5 --seed 6 --channel random"
  "bg2_72_awgn --bg 2 --zc 72 --rows 12 --iter-max 8 --seed 7 --ebn0 3.0"
  "bg2_40_layered --bg 2 --zc 40 --lanes 8 --rows 12 --iter-max 3 --seed 31 --channel random --schedule random"
  "bg1_36_layered --bg 1 --zc 36 --lanes 12 --rows 8 --iter-max 2 --seed 32 --channel random --schedule random"
  "bg2_64_last_0 --bg 2 --zc 64 --rows 5 --iter-max 2 --seed 21 --channel random --schedule random --last-column 0"
  "bg2_64_last_1 --bg 2 --zc 64 --rows 5 --iter-max 2 --seed 22 --channel random --schedule random --last-column 1"
  "bg2_64_last_2 --bg 2 --zc 64 --rows 5 --iter-max 2 --seed 23 --channel random --schedule random --last-column 2"
)

core_vectors() {
  local out=$1 entry
  for entry in "${core_vector_sets[@]}"; do
    python3 model/ldpc_model.py core-vectors --out "$out/${entry%% *}" ${entry#* } > /dev/null || return 1
  done
}

# RUNS
# Plusargs of one simulation each, with vector sets by name. The bg2_64_last sets run without gaps,
# so that their first LLR word follows the last schedule entry directly.
core_runs=(
  "+first=bg1_384_random_2 +second=bg1_384_random_4"
  "+first=bg1_384_awgn +gaps +bist +abort=5000 +second=bg2_40_layered +reload"
  "+first=bg2_52_awgn +second=bg2_52_full +reload +gaps"
  "+first=bg1_16_awgn +second=bg1_16_short +reload"
  "+first=bg2_72_awgn +second=bg2_64_last_0 +reload"
  "+first=bg1_36_layered +second=bg2_64_last_1 +reload"
  "+first=bg2_64_last_2"
)

core_plusargs() {
  local vectors=$1 run=$2
  run=${run//+first=/+first=$vectors/}
  echo "${run//+second=/+second=$vectors/}"
}
