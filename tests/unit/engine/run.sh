#!/usr/bin/env bash
# Unit test of the FFT engine against the reference model, for both multiplier counts.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ENGINE_BUILD:-/var/cache/rxfft-build/engine/unit}
mkdir -p "$build"

python3 "$root/tests/unit/engine/gen_vectors.py" "$build/vectors" > "$build/vectors.log"
cases=$(wc -l < "$build/vectors/cases.hex")

sources=(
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
  "$root/tests/unit/engine/tb_fft_engine.sv"
)

status=0
for count in ${NUM_CMUL_VALUES:-3 2}; do
  work="$build/cmul$count"
  rm -rf "$work"
  verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tb_fft_engine -GNUM_CMUL=$count -GCASES=$cases \
    --Mdir "$work" -o simv "${sources[@]}" > "$work.build.log" 2>&1 \
    || { echo "NUM_CMUL=$count: build failed, see $work.build.log"; status=1; continue; }
  "$work/simv" +vectors="$build/vectors" > "$work.log" 2>&1 || true
  grep -E "^case|FIGURE|ERROR|BENCH|after reset|Assertion|%Error" "$work.log" | head -60
  if grep -q "^BENCH PASS" "$work.log" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$work.log"; then
    echo "NUM_CMUL=$count: PASS"
  else
    echo "NUM_CMUL=$count: FAIL, see $work.log"
    status=1
  fi
done
exit $status
