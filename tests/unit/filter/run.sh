#!/bin/sh
# Filter cut unit test
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FILTER_BUILD:-$root/build/h_filter}
threads=2
models=$root/tests/models/sg13g2_slgcp_1.sv
mkdir -p "$build"

echo "run.sh: lint of clu_filter"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module clu_filter \
  "$root/rtl/clu_pkg.sv" "$root/rtl/clu_clock_gate.sv" "$root/rtl/clu_filter.sv" "$models" || exit 1

# build the bench on one copy of the filter
build() {
  name=$1
  filter=$2
  echo "run.sh: build ($name)"
  if ! verilator --binary --timing -j $threads --top-module tb_filter -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$build/$name" -o tb_filter "$root/rtl/clu_pkg.sv" "$root/rtl/clu_clock_gate.sv" "$filter" \
       "$models" "$here/tb_filter.sv" > "$build/build_$name.log" 2>&1; then
    tail -20 "$build/build_$name.log"
    echo "run.sh: FAIL, build of $name"
    exit 1
  fi
}

# run one seed and tell whether the bench passed
passes() {
  log=$build/$1_seed$2.log
  timeout 120 "$build/$1/tb_filter" "+verilator+seed+$2" > "$log" 2>&1
  status=$?
  grep '^tb_filter' "$log"
  [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]
}

build good "$root/rtl/clu_filter.sv"
for seed in 1 2 3; do
  echo "run.sh: simulate (good, seed $seed)"
  passes good $seed || { echo "run.sh: FAIL, seed $seed"; exit 1; }
done

# Compare with <= in a copy, which keeps no cluster at the cut; the bench must refuse it.
sed 's/charge_sum < {8.d0, min_charge}/charge_sum <= {8'"'"'d0, min_charge}/' "$root/rtl/clu_filter.sv" \
  > "$build/clu_filter_bad.sv"
if cmp -s "$root/rtl/clu_filter.sv" "$build/clu_filter_bad.sv"; then
  echo "run.sh: FAIL, the cut comparison was not found for the bad copy"
  exit 1
fi
build bad "$build/clu_filter_bad.sv"
echo "run.sh: simulate (bad copy, seed 1)"
if passes bad 1; then
  echo "run.sh: FAIL, the bad copy passed"
  exit 1
fi
echo "run.sh: the bad copy failed as it must"
echo "run.sh: PASS"
