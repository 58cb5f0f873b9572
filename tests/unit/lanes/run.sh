#!/bin/sh
# Lane-limit flag unit test
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANES_BUILD:-$root/build/h_lanes}
threads=2
mkdir -p "$build"

echo "run.sh: lint of clu_config and clu_split"
rtl=$root/rtl
lint() {
  top=$1
  shift
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $top "$rtl/clu_pkg.sv" "$@" \
    "$root/tests/models/sg13g2_slgcp_1.sv" > "$build/lint_$top.log" 2>&1 || {
    cat "$build/lint_$top.log"
    echo "run.sh: FAIL, lint of $top"
    exit 1
  }
}
lint clu_config "$rtl/clu_sync.sv" "$rtl/clu_config.sv"
lint clu_split "$rtl/clu_clock_gate.sv" "$rtl/clu_seed_lane.sv" "$rtl/clu_reciprocal.sv" "$rtl/clu_centroid_div.sv" \
  "$rtl/clu_split.sv"

# build the flag bench on one copy of the configuration unit
build() {
  name=$1
  config=$2
  echo "run.sh: build ($name)"
  if ! verilator --binary --timing -j $threads --top-module tb_flag -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$build/$name" -o tb_flag "$root/rtl/clu_pkg.sv" "$root/rtl/clu_sync.sv" "$config" \
       "$here/tb_flag.sv" > "$build/build_$name.log" 2>&1; then
    tail -20 "$build/build_$name.log"
    echo "run.sh: FAIL, build of $name"
    exit 1
  fi
}

# run the flag bench and tell whether it passed
passes() {
  log=$build/$1.log
  timeout 60 "$build/$1/tb_flag" > "$log" 2>&1
  status=$?
  grep '^tb_flag' "$log"
  [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]
}

build good "$root/rtl/clu_config.sv"
echo "run.sh: simulate (good)"
passes good || { echo "run.sh: FAIL, flag bench"; exit 1; }

# Let the clear win over a set in a copy; the bench must refuse it.
sed 's/if (err_lanes_set) begin/if (err_lanes_set \&\& !error_clear) begin/' "$root/rtl/clu_config.sv" \
  > "$build/clu_config_bad.sv"
if cmp -s "$root/rtl/clu_config.sv" "$build/clu_config_bad.sv"; then
  echo "run.sh: FAIL, the flag's set was not found for the bad copy"
  exit 1
fi
build bad "$build/clu_config_bad.sv"
echo "run.sh: simulate (bad copy)"
if passes bad; then
  echo "run.sh: FAIL, the bad copy passed"
  exit 1
fi
echo "run.sh: the bad copy failed as it must"

# Clear at once after an event of eight four-maximum clusters, in the chip
echo "run.sh: a clear behind an event"
python3 -B "$here/free_order.py" --work "$build/free_order" || { echo "run.sh: FAIL, clear behind an event"; exit 1; }
echo "run.sh: PASS"
