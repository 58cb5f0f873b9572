#!/usr/bin/env bash
# Six-lane bench run
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

lanes=6
build=${SIX_LANES_BUILD:-build/six_lanes}
mkdir -p "$build"
build=$(cd "$build" && pwd)
src=$build/src
start=$(date +%s)

fail() {
  echo "six-lanes: FAIL, $1"
  exit 1
}

# Copy the sources and set the lane count in the copy
echo "six-lanes: copying the sources to $src"
rm -rf "$src"
mkdir -p "$src/tests/cases"
cp -r rtl tb "$src/" || fail "copy of rtl and tb"
cp -r tests/run_bench.sh tests/models "$src/tests/" || fail "copy of the bench script"
cp -r tests/cases/six_lanes "$src/tests/cases/" || fail "copy of the case"
sed -i -E "s/^( *parameter int SEED_LANES = )[0-9]+;/\1$lanes;/" "$src/rtl/clu_pkg.sv"
built_lanes=$(python3 -B -c "import sys
sys.path.insert(0, 'model')
import pamir_clu_model as m
print(m.read_seed_lanes(sys.argv[1]))" "$src/rtl/clu_pkg.sv") || fail "no SEED_LANES in the copy"
[ "$built_lanes" = "$lanes" ] || fail "the copy has SEED_LANES $built_lanes, not $lanes"
echo "six-lanes: SEED_LANES $built_lanes in the copy"

# Refuse a case made for another lane count
case_lanes=$(sed -n 7p "$src/tests/cases/six_lanes/engine.fig")
[ "$((16#${case_lanes:-0}))" = "$lanes" ] || fail "the case was made for SEED_LANES $((16#${case_lanes:-0}))"

# Lint the split engine at this lane count
echo "six-lanes: lint of clu_split"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module clu_split "$src/rtl/clu_pkg.sv" \
  "$src/rtl/clu_clock_gate.sv" "$src/rtl/clu_seed_lane.sv" "$src/rtl/clu_reciprocal.sv" \
  "$src/rtl/clu_centroid_div.sv" "$src/rtl/clu_split.sv" "$root/tests/models/sg13g2_slgcp_1.sv" \
  > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; fail "lint of clu_split"; }

# Run the case on the copy
cd "$src" || fail "no copy"
BENCH_BUILD=$build/bench BENCH_PLUSARGS=+cases=tests/cases/six_lanes bash tests/run_bench.sh engine
status=$?
echo "six-lanes: took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "bench run"
echo "six-lanes: PASS"
