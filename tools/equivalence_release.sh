#!/usr/bin/env bash
# Release equivalence with the clock gates read as enables
set -uo pipefail

for name in GOLDEN_ROOT CANDIDATE_ROOT TOP SDC EQUIV_DIR THREADS EQUIV_WALL_S; do
  if [[ -z ${!name:-} ]]; then
    echo "release-eq: $name is not set"
    exit 5
  fi
done
if [[ -n ${RELEASE_RESET:-} && ! ${RELEASE_RESET} =~ ^[A-Za-z_][A-Za-z0-9_]*=[01]$ ]]; then
  echo "release-eq: RELEASE_RESET takes input=level, not '$RELEASE_RESET'"
  exit 5
fi
for tool in gatesyn eqcheck python3 timeout; do
  command -v "$tool" > /dev/null || { echo "release-eq: $tool not found"; exit 5; }
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for macro in 1P_512x32 1P_256x64 1P_256x32 2P_512x32; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
synth_script=$(realpath tools/synth.tcl)
sdc=$(realpath "$SDC")
for file in "${libs[@]}" "$synth_script" "$sdc" "$GOLDEN_ROOT/rtl/files.f" "$CANDIDATE_ROOT/rtl/files.f"; do
  [[ -f $file ]] || { echo "release-eq: missing $file"; exit 5; }
done

# Work in the real folder with the inputs one level below
# eqcheck refuses paths through a symbolic link and inputs in its own working folder.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work"/synth_* "$work"/*.log "$work"/*.out "$work"/*.yaml "$work"/*.json
mkdir -p "$work/in"
cp "${libs[@]}" "$work/in/"
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done

# Synthesize and write a reference of each side
for side in golden candidate; do
  root=$GOLDEN_ROOT
  [[ $side == candidate ]] && root=$CANDIDATE_ROOT
  echo "release-eq: synthesizing the $side RTL of $root"
  (cd "$root" && DESIGN_TOP=$TOP RTL_FILES=rtl/files.f SYNTH_DIR=$work/synth_$side SYNTH_SDC=$sdc \
     THREADS=$THREADS gatesyn "$synth_script") > "$work/synth_$side.log" 2>&1 || {
    tail -20 "$work/synth_$side.log"; echo "release-eq: synthesis of the $side RTL failed"; exit 5; }
  grep -E "^cells|^registers" "$work/synth_$side.log" | sed 's/^/    /'
  cp "$work/synth_$side/$TOP.v" "$work/in/${side}_net.v"
  cp -r "$work/synth_$side/stages" "$work/in/${side}_stages"

  echo "release-eq: writing the $side reference"
  (cd "$root" && gatesyn ref --threads "$THREADS" --top "$TOP" "${lib_options[@]}" -f rtl/files.f --all-boxes \
     --findings "$work/in/$side.findings" -o "$work/in/$side.v") > "$work/ref_$side.log" 2>&1 || {
    tail -20 "$work/ref_$side.log"; echo "release-eq: the $side reference failed"; exit 5; }
done

# Replace the pads by wires in every design
# eqcheck takes a pad for a box because of its inout pin, and the box hides the scan_en constant from the
# logic behind it. A signal pad only passes its value on, so every design gets the same assign.
for design in golden.v candidate.v golden_net.v candidate_net.v; do
  python3 - "$work/in/$design" <<'PADS' || exit 5
import re
import sys
path = sys.argv[1]
text = open(path).read()
def wire(match):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", match.group(1)))
    if pins.get("p2c") and pins.get("pad"):
        return f"assign {pins['p2c']} = {pins['pad']} ;"
    if pins.get("c2p") and pins.get("pad"):
        return f"assign {pins['pad']} = {pins['c2p']} ;"
    return ""
text, count = re.subn(r"\bsg13g2_IOPad\w+\s+\S+\s*\((.*?)\)\s*;", wire, text, flags=re.S)
open(path, "w").write(text)
print(f"release-eq: {count} pads replaced by wires in {path.rsplit('/', 1)[-1]}")
PADS
done

