#!/usr/bin/env bash
# Scan shift simulation
# Usage: sim_scan.sh OUT_DIR TOP FILE_LIST [PLUSARG ...]
# Runs the simulator four-state on a netlist, with the cells' paths and checks off and FUNCTIONAL set for the
# SRAM models.
set -euo pipefail

out=$1 top=$2 file_list=$3
shift 3

mkdir -p "$out"
arguments=(sim --top "$top" --timescale 1ns/1ps --cache "$out/cache" -nospecify +define+FUNCTIONAL
  -f "$file_list" "$@")
echo "sim_scan: poppy ${arguments[*]}" > "$out/command.txt"
poppy "${arguments[@]}"
