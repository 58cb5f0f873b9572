#!/usr/bin/env bash
# Engine and frame bank idle cycles
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/peak_idle.sh [--limit N] [test ...]"
limit=
limit_given=0
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --limit)
      if [ $# -lt 2 ]; then
        echo "peak-idle: --limit needs a cycle count"
        exit 2
      fi
      limit=$2
      limit_given=1
      shift 2
      ;;
    --limit=*)
      limit=${1#--limit=}
      limit_given=1
      shift
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    -*)
      echo "peak-idle: unknown option $1"
      echo "$usage"
      exit 2
      ;;
    *)
      runs+=("$1")
      shift
      ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(peak workload)
fi
if [ $limit_given -eq 1 ] && ! [[ $limit =~ ^[0-9]+$ ]]; then
  echo "peak-idle: --limit takes a cycle count, not '$limit'"
  exit 2
fi

build_dir=build/h_probe
period_ns=${PERIOD_NS:-8.51}
cpus=${PROBE_CPUS:-0,1}
probe=tests/probe/peak_probe.sv

# Check the tools and inputs
for tool in verilator taskset timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "peak-idle: $tool not found"
    exit 2
  fi
done
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in rtl/files.f tb/pamir_clu_tb.sv "$probe"; do
  if [ ! -f "$file" ]; then
    echo "peak-idle: $file is missing"
    exit 2
  fi
done
sources=(-f rtl/files.f)
for macro in 1P_512x32_c2_bm_bist 1P_256x64_c2_bm_bist 1P_256x32_c2_bm_bist 2P_512x32_c2_bm_bist \
             1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
  if [ ! -f "$sram_dir/RM_IHPSG13_$macro.v" ]; then
    echo "peak-idle: SRAM model RM_IHPSG13_$macro.v not found in $sram_dir"
    exit 2
  fi
  sources+=("$sram_dir/RM_IHPSG13_$macro.v")
done
for model in tests/models/*.v tests/models/*.sv; do
  [ -f "$model" ] && sources+=("$model")
done

# Build the unchanged bench with the probe bound into the design
mkdir -p "$build_dir"
echo "peak-idle: building in $build_dir on CPUs $cpus with $(verilator --version)"
if ! taskset -c "$cpus" verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL --top-module pamir_clu_tb \
       -Mdir "$build_dir/obj" -o Vpamir_clu_tb \
       "${sources[@]}" tb/pamir_clu_tb.sv "$probe" > "$build_dir/build.log" 2>&1; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "peak-idle: build failed, see $build_dir/build.log"
  exit 2
fi

# Run each test and collect the probe lines
status=0
for run in "${runs[@]}"; do
  log="$build_dir/test=$run.log"
  echo "peak-idle: running test=$run"
  taskset -c "$cpus" timeout 300 "$build_dir/obj/Vpamir_clu_tb" "+test=$run" "+period_ns=$period_ns" \
    > "$log" 2>&1
  exit_code=$?
  if [ $exit_code -ne 0 ] || grep -q '%Error' "$log"; then
    grep -m 5 -e '%Error' -e 'BENCH ERROR' "$log"
    echo "peak-idle: test=$run stopped with exit $exit_code, see $log"
    exit 2
  fi
  if ! grep -q '^PROBE ' "$log"; then
    echo "peak-idle: test=$run printed no PROBE lines, see $log"
    exit 2
  fi

  # Refuse the figures of a run that the bench did not finish cleanly, because an aborted run
  # still prints its probe counts, mostly zeros.
  verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
  echo "peak-idle: test=$run bench says ${verdict:-nothing}"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 5 'BENCH ERROR' "$log"
    echo "peak-idle: test=$run did not pass the bench, its figures are not used"
    exit 2
  fi

  # Check that both probes reported and the window is open
  expected="engine_idle_window engine_idle_whole window_cycles"
  for bank in 0 1 2 3 4 5 6 7; do
    expected="$expected bank${bank}_idle_window bank${bank}_idle_whole bank${bank}_scrub_window"
  done
  for name in $expected; do
    if ! grep -q "^PROBE $name [0-9]" "$log"; then
      echo "peak-idle: test=$run gave no PROBE $name, see $log"
      exit 2
    fi
  done
  window=$(awk '$1 == "PROBE" && $2 == "window_cycles" {print $3}' "$log")
  if [ "$window" -eq 0 ]; then
    echo "peak-idle: test=$run has an empty window (no cluster reached the engine)"
    exit 2
  fi
  grep -E '^bench: busy_cycles' "$log" | sed 's/^bench: /    /'
  grep -E '^(PROBE|probe:) ' "$log" | sed "s/^/    $run: /"

  # Judge the windowed counts of the peak run only, the other runs are for comparison
  if [ $limit_given -eq 1 ] && [ "$run" = peak ]; then
    over=$(awk -v limit="$limit" '$1 == "PROBE" && $2 ~ /^(engine|bank[0-7])_idle_window$/ && $3 > limit {print $2, $3}' "$log")
    if [ -n "$over" ]; then
      echo "peak-idle: test=$run idle counts above the limit of $limit cycles:"
      echo "$over" | sed 's/^/    /'
      status=1
    else
      echo "peak-idle: test=$run idle counts within the limit of $limit cycles"
    fi
  fi
done
exit $status
