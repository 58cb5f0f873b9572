#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/scan_shift.sh [NETLIST] [CHAINS] (default build/flow/place/pamir_clu.v and .chains; SCAN_OUT)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/place/pamir_clu.v}
chains=${2:-${netlist%.v}.chains}
out=${SCAN_OUT:-build/flow/scan/shift}
bench=tests/scan/scan_shift_tb.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# Check the inputs
for file in "$netlist" "$chains" "$bench" "$cells" "$udp"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out/shift.log"

# Read the chain lengths
plusargs=()
count=0
while read -r word chain length rest; do
  [[ $word == chain ]] || continue
  plusargs+=("+length$chain=$length")
  echo "scan_shift: chain $chain of $length flops, $rest"
  count=$((count + 1))
done < "$chains"
((count == 4)) || fail "$chains lists $count chains, the testbench takes 4"

# Count the spare flops, which stay out of the chains
spares=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ +spare_' "$netlist")
echo "scan_shift: spare flops: $spares, outside the chains"
! grep -qE '^ +[a-z_]+ spare_' "$chains" || fail "$chains holds a spare flop"

# Copy the kit's cells without the two that have models of the project
awk '/^module (sg13g2_slgcp_1|sg13g2_dllrq_1) /{skip=1} !skip{print} /^endmodule/{skip=0}' "$cells" > "$out/cells.v"
sources=("$udp" "$out/cells.v" tests/models/*.sv)

# Add the SRAM models and stand-ins for cells without function
masters=$(grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ *\(' "$netlist" | awk '{print $1}' | sort -u)
defined=$(cat "${sources[@]}" | grep -oE '^ *(module|primitive) +[A-Za-z0-9_]+' | awk '{print $2}' | sort -u)
: > "$out/stand_ins.v"
for master in $(comm -23 <(echo "$masters") <(echo "$defined")); do
  case $master in
    module|pamir_clu) ;;
    RM_IHPSG13_*)
      [[ -f $sram/$master.v ]] || fail "no model of $master in $sram"
      sources+=("$sram/$master.v")
      ;;
    sg13g2_Filler*|sg13g2_Corner|bondpad_*)
      pins=$(grep -m1 -A3 -E "^ *$master " "$netlist" | grep -oE '\.[A-Za-z0-9_]+\(' | tr -d '.(' | sort -u | paste -sd,)
      {
        echo "module $master ($pins);"
        [[ -z $pins ]] || echo "  input $pins;"
        echo "endmodule"
      } >> "$out/stand_ins.v"
      ;;
    *) fail "no model of $master" ;;
  esac
done
grep -q "RM_IHPSG13_1P_" <<< "$masters" && sources+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
grep -q "RM_IHPSG13_2P_" <<< "$masters" && sources+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
sources+=("$out/stand_ins.v" "$netlist" "$bench")
printf '%s\n' "${sources[@]}" > "$out/files.f"
echo "scan_shift: $netlist with ${#sources[@]} files, output in $out"

# Run the flush
start=$SECONDS
tools/sim_scan.sh "$out" scan_shift_tb "$out/files.f" "${plusargs[@]}" > "$out/shift.log" 2>&1
status=$?
echo "scan_shift: simulation took $((SECONDS - start)) s, exit $status"

# Judge the log
verdicts=$(grep -E "^scan_shift_tb: chain [0-9]+ length" "$out/shift.log")
[[ -n $verdicts ]] && sed 's/^scan_shift_tb:/scan_shift:/' <<< "$verdicts"
(($(grep -c " PASS " <<< "$verdicts") == 4)) || fail "not every chain passed, see $out/shift.log"
((status == 0)) || fail "the simulation failed (exit $status): $(grep -m1 -i error "$out/shift.log"), see $out/shift.log"
grep -q "^scan_shift_tb: PASS" "$out/shift.log" || fail "the simulation ended without a verdict, see $out/shift.log"
echo "scan_shift: PASS"
