#!/usr/bin/env bash
# Top-level testbench runs in Verilator
set -u
cd "$(dirname "$0")/.."

build_dir=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-8.51}
extra_plusargs=${BENCH_PLUSARGS:-}
# A run is a case name, optionally followed by further plusargs
# The default runs are those of design.json, so that the bist run keeps its stuck-bit plusargs.
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run.replace("+test=", "", 1))')
  if [ ${#runs[@]} -eq 0 ]; then
    echo "bench: no runs in design.json"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# Collect the design sources
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ -n "${DUT_FILES:-}" ]; then
  read -r -a sources <<< "$DUT_FILES"
else
  if [ ! -f rtl/files.f ]; then
    echo "bench: rtl/files.f is missing"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  sources=(-f rtl/files.f)
  # The two-port macro is the project's model, which can stick a read bit for the bist run
  for macro in 1P_512x32_c2_bm_bist 1P_256x64_c2_bm_bist 1P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist; do
    if [ ! -f "$sram_dir/RM_IHPSG13_$macro.v" ]; then
      echo "bench: SRAM model RM_IHPSG13_$macro.v not found in $sram_dir"
      echo "0 passed, ${#runs[@]} failed"
      exit 1
    fi
    sources+=("$sram_dir/RM_IHPSG13_$macro.v")
  done
  sources+=(tb/sram_2p_512x32_model.sv)
  for model in tests/models/*.v tests/models/*.sv; do
    [ -f "$model" ] && sources+=("$model")
  done
fi

# Build the bench
mkdir -p "$build_dir"
echo "bench: building in $build_dir with $(verilator --version)"
if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL --top-module pamir_clu_tb \
       -Mdir "$build_dir/obj" -o Vpamir_clu_tb \
       "${sources[@]}" tb/pamir_clu_tb.sv > "$build_dir/build.log" 2>&1; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "bench: build failed, see $build_dir/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each test from the project root
passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  name="test=${words[0]}"
  for word in "${words[@]:1}"; do
    name="$name,${word#+}"
  done
  log="$build_dir/${name//\//_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build_dir/obj/Vpamir_clu_tb" "+test=${words[0]}" "${words[@]:1}" $extra_plusargs \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  # Judge the lines before the simulator's own closing report
  last_line=$(sed -e '/^- .*: Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" \
    | grep -v -e '^FIGURE ' -e '^[[:space:]]*$' | tail -n 1)
  verdict=pass
  if [ $status -ne 0 ] || [ "$last_line" != "BENCH PASS" ] || \
     grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=FAIL
  fi
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 5 -e 'BENCH ERROR' -e '%Error' "$log"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
  printf 'bench: %s %s in %d.%03d s (exit %d)\n' "$name" "$verdict" $((milliseconds / 1000)) \
    $((milliseconds % 1000)) "$status"
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'bench: all runs took %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
