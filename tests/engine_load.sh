#!/usr/bin/env bash
# Split engine load on the throughput cases
# Builds the bench with tests/probe/engine_load.sv bound into clu_split, runs each case at the clk_core period of
# the specification and at the stretched periods of ENGINE_PERIODS, and prints the engine's busy cycles per event
# and the cycles in which busy is high. It reports; the bench runs themselves judge busy at 8.51 ns.
set -u
cd "$(dirname "$0")/.."

build_dir=${ENGINE_BUILD:-build/engine_load}
file_list=${ENGINE_FILES:-rtl/files.f}
periods=${ENGINE_PERIODS:-8.51 8.65 8.8}
probe=tests/probe/engine_load.sv
runs=("workload tests/cases" "workload tests/cases/workload_merge" "workload tests/cases/workload_small"
      "workload tests/cases/workload_grid" "workload tests/cases/workload_lastpeak"
      "workload tests/cases/workload_lastpeak_dense")

for tool in verilator timeout awk; do
  command -v "$tool" > /dev/null || { echo "engine-load: $tool not found"; exit 2; }
done
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(-f "$file_list")
for macro in 1P_512x32_c2_bm_bist 1P_256x64_c2_bm_bist 1P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist; do
  [ -f "$sram_dir/RM_IHPSG13_$macro.v" ] || { echo "engine-load: SRAM model RM_IHPSG13_$macro.v not found"; exit 2; }
  sources+=("$sram_dir/RM_IHPSG13_$macro.v")
done
sources+=(tb/sram_2p_512x32_model.sv tests/models/*.sv)

mkdir -p "$build_dir"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
       --top-module pamir_clu_tb -Mdir "$build_dir/obj" -o Vtb "${sources[@]}" tb/pamir_clu_tb.sv "$probe" \
       > "$build_dir/build.log" 2>&1; then
  grep -m 10 '%Error' "$build_dir/build.log"
  echo "engine-load: build failed, see $build_dir/build.log"
  exit 2
fi

status=0
for run in "${runs[@]}"; do
  read -r test cases <<< "$run"
  for period in $periods; do
    log="$build_dir/$(basename "$cases")_$period.log"
    timeout 300 "$build_dir/obj/Vtb" "+test=$test" "+cases=$cases" "+period_ns=$period" > "$log" 2>&1
    busy=$(awk '$1 == "FIGURE" && $2 == "busy_cycles" {print $3}' "$log")
    cycles=$(awk '$1 == "ENGINE" && $2 == "busy_cycles" {print $3}' "$log")
    starts=$(awk '$1 == "ENGINE" && $2 == "starts" {print $3}' "$log")
    verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
    if [ -z "$cycles" ] || [ -z "$starts" ] || [ "$starts" -eq 0 ] || [ -z "$busy" ] || [ -z "$verdict" ]; then
      echo "engine-load: $cases at $period ns gave no figures, see $log"
      status=2
      continue
    fi
    # A run may fail only on busy; records that differ are an error of the design.
    if grep -q "BENCH ERROR" "$log" && grep "BENCH ERROR" "$log" | grep -qv "busy high"; then
      echo "engine-load: $cases at $period ns: $(grep -m 1 'BENCH ERROR' "$log")"
      status=1
    fi
    per_event=$(awk -v s="$starts" -v c="$cycles" 'BEGIN {printf "%.0f", c / s}')
    groups=$(awk '$1 == "ENGINE" && $2 == "event" {sum[int($3 / 10)] += $4; n[int($3 / 10)]++}
                  END {for (g = 0; g in n; g++) printf " %.0f", sum[g] / n[g]}' "$log")
    echo "engine-load: $cases at $period ns: busy high in $busy cycles; engine busy $cycles cycles over $starts events," \
         "$per_event per event; by ten events:$groups"
  done
done
exit $status
