#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/scan_shift.sh [NETLIST] [CHAINS] [SPARES_USED] (default build/flow/place/pamir_clu.v and .chains,
# no used spares; SCAN_OUT)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/place/pamir_clu.v}
chains=${2:-${netlist%.v}.chains}
used_list=${3:-${SPARES_USED:-}}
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
for file in "$netlist" "$chains" "$bench" "$cells" "$udp" ${used_list:+"$used_list"}; do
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

# Check each chain's length against its flops
short=$(awk '/^chain /{if (name != "") print name, length_given, flops; name = $2; length_given = $3; flops = 0; next}
  $1 != "latch"{flops++} END{if (name != "") print name, length_given, flops}' "$chains" | awk '$2 != $3')
[[ -z $short ]] || fail "$chains gives a length other than its flop count (chain, length, flops): $short"

# Sort the spare flops into used ones, which must be in a chain, and the rest, which must not
used=()
[[ -n $used_list ]] && mapfile -t used < <(sed -e 's/#.*//' "$used_list" | awk 'NF {print $1}')
for name in "${used[@]}"; do
  grep -qE "^ *sg13g2_[a-z0-9_]+ +$name \(" "$netlist" || fail "$name of $used_list is not in $netlist"
done
spare_flops=$(grep -oE '^ *sg13g2_sdf[a-z0-9_]+ +spare_[A-Za-z0-9_]+' "$netlist" | awk '{print $2}' | sort)
used_flops=$(comm -12 <(echo "$spare_flops") <(printf '%s\n' "${used[@]}" | sort))
chained=$(awk '$1 != "chain" && $2 ~ /^spare_/ {print $2}' "$chains" | sort)
stray=$(comm -13 <(echo "$used_flops") <(echo "$chained"))
missing=$(comm -23 <(echo "$used_flops") <(echo "$chained"))
echo "scan_shift: spare flops: $(comm -23 <(echo "$spare_flops") <(echo "$used_flops") | grep -c .), outside the chains," \
  "and $(grep -c . <<< "$used_flops") in use${used_list:+ by $used_list}"
[[ -z $stray ]] || fail "$chains holds spare flops that are not listed as used: $(paste -sd' ' <<< "$stray")"
[[ -z $missing ]] || fail "used spare flops in no chain of $chains: $(paste -sd' ' <<< "$missing")"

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
