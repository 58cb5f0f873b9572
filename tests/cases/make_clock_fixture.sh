#!/usr/bin/env bash
# Clock check fixture
# Builds the flow's small gcd example on ihp-sg13g2 and extracts its parasitics, for scripts/clock_check.py.
set -euo pipefail

out=${1:-build/h_checks/gcd}
cores=${NUM_CORES:-2}
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$out"
out=$(cd "$out" && pwd)
results=$out/results/ihp-sg13g2/gcd/base

# Build the example layout
if [[ ! -f $results/6_final.def ]]; then
  echo "make_clock_fixture: building gcd in $out"
  make -C "$out" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" \
    WORK_HOME="$out" NUM_CORES="$cores" > "$out/make.log" 2>&1 || { tail -20 "$out/make.log"; exit 1; }
fi

# Extract flat parasitics from the DEF
# The flow's own SPEF keeps hierarchical net names, which a flat DEF does not match.
cat > "$out/extract.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $results/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/gcd.spef
TCL
echo "make_clock_fixture: extracting $out/gcd.spef"
openroad -no_init -no_splash -exit "$out/extract.tcl" > "$out/extract.log" 2>&1 || { tail -20 "$out/extract.log"; exit 1; }
echo "make_clock_fixture: DEF $results/6_final.def, SPEF $out/gcd.spef"
