#!/bin/sh
# Engine unit test
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${ENGINE_BUILD:-$root/build/h_engine}
seed=${SEED:-1}
refuse=${REFUSE:-25}
threads=2

sources="$root/rtl/clu_pkg.sv $root/rtl/clu_clock_gate.sv $root/rtl/clu_reciprocal.sv
  $root/rtl/clu_centroid_div.sv $root/rtl/clu_seed_lane.sv $root/rtl/clu_filter.sv
  $root/rtl/clu_split.sv $here/sg13g2_slgcp_1.sv $here/tb_engine.sv"

echo "run.sh: lint of the engine RTL"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module clu_split \
  $root/rtl/clu_pkg.sv $root/rtl/clu_clock_gate.sv $root/rtl/clu_reciprocal.sv \
  $root/rtl/clu_centroid_div.sv $root/rtl/clu_seed_lane.sv $root/rtl/clu_split.sv $here/sg13g2_slgcp_1.sv
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module clu_filter $root/rtl/clu_pkg.sv $root/rtl/clu_clock_gate.sv \
  $root/rtl/clu_filter.sv $here/sg13g2_slgcp_1.sv

for variant in good corrupt; do
  echo "run.sh: cases ($variant, seed $seed, $refuse% refusals at full rate)"
  flag=""
  if [ "$variant" = corrupt ]; then
    flag="--corrupt"
  fi
  python3 "$here/gen_cases.py" --out "$build/$variant" --seed "$seed" --refuse "$refuse" $flag

  echo "run.sh: build ($variant)"
  verilator --binary --timing -j $threads --top-module tb_engine -Wno-fatal -Wno-lint -Wno-style \
    -I"$build/$variant" --Mdir "$build/$variant/obj" -o tb_engine $sources > "$build/$variant/build.log" 2>&1 \
    || { cat "$build/$variant/build.log"; exit 1; }

  echo "run.sh: simulate ($variant)"
  status=0
  (cd "$build/$variant" && timeout 600 ./obj/tb_engine +verilator+seed+$seed > sim.log 2>&1) || status=$?
  if [ "$variant" = good ]; then
    cat "$build/$variant/sim.log"
    if [ $status -ne 0 ] || ! grep -q "tb_engine: PASS" "$build/$variant/sim.log"; then
      echo "run.sh: FAIL, the testbench did not pass"
      exit 1
    fi
  else
    grep "FAIL" "$build/$variant/sim.log" | head -3
    if [ $status -eq 0 ] || grep -q "tb_engine: PASS" "$build/$variant/sim.log"; then
      echo "run.sh: FAIL, a corrupted expected record was not caught"
      exit 1
    fi
    echo "run.sh: corrupted case failed as it must"
  fi
done
echo "run.sh: PASS"
