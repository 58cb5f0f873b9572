#!/usr/bin/env bash
# Reset X check
# Simulates the chip top from RTL in four states, every input known and every register starting unknown, and
# fails on the first unknown control output from two clk_fe cycles after reset release on.
# Usage: scripts/reset_xcheck.sh [FILE_LIST] (default rtl/files.f; XCHECK_OUT, XCHECK_CYCLES, XCHECK_SEED)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
file_list=${1:-rtl/files.f}
out=${XCHECK_OUT:-build/h_checks/xcheck/$(basename "$file_list" .f)}
cycles=${XCHECK_CYCLES:-400}
seed=${XCHECK_SEED:-1}
bench=tests/xcheck/reset_xcheck_tb.sv
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

# Check the inputs
[[ -f $file_list ]] || fail "no file list $file_list"
[[ -f $bench ]] || fail "no bench $bench"
mkdir -p "$out"

# Collect the models that the RTL instantiates
sources=()
for model in tests/models/*.sv; do
  grep -qw "$(basename "$model" .sv)" $(sed -e 's|//.*||; /^+/d; /^ *$/d' "$file_list") 2>/dev/null && sources+=("$model")
done
macros=$(sed -e 's|//.*||; /^+/d; /^ *$/d' "$file_list" | xargs cat 2>/dev/null | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u)
for macro in $macros; do
  [[ -f $sram/$macro.v ]] || fail "no model of $macro in $sram"
  sources+=("$sram/$macro.v")
done
[[ -z $(grep -l "_1P_" <<< "$macros") ]] || sources+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
[[ -z $(grep -l "_2P_" <<< "$macros") ]] || sources+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
echo "reset_xcheck: $file_list with ${#sources[@]} models, $cycles clk_fe cycles, output in $out"

# Run the simulation
log=$out/xcheck.log
tools/sim_xcheck.sh "$out" reset_xcheck_tb "$seed" "$file_list" "${sources[@]}" "$bench" +cycles="$cycles" \
  -- FUNCTIONAL > "$log" 2>&1
status=$?

# Judge the log
unknown=$(grep -m1 "^XCHECK UNKNOWN" "$log")
if [[ -n $unknown ]]; then
  fail "${unknown#XCHECK UNKNOWN }"
fi
if ((status != 0)); then
  first=$(grep -m1 -i "error" "$log")
  fail "the simulation failed (exit $status): ${first:-no error line}, see $log"
fi
grep -q "^XCHECK PASS" "$log" || fail "the simulation ended without a verdict, see $log"
grep "^reset_xcheck:\|^XCHECK PASS" "$log"
echo "reset_xcheck: PASS"
