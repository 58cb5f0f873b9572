#!/usr/bin/env bash
# Engine and frame bank idle cycles in the peak window
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/peak_idle.sh [--limit N] [--early N] [--cases DIR] [--files LIST] [test ...]"
limit=0
early=0
cases=tests/cases
file_list=rtl/files.f
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --limit|--early|--cases|--files)
      if [ $# -lt 2 ]; then
        echo "peak-idle: $1 needs a value"
        exit 2
      fi
      case $1 in
        --limit) limit=$2 ;;
        --early) early=$2 ;;
        --files) file_list=$2 ;;
        --cases) cases=$2 ;;
      esac
      shift 2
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
  runs=(peak)
fi
for value in "$limit" "$early"; do
  if ! [[ $value =~ ^[0-9]+$ ]]; then
    echo "peak-idle: --limit and --early take a cycle count, not '$value'"
    exit 2
  fi
done

build_dir=build/h_probe
period_ns=${PERIOD_NS:-8.51}
cpus=${PROBE_CPUS:-0,1}
probe=tests/probe/peak_probe.sv

# Check the tools and inputs
for tool in verilator taskset timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "peak-idle: $tool not found"
    exit 2
  fi
done
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$file_list" tb/pamir_clu_tb.sv "$probe" "$cases/peak.fig"; do
  if [ ! -f "$file" ]; then
    echo "peak-idle: $file is missing"
    exit 2
  fi
done
sources=(-f "$file_list")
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

# Open the window early on a copy of the case, to see the check fail
if [ "$early" -gt 0 ]; then
  copy=$build_dir/early_$early
  mkdir -p "$copy"
  cp "$cases"/*.stim "$cases"/*.exp "$cases"/*.fig "$copy"/
  lag_word=$(sed -n 9p "$cases/peak.fig")
  if ! [[ $lag_word =~ ^[0-9a-fA-F]+$ ]]; then
    echo "peak-idle: $cases/peak.fig has no window lag in word 8"
    exit 2
  fi
  lag=$((16#$lag_word))
  if [ "$lag" -le "$early" ]; then
    echo "peak-idle: the window opens $lag cycles after its line, it cannot open $early earlier"
    exit 2
  fi
  awk -v lag=$((lag - early)) 'NR == 9 {printf "%08x\n", lag; next} {print}' "$cases/peak.fig" > "$copy/peak.fig"
  echo "peak-idle: window opened $early clk_fe cycles early, lag $lag -> $((lag - early)), in $copy"
  cases=$copy
fi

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

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name {value = $3} END {print value}' "$1"
}

probe_value() {
  awk -v name="$2" '$1 == "PROBE" && $2 == name {value = $3} END {print value}' "$1"
}

# Run each test and collect the probe lines
status=0
for run in "${runs[@]}"; do
  log="$build_dir/test=$run.log"
  echo "peak-idle: running test=$run"
  taskset -c "$cpus" timeout 300 "$build_dir/obj/Vpamir_clu_tb" "+test=$run" "+cases=$cases" \
    "+period_ns=$period_ns" > "$log" 2>&1
  exit_code=$?
  if [ $exit_code -ne 0 ] || grep -q '%Error' "$log"; then
    grep -m 5 -e '%Error' -e 'BENCH ERROR' "$log"
    echo "peak-idle: test=$run stopped with exit $exit_code, see $log"
    exit 2
  fi

  # Refuse the figures of a run that the bench did not finish cleanly, because an aborted run
  # still prints its probe counts.
  verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
  echo "peak-idle: test=$run bench says ${verdict:-nothing}"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 5 'BENCH ERROR' "$log"
    echo "peak-idle: test=$run did not pass the bench, its figures are not used"
    exit 2
  fi
  expected="engine_idle_whole whole_cycles"
  if [ "$run" = peak ]; then
    expected="$expected window_from_ns window_to_ns window_cycles engine_idle_window engine_busy_from_ns"
    expected="$expected frame_quiet_window frame_turnaround_window scrub_rest_from_ns"
  fi
  for bank in 0 1 2 3 4 5 6 7; do
    expected="$expected bank${bank}_idle_whole"
    [ "$run" = peak ] && expected="$expected bank${bank}_idle_window bank${bank}_other_idle_window"
  done
  for name in $expected; do
    if [ -z "$(probe_value "$log" "$name")" ]; then
      echo "peak-idle: test=$run gave no PROBE $name, see $log"
      exit 2
    fi
  done
  grep -E '^bench: (busy|peak)' "$log" | sed 's/^bench: /    /'
  if [ "$run" != peak ]; then
    grep -E '^PROBE (engine_idle_whole|whole_cycles|bank[0-7]_idle_whole) ' "$log" | sed "s/^/    $run: /"
    continue
  fi

  # The probe must have judged the window that the bench printed
  from_ns=$(figure "$log" peak_from_ns)
  to_ns=$(figure "$log" peak_to_ns)
  if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "peak-idle: test=$run printed no FIGURE peak_from_ns and peak_to_ns, see $log"
    exit 2
  fi
  if ! awk -v a="$from_ns" -v b="$(probe_value "$log" window_from_ns)" -v c="$to_ns" \
         -v d="$(probe_value "$log" window_to_ns)" 'BEGIN {exit !(a == b && c == d)}'; then
    echo "peak-idle: the probe's window differs from the bench's FIGURE lines, see $log"
    exit 2
  fi
  window=$(probe_value "$log" window_cycles)
  if [ -z "$window" ] || [ "$window" -eq 0 ]; then
    echo "peak-idle: test=$run has an empty window, see $log"
    exit 2
  fi
  grep -E '^probe: ' "$log" | sed "s/^probe: /    /"
  awk -v from="$from_ns" -v to="$to_ns" -v cycles="$window" -v busy="$(probe_value "$log" engine_busy_from_ns)" \
      -v rest="$(probe_value "$log" scrub_rest_from_ns)" 'BEGIN {
    printf "peak-idle: window %s to %s ns, %.0f clk_fe cycles, %d clk_core cycles\n", from, to, (to - from) / 20, cycles
    printf "peak-idle: the window opens %.1f ns after the engine turns busy at %s ns\n", from - busy, busy
    if (rest >= 0) printf "peak-idle: first scrubber rest at %s ns\n", rest
  }'

  # Judge the window
  engine_idle=$(probe_value "$log" engine_idle_window)
  quiet=$(probe_value "$log" frame_quiet_window)
  turnaround=$(probe_value "$log" frame_turnaround_window)
  echo "peak-idle: engine idle in $engine_idle cycles, no frame bank accessed in $quiet cycles" \
       "(and in $turnaround with every scrubber waiting on its read)"
  for bank in 0 1 2 3 4 5 6 7; do
    other=$(probe_value "$log" "bank${bank}_other_idle_window")
    if [ "$other" -gt "$limit" ]; then
      echo "peak-idle: bank $bank idle outside the scrubber's read turnaround in $other cycles"
      status=1
    fi
  done
  if [ "$engine_idle" -gt "$limit" ]; then
    echo "peak-idle: the split engine is idle in $engine_idle cycles of the window"
    status=1
  fi
  if [ "$quiet" -gt "$limit" ]; then
    echo "peak-idle: no frame bank is accessed in $quiet cycles of the window"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "peak-idle: pass, at most $limit idle cycles of each kind in the window"
else
  echo "peak-idle: FAIL, more than $limit idle cycles in the window"
fi
exit $status
