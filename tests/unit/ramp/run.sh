#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/ramp}
RAMP=${RAMP:-$ROOT/rtl/ramp/phase_ramp.v}
THREADS=${THREADS:-4}
SEEDS=${*:-1 2 3}

mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -j "$THREADS" --top-module ramp_tb \
  -Mdir "$BUILD/obj" -o ramp_tb \
  "$ROOT/tests/unit/ramp/ramp_tb.sv" \
  "$RAMP" "$ROOT/rtl/ramp/desc_queue.v" \
  "$ROOT/rtl/engine/cmul.v" "$ROOT/rtl/lib/clock_gate.v" "$ROOT/rtl/lib/ram_256x32.v" \
  "$ROOT/models/ICGx1_ASAP7_75t_R.v" "$ROOT/models/fakeram7_256x32.v" > "$BUILD/build.log" 2>&1 \
  || { cat "$BUILD/build.log"; exit 1; }

status=0
for seed in $SEEDS; do
  python3 "$ROOT/tests/unit/ramp/make_vectors.py" --out "$BUILD/vectors_$seed" --seed "$seed"
  for gate in gated open; do
    option=""
    [ "$gate" = open ] && option="+gate_open"
    log="$BUILD/seed_${seed}_$gate.log"
    "$BUILD/obj/ramp_tb" +vectors="$BUILD/vectors_$seed" +seed="$seed" $option \
      +trace="$BUILD/seed_${seed}_$gate.trace" > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "seed $seed clock $gate: pass ($(grep '^cycles' "$log"))"
    else
      echo "seed $seed clock $gate: FAIL, see $log"
      grep "BENCH FAIL" "$log" | head -5
      status=1
    fi
  done
  # The clock gate must not be visible at the ports
  if ! cmp -s "$BUILD/seed_${seed}_gated.trace" "$BUILD/seed_${seed}_open.trace"; then
    echo "seed $seed: ports differ between gated and open clock"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "RAMP UNIT PASS"
else
  echo "RAMP UNIT FAIL"
fi
exit $status