# Name the candidate registers after the golden ones where the candidate RTL only renamed or regrouped them
# eqcheck pairs free registers by name and finds no relation once a word moves into a generate block under a
# new name (box[c].root for ctx_root[c]). The candidate reference keeps such a move as an assign, whole or as
# a concatenation, and the copy gives every bit of that word its golden name. Names carry no function, so a
# wrong name can only cost the proof, never pass it.
python3 - "$work/in/golden.v" "$work/in/candidate.v" "$work/in/candidate_net.v" "$work/in/candidate_named.v" \
  "${RELEASE_NAMES:-}" <<'NAMES' || exit 5
import re
import sys
from collections import Counter

golden_path, candidate_path, netlist_path, out_path, names_path = sys.argv[1:6]

# Collect the register words of the golden reference by the names on their outputs
registers = set()
cells = re.finditer(r"\\\$\w*dff\w*\s*#\(.*?\)\s*\S+\s*\((.*?)\);", open(golden_path).read(), flags=re.S)
for cell in cells:
    q = re.search(r"\.Q\(\s*(.*?)\s*\)\s*(?:,|$)", cell.group(1), flags=re.S)
    if q:
        registers.update(re.findall(r"\\(\S+)", q.group(1)))

# Take the aliases of the candidate reference that name a golden register, whole or as a concatenation
candidate = open(candidate_path).read()
aliases = {}
for target, source in re.findall(r"^\s*assign\s+\\(\S+)\s+=\s+\\(\S+)\s*;", candidate, flags=re.M):
    if target in registers and source not in registers:
        aliases[source] = target
widths = {}
for high, low, name in re.findall(r"^\s*(?:wire|reg|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;",
                                  candidate, flags=re.M):
    widths[name] = abs(int(high) - int(low)) + 1 if high else 1
fields = {}
for target, body in re.findall(r"^\s*assign\s+\\(\S+)\s+=\s+\{(.*?)\}\s*;", candidate, flags=re.M):
    if target not in registers:
        continue
    parts = []
    for part in body.split(","):
        part = part.strip()
        word = re.fullmatch(r"\\?(\S+)", part)
        if not word or word.group(1) not in widths:
            break
        parts.append(word.group(1))
    else:
        offset = 0
        for word in reversed(parts):
            if word not in registers:
                fields[word] = (target, offset)
            offset += widths[word]

