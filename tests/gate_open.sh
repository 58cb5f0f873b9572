#!/usr/bin/env bash
# Clock gate open share in the peak window
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/gate_open.sh [--limit PCT] [--netlist FILE] [--cases DIR]"
limit=
netlist=
cases=tests/cases
while [ $# -gt 0 ]; do
  case $1 in
    --limit|--netlist|--cases)
      if [ $# -lt 2 ]; then
        echo "gate-open: $1 needs a value"
        exit 2
      fi
      case $1 in
        --limit) limit=$2 ;;
        --netlist) netlist=$2 ;;
        --cases) cases=$2 ;;
      esac
      shift 2
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    *)
      echo "gate-open: unknown argument $1"
      echo "$usage"
      exit 2
      ;;
  esac
done
if [ -n "$limit" ] && ! [[ $limit =~ ^[0-9]+([.][0-9]+)?$ ]]; then
  echo "gate-open: --limit takes a percentage, not '$limit'"
  exit 2
fi

build_dir=${GATE_OPEN_BUILD:-build/gate_open}
period_ns=${PERIOD_NS:-8.51}
cpus=${GATE_OPEN_CPUS:-9-11}
probe=tests/probe/gate_probe.sv
run=peak

# Check the tools and inputs
for tool in verilator taskset timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "gate-open: $tool not found"
    exit 2
  fi
done
inputs=(rtl/files.f tb/pamir_clu_tb.sv tb/sram_2p_512x32_model.sv "$probe" "$cases/$run.fig")
[ -n "$netlist" ] && inputs+=("$netlist")
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "gate-open: $file is missing"
    exit 2
  fi
done

# Collect the sources as the bench does
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(-f rtl/files.f)
for macro in 1P_512x32_c2_bm_bist 1P_256x64_c2_bm_bist 1P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist; do
  if [ ! -f "$sram_dir/RM_IHPSG13_$macro.v" ]; then
    echo "gate-open: SRAM model RM_IHPSG13_$macro.v not found in $sram_dir"
    exit 2
  fi
  sources+=("$sram_dir/RM_IHPSG13_$macro.v")
