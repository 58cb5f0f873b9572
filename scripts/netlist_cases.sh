#!/usr/bin/env bash
# Bench cases on netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/netlist_cases
rtl_list=rtl/files.f
cases=("config:tests/cases/cut" "workload:tests/cases/workload_cut" "config:tests/cases/lanes")
case_given=0
netlists=()
while (($#)); do
  case $1 in
    --out) out=$2; shift 2 ;;
    --files) rtl_list=$2; shift 2 ;;
    --case)
      ((case_given)) || cases=()
      case_given=1
      cases+=("$2")
      shift 2
      ;;
    -*) echo "usage: netlist_cases.sh [--out DIR] [--files RTL_LIST] [--case TEST:FOLDER ...] NETLIST ..." >&2; exit 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

bench=tb/pamir_clu_tb.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog
failures=0

fail() {
  echo "netlist_cases: FAIL: $*"
  exit 1
}

# Check the inputs
((${#netlists[@]})) || fail "no netlist given"
for file in "${netlists[@]}" "$bench" "$cells" "$udp" "$rtl_list"; do
  [[ -f $file ]] || fail "missing $file"
done
for item in "${cases[@]}"; do
  test_name=${item%%:*} folder=${item#*:}
  for suffix in stim exp fig; do
    [[ -f $folder/$test_name.$suffix ]] || fail "missing $folder/$test_name.$suffix"
  done
done
mkdir -p "$out"

# Copy the kit's cells without the two that have models of the project
awk '/^module (sg13g2_slgcp_1|sg13g2_dllrq_1) /{skip=1} !skip{print} /^endmodule/{skip=0}' "$cells" > "$out/cells.v"

# Write the file list of one design: kit cells, project models, SRAM models and stand-ins for the ring cells
write_files() {
  local design=$1 work=$2 master pins
  local sources=("$udp" "$out/cells.v" tests/models/*.sv)
  local masters defined
  mkdir -p "$work"
  masters=$(cat "${@:3}" | grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ *\(' | awk '{print $1}' | sort -u)
  defined=$(cat "${sources[@]}" "${@:3}" | grep -oE '^ *(module|primitive) +[A-Za-z0-9_]+' | awk '{print $2}' | sort -u)
  : > "$work/stand_ins.v"
  for master in $(comm -23 <(echo "$masters") <(echo "$defined")); do
    case $master in
      module|pamir_clu) ;;
      RM_IHPSG13_*)
        [[ -f $sram/$master.v ]] || fail "no model of $master in $sram"
        sources+=("$sram/$master.v")
        ;;
      sg13g2_Filler*|sg13g2_Corner|bondpad_*)
        pins=$(grep -m1 -A3 -E "^ *$master " "$design" | grep -oE '\.[A-Za-z0-9_]+\(' | tr -d '.(' | sort -u | paste -sd,)
        {
          echo "module $master ($pins);"
          [[ -z $pins ]] || echo "  input $pins;"
          echo "endmodule"
        } >> "$work/stand_ins.v"
        ;;
      *) [[ $design == "$rtl_list" ]] || fail "no model of $master" ;;
    esac
  done
  grep -q "RM_IHPSG13_1P_" <<< "$masters" && sources+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  grep -q "RM_IHPSG13_2P_" <<< "$masters" && sources+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  sources+=("$work/stand_ins.v" "${@:3}" "$bench")
  printf '%s\n' "${sources[@]}" > "$work/files.f"
}

# Judge one run: the bench's own verdict, a whole case, and the figures of its .fig
judge_run() {
  local log=$1 status=$2 test_name=$3 folder=$4 reference=${5:-}
  local verdict lines fig name value expected
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [[ $verdict != "BENCH PASS" ]]; then
    echo "${verdict:-no BENCH verdict}"
    grep -m3 "^BENCH ERROR" "$log"
    return 1
  fi
  if grep -q -E "^BENCH (FAIL|ERROR)" "$log"; then
    grep -m3 -E "^BENCH (FAIL|ERROR)" "$log"
    return 1
  fi
  if ((status != 0)); then
    echo "the simulation failed (exit $status): $(grep -m1 -i error "$log")"
    return 1
  fi
  lines=$(grep -m1 -oE "^bench: test=$test_name lines [0-9]+/[0-9]+" "$log" | awk '{print $NF}')
  if [[ -z $lines || ${lines%/*} != "${lines#*/}" ]]; then
    echo "the run did not take the whole stimulus (lines ${lines:-not reported})"
    return 1
  fi

  # Compare the figures that the .fig holds: event_hits, split_pct and photons_per_event
  mapfile -t fig < <(sed -n '1,6p' "$folder/$test_name.fig")
  while read -r _ name value; do
    case $name in
      event_hits) expected=$((16#${fig[3]})) ;;
      split_pct) expected=$((16#${fig[4]})) ;;
      photons_per_event) expected=$(printf '%d.%02d' $((16#${fig[5]} / 100)) $((16#${fig[5]} % 100))) ;;
      *) continue ;;
    esac
    if [[ $value != "$expected" ]]; then
      echo "FIGURE $name $value, $folder/$test_name.fig gives $expected"
      return 1
    fi
  done < <(grep "^FIGURE " "$log")

  if [[ $test_name == workload ]] && (($(grep -c "^FIGURE " "$log") != 5)); then
    echo "the workload run printed $(grep -c "^FIGURE " "$log") FIGURE lines, not 5"
    return 1
  fi

  # Compare every FIGURE line with the RTL's run
  if [[ -n $reference ]] && ! diff <(grep "^FIGURE " "$reference") <(grep "^FIGURE " "$log") > "$log.figures"; then
    echo "FIGURE lines differ from the RTL's run: $(grep -E '^[<>]' "$log.figures" | paste -sd' ')"
    return 1
  fi
  return 0
}

# Run one case on one design
run_case() {
  local label=$1 work=$2 test_name=$3 folder=$4 reference=${5:-}
  local log=$work/$(basename "$folder")_$test_name.log status start message figures
  start=$SECONDS
  tools/sim_netlist.sh "$work/$test_name" pamir_clu_tb "$work/files.f" "+test=$test_name" "+cases=$folder" \
    > "$log" 2>&1
  status=$?
  message=$(judge_run "$log" "$status" "$test_name" "$folder" "$reference")
  if (($? == 0)); then
    figures=$(grep "^FIGURE " "$log" | sed 's/^FIGURE //' | paste -sd, | sed 's/,/, /g')
    echo "netlist_cases: $label $folder/$test_name pass in $((SECONDS - start)) s," \
      "$(grep -m1 -oE "records [0-9]+ received, [0-9]+ checked" "$log")${figures:+ ($figures)}"
    return 0
  fi
  message=${message//$'\n'/; }
  echo "netlist_cases: $label $folder/$test_name FAIL after $((SECONDS - start)) s: $message (see $log)"
  return 1
}

# Run the cases on the RTL for the figures the .fig does not hold
rtl_files=$(sed -e 's|//.*||; s|#.*||; /^+/d; /^ *$/d' "$rtl_list")
for file in $rtl_files; do
  [[ -f $file ]] || fail "missing $file of $rtl_list"
done
write_files "$rtl_list" "$out/rtl" $rtl_files
for item in "${cases[@]}"; do
  test_name=${item%%:*} folder=${item#*:}
  run_case rtl "$out/rtl" "$test_name" "$folder" || failures=$((failures + 1))
done

# Run the cases on each netlist
for netlist in "${netlists[@]}"; do
  label=$(basename "$(dirname "$netlist")")
  work=$out/$label
  write_files "$netlist" "$work" "$netlist"
  for item in "${cases[@]}"; do
    test_name=${item%%:*} folder=${item#*:}
    run_case "$label" "$work" "$test_name" "$folder" "$out/rtl/$(basename "$folder")_${test_name}.log" ||
      failures=$((failures + 1))
  done
done

((failures == 0)) || fail "$failures of $(((${#netlists[@]} + 1) * ${#cases[@]})) runs failed"
echo "netlist_cases: PASS"