# Add the words of the names file, each placed at a low bit of a golden word where one was split
# The candidate reference keeps no trace of a packed struct that was split into fields, so these are listed
# by hand.
if names_path:
    for number, line in enumerate(open(names_path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) == 2:
            aliases[words[0]] = words[1]
        elif len(words) == 3 and words[2].isdigit():
            fields[words[0]] = (words[1], int(words[2]))
        else:
            print(f"release-eq: {names_path}:{number} is not 'word golden_word [low_bit]'")
            sys.exit(1)

# Rename each netlist name that starts with such a word, and refuse a name given twice
netlist = open(netlist_path).read()
names = set(re.findall(r"\\(\S+)", netlist))
changes = {}
for name in names:
    for cut in [match.start() for match in re.finditer(r"[\[$]", name)] + [len(name)]:
        word = name[:cut]
        if word in aliases:
            changes[name] = aliases[word] + name[cut:]
            break
        bit = re.fullmatch(r"(?:\[(\d+)\])?(\$.*)?", name[cut:])
        if word in fields and bit:
            golden_word, low = fields[word]
            changes[name] = f"{golden_word}[{low + int(bit.group(1) or 0)}]{bit.group(2) or ''}"
            break
counts = Counter(changes.values())
clashes = sorted({name for name, count in counts.items() if count > 1 or name in names and name not in changes})
if clashes:
    print(f"release-eq: {len(clashes)} golden names would be given twice, such as {clashes[0]}")
    sys.exit(1)
netlist = re.sub(r"\\(\S+)", lambda match: "\\" + changes.get(match.group(1), match.group(1)), netlist)
open(out_path, "w").write(netlist)
print(f"release-eq: {len(aliases)} register words renamed in the candidate RTL and {len(fields)} split from"
      f" golden words, {len(changes)} netlist names given their golden name")
NAMES
for side in golden candidate; do
  echo "release-eq: $(grep -c "^ *sg13g2_slgcp_1 " "$work/in/${side}_net.v") clock gates in the $side netlist"
done

# Write a job for one proof
write_job() {
  local name=$1 golden=$2 boxes=$3 netlist=$4 coarse=$5 gate_rule=$6 extra=$7
  local lib_list
  lib_list=$(for lib in "${libs[@]}"; do printf "'in/%s', " "$(basename "$lib")"; done)
  cat > "$work/$name.yaml" <<JOB
input_paths:
  - ['in/$golden.v', 'in/$boxes.v.boxes']
  - ['in/$netlist.v', 'in/$boxes.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: $coarse
clock: [clk_core, clk_fe]
control_rule: off
constants: {scan_en: 0}
clock_gates: $gate_rule
budget_wall_s: $EQUIV_WALL_S
threads: $THREADS
report_json: $name.json
log_file: $name.log
$extra
JOB
}

# Prove one job; only exit 0 passes
# The wall clock guard stops a run that overstays its own budget, and that counts as no answer.
prove() {
  local name=$1 what=$2 status
  echo "release-eq: proving $what"
  (cd "$work" && timeout $((EQUIV_WALL_S + 120)) eqcheck --config "$name.yaml") > "$work/$name.out" 2>&1
  status=$?
  grep -E "Verdict|Found difference" "$work/$name.out" | tail -3 | sed 's/^.*\[eqcheck\] /    /'
  [[ $status -eq 124 ]] && echo "release-eq: $name ran past $((EQUIV_WALL_S + 120)) s and was stopped"
  echo "release-eq: $name exit $status"
  return $status
}

# Prove each netlist against its own RTL, then the candidate netlist against the golden netlist
# The first two keep the clock gates as cells. The third reads every library clock gate as the enable of the
# flops behind it, on both sides. With the RTL read directly as the golden, the third proof found no relation
# once a gated register group moved behind another gate (the seed lane sums), so it compares netlists.
write_job golden_synthesis golden golden golden_net true as_cells "hints: ['in/golden_stages']"
write_job candidate_synthesis candidate candidate candidate_net true as_cells "hints: ['in/candidate_stages']"

# Start the third proof from a reset where the candidate holds registers of its own
# A register that only the reset sets (MIN_CHARGE held) powers up free, in a state that the golden lacks, and
# without the reset the proof ends with no answer. The mode needs a tick count, but with two clocks eqcheck
# counts none, which the asynchronous clears do not need.
release_extra=""
release_what="the candidate netlist against the golden netlist, clock gates as enables"
if [[ -n ${RELEASE_RESET:-} ]]; then
  release_extra="reset: {${RELEASE_RESET%=*}: ${RELEASE_RESET#*=}}
reset_cycles: 2"
  release_what="$release_what, from a reset with ${RELEASE_RESET}"
fi
write_job release golden_net golden candidate_named false as_enables "$release_extra"
codes=()
for job in golden_synthesis candidate_synthesis release; do
  case $job in
    golden_synthesis) what="the golden netlist against the golden RTL" ;;
    candidate_synthesis) what="the candidate netlist against the candidate RTL" ;;
    release) what=$release_what ;;
  esac
  prove "$job" "$what"
  codes+=($?)
done

# Exit 1 on a difference, else with the first code of a proof without an answer
status=0
for code in "${codes[@]}"; do
  if [[ $code -eq 1 ]]; then
    status=1
    break
  fi
  [[ $status -eq 0 ]] && status=$code
done
if [[ $status -eq 0 ]]; then
  echo "release-eq: pass, the candidate RTL is equivalent to the golden RTL"
else
  echo "release-eq: FAIL, see the logs in $work"
fi
exit $status
