#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lockstep}
THREADS=${THREADS:-4}
REFERENCE=$ROOT/tests/reference/phase_ramp.v
DESIGN=$ROOT/rtl/ramp/phase_ramp.v
LEVEL=all

while getopts "l:r:d:" option; do
  case $option in
    l) LEVEL=$OPTARG ;;
    r) REFERENCE=$(realpath "$OPTARG") ;;
    d) DESIGN=$(realpath "$OPTARG") ;;
    *) echo "usage: $0 [-l unit|top|all] [-r REFERENCE] [-d DESIGN] [seed ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
SEEDS=${*:-$(seq 1 24)}
cd "$ROOT"

# BUILDS
# The unit level is the queue and the ramp with a behavioral buffer, the top
# level is rxfft from the design's own file list with the ramp swapped.
build_unit() {
  name=$1
  ramp=$2
  mkdir -p "$BUILD/unit/$name"
  verilator --binary --timing -Wno-fatal -j "$THREADS" --top-module ramp_tb \
    -Mdir "$BUILD/unit/$name/obj" -o sim \
    tests/unit/ramp/ramp_tb.sv "$ramp" rtl/ramp/desc_queue.v \
    rtl/engine/cmul.v rtl/lib/clock_gate.v rtl/lib/ram_256x32.v \
    models/ICGx1_ASAP7_75t_R.v models/fakeram7_256x32.v > "$BUILD/unit/$name/build.log" 2>&1 \
    || { cat "$BUILD/unit/$name/build.log"; echo "LOCKSTEP FAIL: unit $name does not build"; exit 1; }
}

build_top() {
  name=$1
  ramp=$2
  mkdir -p "$BUILD/top/$name"
  files=$(python3 -c "
import glob, json
for pattern in json.load(open('design.json'))['files']:
    for path in sorted(glob.glob(pattern)):
        print('$ramp' if path == 'rtl/ramp/phase_ramp.v' else path)")
  verilator --binary --timing -Wno-fatal -j "$THREADS" --top-module rxfft_lockstep_tb \
    -Mdir "$BUILD/top/$name/obj" -o sim \
    tests/lockstep/rxfft_lockstep_tb.sv $files models/*.v > "$BUILD/top/$name/build.log" 2>&1 \
    || { cat "$BUILD/top/$name/build.log"; echo "LOCKSTEP FAIL: top $name does not build"; exit 1; }
}

# COMPARISON
# Runs both builds with the same arguments and compares their traces.
total=0
compare() {
  level=$1
  label=$2
  shift 2
  for name in reference design; do
    "$BUILD/$level/$name/obj/sim" "$@" +trace="$BUILD/$level/$name/$label.trace" \
      > "$BUILD/$level/$name/$label.log" 2>&1 || true
  done
  if result=$(python3 tests/lockstep/compare_traces.py \
      "$BUILD/$level/reference/$label.trace" "$BUILD/$level/design/$label.trace"); then
    echo "$level $label: $result"
  else
    echo "$level $label: $result"
    echo "LOCKSTEP FAIL"
    exit 1
  fi
  for name in reference design; do
    if ! grep -q "^BENCH PASS" "$BUILD/$level/$name/$label.log"; then
      echo "$level $label: the $name run fails its own checks, see $BUILD/$level/$name/$label.log"
      echo "LOCKSTEP FAIL"
      exit 1
    fi
  done
  total=$((total + $(echo "$result" | awk '{print $2}')))
  logs="$logs $BUILD/$level/reference/$label.log"
}

echo "reference: $REFERENCE"
echo "design:    $DESIGN"
logs=""

if [ "$LEVEL" = unit ] || [ "$LEVEL" = all ]; then
  build_unit reference "$REFERENCE"
  build_unit design "$DESIGN"
  for seed in $SEEDS; do
    mix=""
    [ $((seed % 2)) -eq 1 ] && mix="--boundaries"
    python3 tests/unit/ramp/make_vectors.py --out "$BUILD/unit/vectors_$seed" --seed "$seed" \
      --runs 8 --symbols 8 $mix > /dev/null
    compare unit "seed_$seed" +vectors="$BUILD/unit/vectors_$seed" +seed="$seed" +targeted
  done
fi

if [ "$LEVEL" = top ] || [ "$LEVEL" = all ]; then
  build_top reference "$REFERENCE"
  build_top design "$DESIGN"
  cases=$(ls -d tests/cases/*/ | xargs -n 1 basename)
  count=$(echo "$cases" | wc -l)
  for seed in $SEEDS; do
    case_name=$(echo "$cases" | sed -n "$(( (seed - 1) % count + 1 ))p")
    reset=""
    [ $((seed % 3)) -eq 0 ] && reset="+core_reset"
    compare top "seed_${seed}_$case_name" +case="$case_name" +seed="$seed" $reset
  done
fi

# STALL COVERAGE
# Summed over the reference runs. The first cycle of each stall is classified
# by the step that the ramp's loop takes next.
cat $logs | awk '/^COVER/ {sum[$2] += $3} END {for (name in sum) printf "  %-40s %d\n", name, sum[name]}' | sort
echo "LOCKSTEP PASS: $total cycles compared"
