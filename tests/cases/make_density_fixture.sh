#!/usr/bin/env bash
# Current density fixture
# Solves the supply grid of the clock check's gcd layout and writes NET.current.csv and NET.voltage.csv as the
# sign-off IR run does, for scripts/current_density.py.
set -euo pipefail

layout=${1:-build/h_checks/gcd}
out=${2:-build/h_checks/density/ir}
results=$(cd "$layout" && pwd)/results/ihp-sg13g2/gcd/base
platform=$FLOW_HOME/platforms/ihp-sg13g2
[[ -f $results/6_final.odb ]] || { echo "make_density_fixture: no layout, run tests/cases/make_clock_fixture.sh"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Solve each rail
cat > "$out/solve.tcl" <<TCL
read_db $results/6_final.odb
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
foreach net {VDD VSS} {
  analyze_power_grid -net \$net -voltage_file $out/\$net.voltage.csv -enable_em -em_outfile $out/\$net.current.csv
}
TCL
echo "make_density_fixture: solving the grid into $out"
openroad -no_init -no_splash -exit "$out/solve.tcl" > "$out/solve.log" 2>&1 || { tail -20 "$out/solve.log"; exit 1; }
wc -l "$out"/*.csv
