#!/bin/sh
# Lint the periphery units and run their unit benches.
# Usage: tests/unit/periphery/run.sh [lint|fifo|status|fmt|bist|fe]...
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/periphery
work=${WORK:-$root/build/h_periphery}
jobs=${JOBS:-2}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$root" || exit 1

kit="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
     $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
     $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $kit; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

units="rtl/clu_pkg.sv rtl/clu_sync.sv rtl/clu_reset_sync.sv rtl/clu_clock_gate.sv
       rtl/clu_sram_1p.sv rtl/clu_sram_2p.sv rtl/clu_fifo_peer.sv rtl/clu_async_fifo.sv
       rtl/clu_fe_port.sv rtl/clu_out_fmt.sv rtl/clu_daq_port.sv rtl/clu_config.sv
       rtl/clu_status_sync.sv rtl/clu_bist.sv rtl/clu_bist_reader.sv"
models=$(ls tests/models/*.sv)
failed=""

lint() {
  for top in clu_fe_port clu_async_fifo clu_out_fmt clu_daq_port clu_config \
             clu_status_sync clu_bist clu_bist_reader; do
    echo "lint $top"
    if ! verilator --lint-only -Wall -DFUNCTIONAL --top-module $top \
         $here/lint_waivers.vlt $units $models $kit > "$work/lint_$top.log" 2>&1; then
      cat "$work/lint_$top.log"
      failed="$failed lint_$top"
    fi
  done
}

# lint the chip top, with stand-ins for units that are not written yet
lint_top() {
  files=""
  for file in $(cat rtl/files.f); do
    if [ -f "$file" ]; then
      files="$files $file"
    elif [ -f "$work/standin/$(basename "$file")" ]; then
      echo "stand-in for $file"
      files="$files $work/standin/$(basename "$file")"
    fi
  done
  echo "lint pamir_clu"
  if ! verilator --lint-only -Wall -DFUNCTIONAL --top-module pamir_clu \
       $here/lint_waivers.vlt $files $models $kit > "$work/lint_pamir_clu.log" 2>&1; then
    cat "$work/lint_pamir_clu.log"
    failed="$failed lint_pamir_clu"
  fi
}

# build a bench once per parameter set, then run it with each plusarg set
bench() {
  name=$1
  top=$2
  params=$3
  shift 3
  dir=$work/obj_$name
  echo "build $name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -DFUNCTIONAL --build-jobs "$jobs" -Mdir "$dir" --top-module "$top" $params \
       $units $models $kit "$here/$top.sv" > "$work/build_$name.log" 2>&1; then
    tail -30 "$work/build_$name.log"
    failed="$failed $name"
    return
  fi
  for args in "$@"; do
    log=$work/run_${name}_$(echo "$args" | tr -c 'a-zA-Z0-9=\n' '_').log
    echo "run $name $args"
    timeout 600 "$dir/V$top" $args > "$log" 2>&1
    status=$?
    grep -E "^(tb_|BENCH)" "$log" | tail -4
    if [ $status -ne 0 ] || ! grep '^BENCH' "$log" | tail -n 1 | grep -q '^BENCH PASS' \
       || grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
      echo "FAILED $name $args (exit $status, log $log)"
      failed="$failed $name:$args"
    fi
  done
}

# run a bench on a bad input, which its checks must refuse
refuse() {
  name=$1
  top=$2
  args=$3
  log=$work/refuse_$name.log
  echo "run $name $args, expecting a refusal"
  timeout 600 "$work/obj_$name/V$top" $args > "$log" 2>&1
  if grep '^BENCH' "$log" | tail -n 1 | grep -q '^BENCH FAIL'; then
    grep '^BENCH FAIL' "$log" | head -2
    echo "refused as it must be"
  else
    echo "FAILED $name $args was not refused (log $log)"
    failed="$failed refuse_$name"
  fi
}

steps=${*:-lint fifo status fmt bist fe}
for step in $steps; do
  case $step in
    lint)
      lint
      lint_top
      ;;
    fifo)
      bench fifo_hit tb_fifo "-GWRITE_LEADS=0 -GSLOTS_GATED=1" "+verilator+seed+1" "+verilator+seed+2"
      bench fifo_out tb_fifo "-GWRITE_LEADS=1 -GWRITE_GATED=1" "+verilator+seed+3" "+verilator+seed+4"
      refuse fifo_out tb_fifo "+bad_scoreboard +phases=10"
      ;;
    status)
      bench status tb_status "" "+verilator+seed+1" "+verilator+seed+2"
      refuse status tb_status "+bad_skew +phases=20"
      ;;
    fmt)
      bench fmt tb_out_fmt "" "+verilator+seed+1" "+verilator+seed+2"
      refuse fmt tb_out_fmt "+bad_last +events=50"
      ;;
    bist) bench bist tb_bist "" "+verilator+seed+1" ;;
    fe) bench fe tb_fe_port "" "+verilator+seed+1" ;;
    *) echo "unknown step $step"; failed="$failed $step" ;;
  esac
done

if [ -n "$failed" ]; then
  echo "periphery: FAIL:$failed"
  exit 1
fi
echo "periphery: all passed"