done
sources+=(tb/sram_2p_512x32_model.sv)
for model in tests/models/*.v tests/models/*.sv; do
  [ -f "$model" ] && sources+=("$model")
done

# Build the unchanged bench with the probe bound into every clock gate
mkdir -p "$build_dir"
echo "gate-open: building in $build_dir on CPUs $cpus with $(verilator --version)"
if ! taskset -c "$cpus" verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL --top-module pamir_clu_tb \
       -Mdir "$build_dir/obj" -o Vpamir_clu_tb \
       "${sources[@]}" tb/pamir_clu_tb.sv "$probe" > "$build_dir/build.log" 2>&1; then
  grep -m 20 '%Error' "$build_dir/build.log"
  echo "gate-open: build failed, see $build_dir/build.log"
  exit 2
fi

# Run the test
log="$build_dir/test=$run.log"
echo "gate-open: running test=$run with cases from $cases"
taskset -c "$cpus" timeout 600 "$build_dir/obj/Vpamir_clu_tb" "+test=$run" "+cases=$cases" \
  "+period_ns=$period_ns" > "$log" 2>&1
exit_code=$?
if [ $exit_code -ne 0 ] || grep -q '%Error' "$log"; then
  grep -m 5 -e '%Error' -e 'BENCH ERROR' "$log"
  echo "gate-open: test=$run stopped with exit $exit_code, see $log"
  exit 2
fi

# Refuse the counts of a run that the bench did not pass, because an aborted run still prints them
verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
echo "gate-open: test=$run bench says ${verdict:-nothing}"
if [ "$verdict" != "BENCH PASS" ]; then
  grep -m 5 'BENCH ERROR' "$log"
  echo "gate-open: test=$run did not pass the bench, its counts are not used"
  exit 2
fi

# Judge the gates
python3 - "$log" "$limit" "$netlist" <<'EOF'
import re
import sys
from collections import defaultdict

log, limit, netlist = sys.argv[1], sys.argv[2], sys.argv[3]
figures = {}
gates = []
for line in open(log):
    words = line.split()
    if len(words) == 3 and words[0] == "FIGURE":
        figures[words[1]] = float(words[2])
    if len(words) == 6 and words[:2] == ["PROBE", "gate"]:
        gates.append((words[2], int(words[3]), int(words[4])))

if "peak_from_ns" not in figures or "peak_to_ns" not in figures:
    print("gate-open: the bench printed no FIGURE peak_from_ns and peak_to_ns")
    sys.exit(2)
if not gates:
    print("gate-open: the run printed no PROBE gate lines, so no clock gate was probed")
    sys.exit(2)
from_ns, to_ns = figures["peak_from_ns"], figures["peak_to_ns"]
print(f"gate-open: window {from_ns:.0f} to {to_ns:.0f} ns, {len(gates)} clock gates probed")
empty = [path for path, _, window in gates if window == 0]
if empty:
    for path in empty:
        print(f"gate-open: {path} saw no edge of its clock in the window")
    sys.exit(2)

# Strip the bench and the design from each path, and collapse generate indices into one pattern
def unit_path(path):
    return re.sub(r"^pamir_clu_tb\.dut\.", "", path)

def pattern(path):
    return re.sub(r"\[\d+\]", "[*]", unit_path(path))

# Count the flops behind each gate, through plain buffers
flops = {}
if netlist:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
    loads = defaultdict(list)
    gate_out = {}
    for kind, name, body in cell.findall(text):
        pins = {p: n.strip() for p, n in pin.findall(body)}
        name = name.lstrip("\\")
        if re.match(r"sg13g2_s?lgcp_", kind):
            gate_out[name] = pins.get("GCLK")
            continue
        for p, n in pins.items():
            loads[n].append((kind, p, pins))

    def count(net, depth=0):
        total = 0
        for kind, p, pins in loads.get(net, []):
            if re.match(r"sg13g2_(buf|clkbuf)_", kind) and p == "A" and depth < 8:
                total += count(pins.get("X"), depth + 1)
            elif p == "CLK" and re.match(r"sg13g2_s?d", kind):
                total += 1
        return total

    for name, net in gate_out.items():
        flops[re.sub(r"\.u_gate$", "", name)] = count(net)
    print(f"gate-open: {len(gate_out)} clock gate cells in {netlist}")

# Print the table
groups = defaultdict(list)
for path, open_cycles, window in gates:
    groups[pattern(path)].append((path, 100.0 * open_cycles / window))
width = max(len(name) for name in groups)
header = f"{'gate pattern':<{width}}  {'gates':>5}  {'mean %':>7}  {'min %':>7}  {'max %':>7}"
if netlist:
    header += f"  {'flops':>7}"
print(header)
for name in sorted(groups):
    shares = [share for _, share in groups[name]]
    row = (f"{name:<{width}}  {len(shares):>5}  {sum(shares) / len(shares):>7.2f}  {min(shares):>7.2f}  "
           f"{max(shares):>7.2f}")
    if netlist:
        counts = [flops.get(unit_path(path)) for path, _ in groups[name]]
        row += f"  {sum(counts):>7}" if None not in counts else f"  {'?':>7}"
    print(row)
if netlist:
    total = sum(flops.get(unit_path(path), 0) for path, _, _ in gates)
    print(f"gate-open: {total} flops behind the {len(gates)} probed gates")
    missing = [unit_path(path) for path, _, _ in gates if unit_path(path) not in flops]
    if missing:
        print(f"gate-open: {len(missing)} probed gates have no cell in the netlist, such as {missing[0]}")

# Hold every gate to the limit
if limit == "":
    print("gate-open: report only, no limit given")
    sys.exit(0)
over = [(path, share) for name in groups for path, share in groups[name] if share > float(limit)]
for path, share in sorted(over, key=lambda item: -item[1])[:20]:
    print(f"gate-open: {unit_path(path)} open in {share:.2f}% of the window, above {limit}%")
if over:
    print(f"gate-open: FAIL, {len(over)} of {len(gates)} gates open above {limit}%")
    sys.exit(1)
print(f"gate-open: pass, every gate open in at most {limit}% of the window")
EOF
