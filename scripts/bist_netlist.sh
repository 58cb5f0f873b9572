#!/usr/bin/env bash
# BIST run on a netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/final/pamir_clu.v}
out=${BIST_OUT:-build/h_power/bist}
vcd=${BIST_VCD:-}
read -r -a extra_plusargs <<< "${BIST_PLUSARGS:-}"
bench=tests/bist/bist_netlist_tb.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog

fail() {
  echo "bist_netlist: FAIL: $*"
  exit 1
}

# Check the inputs
for file in "$netlist" "$bench" "$cells" "$udp"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out/bist.log"

# Copy the kit's cells without the two that have models of the project
awk '/^module (sg13g2_slgcp_1|sg13g2_dllrq_1) /{skip=1} !skip{print} /^endmodule/{skip=0}' "$cells" > "$out/cells.v"
sources=("$udp" "$out/cells.v" tests/models/*.sv)

# Add the SRAM models and empty stand-ins for the ring cells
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
echo "bist_netlist: $netlist with ${#sources[@]} files, output in $out"

# Run the BIST and the event
plusargs=("${extra_plusargs[@]}")
if [[ -n $vcd ]]; then
  mkdir -p "$(dirname "$vcd")"
  rm -f "$vcd"
  plusargs+=("+vcd=$vcd.raw")
fi
start=$SECONDS
tools/sim_netlist.sh "$out" bist_netlist_tb "$out/files.f" "${plusargs[@]}" 2>&1 | tee "$out/bist.log" |
  grep --line-buffered "^bist_netlist_tb:" | sed -u 's/^bist_netlist_tb:/bist_netlist:/'
status=${PIPESTATUS[0]}
echo "bist_netlist: simulation took $((SECONDS - start)) s, exit $status"

# Judge the log
verdict=$(grep -m1 "^bist_netlist_tb: FAIL" "$out/bist.log")
[[ -z $verdict ]] || fail "${verdict#bist_netlist_tb: FAIL: }"
((status == 0)) || fail "the simulation failed (exit $status): $(grep -m1 -i error "$out/bist.log"), see $out/bist.log"
grep -q "^bist_netlist_tb: PASS" "$out/bist.log" || fail "the simulation ended without a verdict, see $out/bist.log"

# Keep the march window alone
# The dump is switched off when busy falls, and everything from that point on is dropped, because the
# simulator marks every signal unknown there and the power analysis would count those marks as toggles.
if [[ -n $vcd ]]; then
  [[ -s $vcd.raw ]] || fail "no dump in $vcd.raw"
  awk '/^\$dumpoff/{exit} {print}' "$vcd.raw" > "$vcd" && rm -f "$vcd.raw"
  echo "bist_netlist: march window in $vcd ($(du -h "$vcd" | cut -f1))"
fi
echo "bist_netlist: PASS"
