#!/usr/bin/env bash
# Shift and BIST power
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/final/pamir_clu.v}
chains=${2:-build/flow/place/pamir_clu.chains}
layout=$(dirname "$netlist")/$(basename "$netlist" .v)
out=${POWER_OUT:-build/h_power}
bist_vcd=${POWER_BIST_VCD:-$out/bist/march.vcd}
shift_cycles=${POWER_SHIFT_CYCLES:-1000}
run=${POWER_RUN:-}
sdc=constraints/pamir_clu.sdc

fail() {
  echo "mode_power: FAIL: $*"
  exit 1
}

# Check the inputs
[[ -n $run ]] || fail "no POWER_RUN, the command that runs a layout script"
for file in "$netlist" "$chains" "$layout.def" "$layout.spef" "$bist_vcd" "$sdc"; do
  [[ -f $file ]] || fail "missing $file"
done

# Keep the activity and the layout of one run
# The BIST dump comes from the netlist, so a DEF or SPEF written after it may belong to another layout.
for file in "$netlist" "$layout.def" "$layout.spef"; do
  [[ $file -ot $bist_vcd ]] || fail "$file is newer than $bist_vcd, run the BIST again"
done
mkdir -p "$out/shift"

# Flush the chains once
SCAN_OUT=$out/shift/flush bash scripts/scan_shift.sh "$netlist" "$chains" || fail "the scan flush failed"

# Dump a window of steady shift
# The window starts once every chain holds the pattern, after the 4 settle cycles of the flush testbench and
# the longest chain.
plusargs=()
longest=0
while read -r word chain length rest; do
  [[ $word == chain ]] || continue
  plusargs+=("+length$chain=$length")
  ((length > longest)) && longest=$length
done < "$chains"
from_ns=$(((4 + longest) * 40))
shift_vcd=$out/shift/shift.vcd
sed '$a tests/power/shift_power_tb.sv' "$out/shift/flush/files.f" > "$out/shift/files.f"
echo "mode_power: dumping $shift_cycles shift cycles from $from_ns ns"
start=$SECONDS
tools/sim_netlist.sh "$out/shift" shift_power_tb "$out/shift/files.f" "${plusargs[@]}" +vcd="$shift_vcd" \
  +from_ns="$from_ns" +cycles="$shift_cycles" > "$out/shift/dump.log" 2>&1 || fail "the shift dump failed, see $out/shift/dump.log"
grep -q "^shift_power_tb: window ends" "$out/shift/dump.log" || fail "the shift dump ended early, see $out/shift/dump.log"
echo "mode_power: shift dump took $((SECONDS - start)) s, $(du -h "$shift_vcd" | cut -f1)"

# Analyse each mode
declare -A shares
for mode in bist shift; do
  if [[ $mode == bist ]]; then
    vcd=$bist_vcd scope=bist_netlist_tb/dut
  else
    vcd=$shift_vcd scope=shift_power_tb/bench/dut
  fi
  start=$SECONDS
  SIGNOFF_MODE=$mode POWER_ACTIVITY=$vcd POWER_SCOPE=$scope POWER_DEF=$layout.def POWER_SPEF=$layout.spef \
    POWER_SDC=$sdc POWER_REPORT=$out/$mode.power.tsv $run scripts/mode_power.tcl > "$out/$mode.power.log" 2>&1 ||
    fail "the $mode analysis failed, see $out/$mode.power.log"
  grep "^mode_power:" "$out/$mode.power.log"
  share=$(awk '$1 == "vcd" {read = $2} $1 == "unannotated" {left = $2} END {if (read + left) printf "%.2f", 100 * read / (read + left)}' \
    "$out/$mode.power.log")
  [[ -n $share ]] || fail "no activity annotation in $out/$mode.power.log"
  awk -v share="$share" 'BEGIN {exit !(share >= 95)}' || fail "$mode dump gives only $share% of the pins an activity"
  echo "mode_power: $mode activity on $share% of the pins"
  shares[$mode]=$share
  echo "mode_power: $mode analysis took $((SECONDS - start)) s"
done

# Write the table
# The pad figure is the Pad group of report_power, and the window runs from the first time step of the dump
# to the last, in picoseconds.
table=$out/mode_power.txt
{
  printf "%-6s %-10s %-10s %10s %10s %8s %10s\n" mode clk_core clk_fe window annotated pad_mw total_mw
  for mode in bist shift; do
    if [[ $mode == bist ]]; then
      vcd=$bist_vcd clocks="8.51 20.0"
    else
      vcd=$shift_vcd clocks="40.0 40.0"
    fi
    read -r core fe <<< "$clocks"
    window=$(awk '/^#[0-9]+$/ {time = substr($0, 2) + 0; if (first == "") first = time; last = time}
      END {printf "%.1f us", (last - first) / 1e6}' "$vcd")
    pad=$(awk '$1 == "Pad" {printf "%.2f", $5 * 1e3; exit}' "$out/$mode.power.log")
    total=$(awk -F '\t' '$1 == "total_mw" {print $2}' "$out/$mode.power.tsv")
    printf "%-6s %-10s %-10s %10s %10s %8s %10s\n" "$mode" "$core ns" "$fe ns" "$window" "${shares[$mode]}%" "$pad" \
      "$total"
  done
  echo
  echo "netlist  $netlist"
  echo "layout   $layout.def, $layout.spef"
  echo "corner   typ_1p20V_25C"
} > "$table"
cat "$table"
echo "mode_power: PASS"
