#!/usr/bin/env bash
# Reset X check simulation
# Usage: sim_xcheck.sh OUT_DIR TOP SEED FILE_LIST [SOURCE ...] [-- DEFINE ...]
# Runs the simulator four-state, with registers starting at X, from the project's root.
set -euo pipefail

out=$1 top=$2 seed=$3 file_list=$4
shift 4
sources=() defines=()
while (($#)); do
  if [[ $1 == -- ]]; then
    shift
    defines=("$@")
    break
  fi
  sources+=("$1")
  shift
done

mkdir -p "$out"
arguments=(sim --top "$top" --seed "$seed" --timescale 1ns/1ps --cache "$out/cache" -f "$file_list")
for define in "${defines[@]}"; do
  arguments+=("+define+$define")
done
arguments+=("${sources[@]}")
echo "sim_xcheck: poppy ${arguments[*]}" > "$out/command.txt"
poppy "${arguments[@]}"
