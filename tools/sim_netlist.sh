#!/usr/bin/env bash
# Netlist simulation hook
set -euo pipefail

if (($# < 3)); then
  echo "usage: sim_netlist.sh OUT_DIR TOP FILE_LIST [PLUSARG ...]" >&2
  exit 2
fi
out=$1 top=$2 file_list=$3
shift 3

# Run four-state without the cells' paths and checks
mkdir -p "$out"
arguments=(sim --top "$top" --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --cache "$out/cache" -nospecify
  +define+FUNCTIONAL -f "$file_list" "$@")
echo "sim_netlist: poppy ${arguments[*]}" > "$out/command.txt"
poppy "${arguments[@]}"
