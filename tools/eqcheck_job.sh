#!/usr/bin/env bash
# Equivalence of the layout netlist with the RTL
set -euo pipefail

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for macro in 1P_512x32 1P_256x64 1P_256x32 2P_512x32; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
for file in "$NETLIST" "$RTL_FILES" "${libs[@]}"; do
  [[ -f $file ]] || { echo "eqcheck: missing $file"; exit 1; }
done

# Work in the real folder with the inputs one level below
# eqcheck refuses paths through a symbolic link and inputs in its own working folder.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "${libs[@]}" "$work/in/"
if [[ -d $STAGES ]]; then
  cp -r "$STAGES" "$work/in/stages"
fi

# Write the reference without the scan outputs
echo "eqcheck: writing the reference from $RTL_FILES"
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
$EQUIV_REF --top "$TOP" "${lib_options[@]}" -f "$RTL_FILES" --remove-port 'scan_out' --all-boxes \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist without the scan output port
# The scan outputs stay as wires, so the pads that drive them are still compared.
echo "eqcheck: copying $NETLIST"
python3 - "$NETLIST" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput(\s+\[3:0\])?\s+scan_out\s*;", lambda m: f"wire{m.group(1) or ''} scan_out;", text)
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");",
              text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Replace the pads by wires in both designs
# The checker takes a pad for a box because of its inout pin, and a box hides the scan_en constant from the
# scan muxes. A signal pad only passes its value on, so both sides get the same assign. Bond pads, which the
# layout adds in front of every pad, have no function and are dropped.
for design in ref.v net.v; do
  python3 - "$work/in/$design" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
def wire(match):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", match.group(1)))
    if pins.get("p2c") and pins.get("pad"):
        return f"assign {pins['p2c']} = {pins['pad']} ;"
    if pins.get("c2p") and pins.get("pad"):
        return f"assign {pins['pad']} = {pins['c2p']} ;"
    return ""
text, count = re.subn(r"\bsg13g2_IOPad\w+\s+\S+\s*\((.*?)\)\s*;", wire, text, flags=re.S)
text, bonds = re.subn(r"\bbondpad_\w+\s+\S+\s*\((.*?)\)\s*;", "", text, flags=re.S)
open(sys.argv[1], "w").write(text)
print(f"eqcheck: {count} pads replaced by wires and {bonds} bond pads dropped in {sys.argv[1].rsplit('/', 1)[-1]}")
EOF
done

# Write the job
# Two asynchronous clocks need control_rule off, so glitches and crossings stay unchecked here.
# An x of the golden may take any value that serves: the RTL reads no entry where an index never reaches
# (the split engine's six-entry finish queue under a 3-bit pointer), which synthesis takes as a don't-care.
# With golden_x free the proof of the 3.3 layout found no relation (exit 2, also with the reset named).
hints=""
[[ -d $work/in/stages ]] && hints="hints: ['in/stages']"
lib_list=$(for lib in "${libs[@]}"; do printf "'in/%s', " "$(basename "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_fe]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $EQUIV_WALL_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
$hints
EOF

# Prove; only exit 0 passes
echo "eqcheck: proving $(basename "$NETLIST") against the RTL"
cd "$work"
set +e
$EQUIV --config job.yaml
status=$?
set -e
echo "eqcheck: exit $status"
exit $status
