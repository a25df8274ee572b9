#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/engine"
build=${ENGINE_BUILD:-$root/build/unit/engine}
mkdir -p "$build"

rtl=(
  "$root/rtl/engine/cmul.v"
  "$root/rtl/engine/twiddle.v"
  "$root/rtl/engine/fft_agu.v"
  "$root/rtl/engine/fft_xbar.v"
  "$root/rtl/engine/fft_bfly.v"
  "$root/rtl/engine/fft_bfp.v"
  "$root/rtl/engine/fft_engine.v"
  "$root/rtl/lib/ram_256x32.v"
  "$root/rtl/lib/clock_gate.v"
  "$root/models/fakeram7_256x32.v"
  "$root/models/ICGx1_ASAP7_75t_R.v"
)
verilator_options=(--binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4)
status=0

# A run passes when its log has BENCH PASS and no failure or error line.
check() {
  local name=$1 log=$2
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|ERROR|%Error|Assertion failed" "$log"; then
    echo "$name: PASS"
  else
    echo "$name: FAIL, see $log"
    status=1
  fi
}

# MULTIPLIER
rm -rf "$build/cmul"
if verilator "${verilator_options[@]}" --top-module tb_cmul --Mdir "$build/cmul" -o simv \
     "$root/rtl/engine/cmul.v" "$here/tb_cmul.sv" > "$build/cmul.build.log" 2>&1; then
  "$build/cmul/simv" > "$build/cmul.log" 2>&1 || true
  grep -E "checked|ERROR" "$build/cmul.log" | head -5
  check "cmul" "$build/cmul.log"
else
  echo "cmul: build failed, see $build/cmul.build.log"
  status=1
fi

# TRANSFORM
python3 "$here/gen_vectors.py" "$build/vectors" > "$build/vectors.log"
cases=$(wc -l < "$build/vectors/cases.hex")

for count in ${NUM_CMUL_VALUES:-3 2}; do
  work="$build/engine$count"
  rm -rf "$work"
  if verilator "${verilator_options[@]}" --top-module tb_fft_engine -GNUM_CMUL=$count -GCASES=$cases \
       --Mdir "$work" -o simv "${rtl[@]}" "$here/tb_fft_engine.sv" > "$work.build.log" 2>&1; then
    "$work/simv" +vectors="$build/vectors" > "$work.log" 2>&1 || true
    grep -E "FIGURE|ERROR|Assertion" "$work.log" | head -20
    check "engine NUM_CMUL=$count" "$work.log"
  else
    echo "engine NUM_CMUL=$count: build failed, see $work.build.log"
    status=1
  fi

  # FOUR-STATE RESET
  if iverilog -g2012 -P tb_engine_reset.NUM_CMUL=$count -s tb_engine_reset -o "$work.reset.vvp" \
       "${rtl[@]}" "$here/tb_engine_reset.v" > "$work.reset.build.log" 2>&1; then
    vvp -n "$work.reset.vvp" > "$work.reset.log" 2>&1 || true
    check "four-state reset NUM_CMUL=$count" "$work.reset.log"
  else
    echo "four-state reset NUM_CMUL=$count: build failed, see $work.reset.build.log"
    status=1
  fi
done

exit $status
