# Pamir-CLU build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place picture equivalence early floorplan-check floorplan-check-final floorplan-check-outline-fault \
  floorplan-check-fault floorplan-check-spares-fault ci-flow FORCE

include tools/tools.mk

TOP = pamir_clu
RTL_FILES ?= rtl/files.f
SDC = constraints/pamir_clu.sdc
FLOW_RESULTS = build/flow
FLOW_SCRIPTS = flow/settings.tcl flow/setup.tcl
export PDK_ROOT FLOW_HOME THREADS

# Keep a stamp that changes with the content of its inputs
# The stamp holds a hash of the files and settings, and is rewritten only when that hash changes, so a stage
# reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

RTL_SOURCES = $(shell sed -e 's|//.*||; s|#.*||; /^+/d; /^ *$$/d' $(RTL_FILES) 2>/dev/null)
RTL_INCLUDES = $(foreach dir,$(shell sed -n 's|^+incdir+||p' $(RTL_FILES) 2>/dev/null | tr '+' ' '),$(wildcard $(dir)/*.svh $(dir)/*.vh))

all: place

# Synthesis
SYNTH_DIR = $(FLOW_RESULTS)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_SOURCES) $(RTL_INCLUDES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	DESIGN_TOP=$(TOP) RTL_FILES=$(RTL_FILES) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Floorplan, pads, macros, scan flops and power grid
FLOORPLAN_DIR = $(FLOW_RESULTS)/floorplan
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(TOP).odb
FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(THREADS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC) \
	  $(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

floorplan: $(FLOORPLAN_DB)

# Global and detailed placement
PLACE_DIR = $(FLOW_RESULTS)/place
PLACE_DB = $(PLACE_DIR)/$(TOP).odb
PLACE_SCRIPTS = $(FLOW_SCRIPTS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/reset_report.tcl flow/report.tcl

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(SDC) $(PLACE_SCRIPTS) tools/tools.mk,$(THREADS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_INPUT_DB=$(FLOORPLAN_DB) FLOW_SDC=$(SDC) \
	  $(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log; exit $${PIPESTATUS[0]}

place: $(PLACE_DB)

# Layout picture of the placed design
PICTURE = $(PLACE_DIR)/$(TOP).png

$(PICTURE): $(PLACE_DB) flow/picture.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) $(PICTURE_RUN) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || \
	  { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

picture: $(PICTURE)

# Floorplan and scan targets on the placed design
# SPARES_USED names the list of spares taken into use, such as eco/spares_used.txt for a metal-only change. Left
# empty, every spare must be on its tie and outside the chains.
SPARES_USED ?=
export SPARES_USED
SPARES_USED_ARG = $(if $(SPARES_USED),--spares-used $(SPARES_USED))

floorplan-check: $(PLACE_DB)
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def --settings flow/settings.tcl \
	  --chains $(PLACE_DIR)/$(TOP).chains $(SPARES_USED_ARG)

# Floorplan check on the routed design, whose utilization is held to the specified 52%
# An ECO writes its own chains beside its final DEF, and the base flow keeps those of the placement.
FINAL_DEF = $(FLOW_RESULTS)/final/$(TOP).def
FINAL_CHAINS ?= $(firstword $(wildcard $(FLOW_RESULTS)/final/$(TOP).chains) $(PLACE_DIR)/$(TOP).chains)

floorplan-check-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/settings.tcl --stage final \
	  --chains $(FINAL_CHAINS) $(SPARES_USED_ARG)

# Routed cell area by class
# AREA_DEFS takes other DEFs, each as LABEL=PATH, to set beside the final one.
AREA_DEFS ?= final=$(FINAL_DEF)

.PHONY: area-classes
area-classes:
	python3 scripts/area_classes.py $(foreach def,$(AREA_DEFS),--def $(def)) --settings flow/settings.tcl

# Utilization check on other outlines
# The routed design is judged against copies of the settings with another core. On the 1.1 outline (a 2,230 um
# core) it fills 51.3% in release 3.3 (R53), and that copy is only reported. On the plan's first core of 1,840 um it
# must fail on utilization.
OUTLINE_FAULT_DIR = $(FLOW_RESULTS)/fault_outline

floorplan-check-outline-fault:
	@mkdir -p $(OUTLINE_FAULT_DIR)
	sed -E -e 's/^set core_size .*/set core_size 2230.0/' flow/settings.tcl > $(OUTLINE_FAULT_DIR)/settings_1_1.tcl
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings $(OUTLINE_FAULT_DIR)/settings_1_1.tcl --stage final \
	  > $(OUTLINE_FAULT_DIR)/check_1_1.log 2>&1; echo "floorplan-check-outline-fault: 1.1 outline, exit $$?"
	@grep "utilization" $(OUTLINE_FAULT_DIR)/check_1_1.log
	sed -E -e 's/^set core_size .*/set core_size 1840.0/' flow/settings.tcl > $(OUTLINE_FAULT_DIR)/settings_plan.tcl
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings $(OUTLINE_FAULT_DIR)/settings_plan.tcl --stage final \
	  > $(OUTLINE_FAULT_DIR)/check_plan.log 2>&1; test $$? -eq 1
	@grep "utilization" $(OUTLINE_FAULT_DIR)/check_plan.log
	grep -q "utilization *FAIL" $(OUTLINE_FAULT_DIR)/check_plan.log
	@echo "floorplan-check-outline-fault: the 1,840 um core fails as it must"

# Floorplan check on a broken copy
# The copy has its upper frame banks turned to MY and the first fe_data pad moved to the south edge, and the
# check must fail on exactly those two rules.
FAULT_DEF = $(FLOW_RESULTS)/fault/$(TOP).def

floorplan-check-fault: $(PLACE_DB)
	@mkdir -p $(dir $(FAULT_DEF))
	sed -E -e '/u_frame_bank.* RM_IHPSG13_1P_512x32_c2_bm_bist /s/\) N ;/) FN ;/' \
	  -e 's/^( *- u_pad_fe_data_0 [^ ]+ \+ FIXED \( [0-9]+ )[0-9]+ \) FS ;/\10 ) N ;/' \
	  $(PLACE_DIR)/$(TOP).def > $(FAULT_DEF)
	python3 scripts/check_floorplan.py --def $(FAULT_DEF) --settings flow/settings.tcl \
	  > $(dir $(FAULT_DEF))check.log 2>&1; test $$? -eq 1
	@cat $(dir $(FAULT_DEF))check.log
	grep -q "macro_orientation *FAIL" $(dir $(FAULT_DEF))check.log
	grep -q "pad_ring *FAIL" $(dir $(FAULT_DEF))check.log
	@echo "floorplan-check-fault: the broken copy fails as it must"

# Spare group check on a broken copy
# The copy loses group 12, the XOR of group 3 and the tie of one NAND input in group 5, and the check must fail
# on the regions and the groups.
SPARE_FAULT_DEF = $(FLOW_RESULTS)/fault_spares/$(TOP).def

floorplan-check-spares-fault: $(PLACE_DB)
	@mkdir -p $(dir $(SPARE_FAULT_DEF))
	sed -E -e '/^ *- spare_g12_/d' -e '/^ *- spare_g3_xor2_0 /d' -e 's/\( spare_g5_nand2_0 A \)//' \
	  $(PLACE_DIR)/$(TOP).def > $(SPARE_FAULT_DEF)
	python3 scripts/check_floorplan.py --def $(SPARE_FAULT_DEF) --settings flow/settings.tcl \
	  > $(dir $(SPARE_FAULT_DEF))check.log 2>&1; test $$? -eq 1
	@cat $(dir $(SPARE_FAULT_DEF))check.log
	grep -q "spare_regions *FAIL" $(dir $(SPARE_FAULT_DEF))check.log
	grep -q "spare_groups *FAIL.*g3 has 15 cells.*spare_g5_nand2_0/A on no net.*g12 missing" $(dir $(SPARE_FAULT_DEF))check.log
	@echo "floorplan-check-spares-fault: the broken copy fails as it must"

# TopMetal2 straps and pad joins
# Every TopMetal2 strap must reach the core ring on the east and west sides, and only the pads whose bond pads
# carry VDD or VSS may be joined to the ring. STRAP_DEF picks another DEF, such as the final one.
.PHONY: strap-check strap-check-fault
STRAP_DEF ?= $(FLOORPLAN_DIR)/$(TOP).def
STRAP_LEFS = --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef

strap-check: $(FLOORPLAN_DB)
	python3 scripts/strap_report.py --def $(STRAP_DEF) $(STRAP_LEFS) --check

# Show the strap check failing on a broken copy
# The copy has its first strap across the core started 1 mm in from the west ring, and the bond pad of
# u_pad_vdd_w taken off VDD, so that its join lies at a pad that no longer feeds the rail.
STRAP_FAULT_DIR = $(FLOW_RESULTS)/fault_strap

strap-check-fault: $(FLOORPLAN_DB)
	@mkdir -p $(STRAP_FAULT_DIR)
	sed -E -e '0,/TopMetal2 5000 \+ SHAPE STRIPE \( [0-9]{6} ([0-9]+) \) \( (2[0-9]{6}) \1 \)/s//TopMetal2 5000 + SHAPE STRIPE ( 1000000 \1 ) ( \2 \1 )/' \
	  -e 's/ \( IO_BOND_u_pad_vdd_w pad \)//' $(STRAP_DEF) > $(STRAP_FAULT_DIR)/$(TOP).def
	python3 scripts/strap_report.py --def $(STRAP_FAULT_DIR)/$(TOP).def $(STRAP_LEFS) --check \
	  > $(STRAP_FAULT_DIR)/check.log 2>&1; test $$? -eq 1
	@cat $(STRAP_FAULT_DIR)/check.log
	grep -q "misses the west ring" $(STRAP_FAULT_DIR)/check.log
	grep -q "lies at u_pad_vdd_w, which does not feed VDD" $(STRAP_FAULT_DIR)/check.log
	@echo "strap-check-fault: the broken copy fails as it must"

# Equivalence of the last netlist with the RTL
EQUIV_DIR = $(FLOW_RESULTS)/equivalence

EQUIV_NETLIST ?= $(PLACE_DIR)/$(TOP).v

equivalence: $(PLACE_DB) $(SYNTH_NETLIST)
	TOP=$(TOP) RTL_FILES=$(RTL_FILES) EQUIV_DIR=$(EQUIV_DIR) NETLIST=$(EQUIV_NETLIST) \
	  STAGES=$(SYNTH_DIR)/stages EQUIV_REF="$(EQUIV_REF)" EQUIV="$(EQUIV)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash $(EQUIV_JOB)

# Constraints and taps before routing
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def

# Flow check for CI
# Every stage log must be free of constraints that match nothing (STA-0349 to STA-0366).
ci-flow: place floorplan-check floorplan-check-fault floorplan-check-spares-fault strap-check strap-check-fault equivalence \
  early
	@grep -h "^flow-check:" $(PLACE_DIR)/place.log
	@if grep -H -E "\[WARNING STA-03(49|5[0-9]|6[0-6])\].* not found" $(FLOORPLAN_DIR)/floorplan.log \
	    $(PLACE_DIR)/place.log; then echo "flow-check: sdc_matches FAIL"; exit 1; fi
	@echo "flow-check: sdc_matches pass (every constraint names an object)"

# Later stages, each in its own include
-include flow/scan.mk
-include flow/back_end.mk
-include flow/verify.mk

# Reference model and bench cases
.PHONY: cases model-check function ci

cases:
	python3 -B model/gen_cases.py

model-check:
	python3 -B model/test_model.py

# Bench, coverage and mutants through the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/ci/function

# Unit tests of the filter and the labeler
# The filter's test also builds a copy that cuts with <= instead of <, which must fail.
.PHONY: unit

unit:
	bash tests/unit/filter/run.sh
	python3 -B tests/unit/labeler/run.py
	sh tests/unit/lanes/run.sh
	bash tests/six_lanes.sh

# Charge sharing on a six-lane build, from a copy of the RTL with SEED_LANES set to 6
.PHONY: six-lanes

six-lanes:
	bash tests/six_lanes.sh

# Throughput on the smallest clusters that keep a fifth of the hits split: three-pad photons at random places
# (workload_small) and on a fixed grid (workload_grid), each over 40 split triples in the last rows. The records
# must be exact and busy must stay low. Both also run among sign-off's extra benches and in make signoff's own checks.
.PHONY: workload-small workload-grid workload-lastpeak workload-lastpeak-dense

workload-small:
	BENCH_BUILD=build/workload_small BENCH_PLUSARGS=+cases=tests/cases/workload_small bash tests/run_bench.sh workload

workload-grid:
	BENCH_BUILD=build/workload_grid BENCH_PLUSARGS=+cases=tests/cases/workload_grid bash tests/run_bench.sh workload

# The grid's photons with their peak on their last pad, at columns 7k (workload_lastpeak) and 4k
# (workload_lastpeak_dense): an event of 240 photons holds a maxima entry in every group of 16 at its end.
workload-lastpeak:
	BENCH_BUILD=build/workload_lastpeak BENCH_PLUSARGS=+cases=tests/cases/workload_lastpeak bash tests/run_bench.sh workload

workload-lastpeak-dense:
	BENCH_BUILD=build/workload_lastpeak_dense BENCH_PLUSARGS=+cases=tests/cases/workload_lastpeak_dense \
	  bash tests/run_bench.sh workload

# Throughput probe: ten back-to-back events of each kind in tests/probe/throughput_events.py, two draws a kind,
# through the bench; it fails on busy or on a record, like the workload cases, and is not part of any check.
.PHONY: throughput-probe
THROUGHPUT_PROBE_DIR = build/throughput_probe

throughput-probe:
	python3 -B tests/probe/throughput_events.py $(THROUGHPUT_PROBE_DIR)/cases > $(THROUGHPUT_PROBE_DIR).log
	runs=(); for case in $(THROUGHPUT_PROBE_DIR)/cases/*; do runs+=("workload +cases=$$case"); done; \
	  BENCH_BUILD=$(THROUGHPUT_PROBE_DIR)/bench bash tests/run_bench.sh "$${runs[@]}"

# Split engine load on the throughput cases, at the specified clk_core period and stretched ones (report only)
.PHONY: engine-load

engine-load:
	bash tests/engine_load.sh

# Everything that CI runs on a landing
ci: model-check function unit ci-flow

# Idle cycles of the split engine and the frame banks in the peak window
# PEAK_IDLE_LIMIT is the number of idle cycles of each kind that the window may hold, 0 by default.
.PHONY: peak-idle peak-idle-fault
PEAK_IDLE_LIMIT ?= 0

PEAK_IDLE_FILES ?= rtl/files.f

peak-idle:
	bash tests/peak_idle.sh --limit $(PEAK_IDLE_LIMIT) --files $(PEAK_IDLE_FILES)

# Show the check failing on a window that opens one clk_fe cycle before the engine is busy
peak-idle-fault:
	@mkdir -p build/h_probe
	bash tests/peak_idle.sh --early 1 > build/h_probe/fault.log 2>&1; status=$$?; \
	  cat build/h_probe/fault.log; test $$status -eq 1
	grep -q "split engine is idle" build/h_probe/fault.log
	@echo "peak-idle-fault: the early window fails as it must"

# Open share of every clock gate in the peak window
# GATE_OPEN_LIMIT is the share in percent that no gate may exceed. Left empty, the table is only reported.
# GATE_OPEN_NETLIST adds the flops behind each gate from a synthesis netlist.
.PHONY: gate-open gate-open-fault
GATE_OPEN_LIMIT ?=
GATE_OPEN_NETLIST ?= $(SYNTH_NETLIST)

gate-open:
	bash tests/gate_open.sh $(if $(GATE_OPEN_LIMIT),--limit $(GATE_OPEN_LIMIT)) \
	  $(if $(GATE_OPEN_NETLIST),--netlist $(GATE_OPEN_NETLIST))

# Show the check failing when no gate may open at all
gate-open-fault:
	@mkdir -p build/gate_open
	bash tests/gate_open.sh --limit 0 > build/gate_open/fault.log 2>&1; status=$$?; \
	  cat build/gate_open/fault.log; test $$status -eq 1
	grep -q "^gate-open: FAIL" build/gate_open/fault.log
	@echo "gate-open-fault: the zero limit fails as it must"

# Equivalence of the RTL with the previous release, clock gates read as enables
# RELEASE_REFERENCE is the tag of that release, whose RTL is that of 2.0. MIN_CHARGE is held at its reset value
# of 0 in a copy of the RTL, so the proof starts from a reset. RELEASE_NAMES may list register words that were
# split from a word of the reference, which the proof cannot find by itself (tests/cases/release_names.txt
# gives those of 1.1).
.PHONY: equivalence-release equivalence-release-fault
RELEASE_REFERENCE ?= v2.1
RELEASE_NAMES ?=
RELEASE_ARGS = --reference $(RELEASE_REFERENCE) --hold-min-charge 0 $(if $(RELEASE_NAMES),--names $(RELEASE_NAMES))

equivalence-release:
	bash tests/equivalence_release.sh $(RELEASE_ARGS)

# Show the proof failing on a copy with the BIST clock gate shut
equivalence-release-fault:
	@mkdir -p build/equivalence_release_fault
	bash tests/equivalence_release.sh $(RELEASE_ARGS) --fault \
	  --work build/equivalence_release_fault \
	  > build/equivalence_release_fault/fault.log 2>&1; status=$$?; \
	  cat build/equivalence_release_fault/fault.log; test $$status -eq 1
	grep -q "not equivalent" build/equivalence_release_fault/fault.log
	@echo "equivalence-release-fault: the shut gate fails as it must"

# Power of the workload run
# Sign-off's power check takes the peak window that the locked limits name. A scratch copy of the configuration,
# with the limits written in and the power table replaced, gives the whole workload run's power at the
# typical corner, without the frame banks' idle share.
.PHONY: workload-power
WORKLOAD_DIR = build/workload

workload-power:
	@mkdir -p $(WORKLOAD_DIR)
	sed -e '/^\[power\]$$/,/^$$/d' signoff/$(TOP).limits.toml > $(WORKLOAD_DIR)/limits.toml
	printf '[power]\nworkload = "test=workload"\n\n' >> $(WORKLOAD_DIR)/limits.toml
	sed -e 's|^include = .*|include = "$(WORKLOAD_DIR)/limits.toml"|' -e '/^\[power\]$$/,/^$$/d' \
	  -e '/^# Frame banks busy/,/^# derived in/d' $(SIGNOFF_CONFIG) > $(WORKLOAD_DIR)/$(TOP).toml
	signoff run $(WORKLOAD_DIR)/$(TOP).toml --only power -j $(THREADS) --out build/signoff_workload

# Cell count by unit, from a synthesis run that keeps the units apart
.PHONY: count
COUNT_DIR = build/count

count:
	@mkdir -p $(COUNT_DIR)
	DESIGN_TOP=$(TOP) RTL_FILES=$(RTL_FILES) SYNTH_DIR=$(COUNT_DIR) SYNTH_SDC=$(SDC) UNIT_COUNT=1 \
	  $(SYNTH_RUN) > $(COUNT_DIR)/count.log 2>&1 || { tail -20 $(COUNT_DIR)/count.log; exit 1; }
	@awk '/^=== /{unit=$$2} / cells$$/{print unit, $$1}' $(COUNT_DIR)/cell_usage_by_unit.rpt

# Whole sign-off and the project's own checks
# make signoff builds every stage to the sealed GDS, runs the sign-off command on it, then the checks that the
# command does not make. Each own check fails on a missing input.
.PHONY: signoff own-checks xcheck scan-shift-final strap-check-final tm2-spacing current-density pad-currents current-density-fault \
  netlist-cases netlist-cases-fault

# The own checks run whatever the verdict, and either failing fails the target. SIGNOFF_FLAGS passes
# --release or --record to the run.
SIGNOFF_FLAGS ?=

signoff: back-end
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k own-checks || status=1; exit $$status

own-checks: CLOCK_STAGE = final
own-checks: xcheck equivalence-final floorplan-check-final floorplan-check-outline-fault strap-check-final scan-shift-final clock-check \
  tm2-spacing current-density pad-currents bist-netlist mode-power peak-idle netlist-cases workload-small workload-grid \
  workload-lastpeak workload-lastpeak-dense

xcheck:
	bash scripts/reset_xcheck.sh

scan-shift-final:
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/final/$(TOP).v

strap-check-final:
	python3 scripts/strap_report.py --def $(FLOW_RESULTS)/final/$(TOP).def $(STRAP_LEFS) --check

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FLOW_RESULTS)/final/$(TOP).gds

# Current density per rail, layer, via level and pad join
# DENSITY_IR takes the currents of another IR run, such as one with a scratch sign-off configuration.
DENSITY_IR ?= build/signoff/$(TOP)/ir
DENSITY_DEF ?= $(FLOW_RESULTS)/final/$(TOP).def
DENSITY_ARGS = --ir-dir $(DENSITY_IR) --def $(DENSITY_DEF) $(foreach lef,$(CLOCK_CHECK_LEFS),--lef $(lef)) \
  --bottom-layer Metal1 --top-layer TopMetal2 --fraction 0.70

current-density:
	python3 scripts/current_density.py $(DENSITY_ARGS) --scale 1.25 --work build/density

# Supply current per pad and rail in the IR solve, as the integration notes give it
pad-currents:
	python3 scripts/pad_currents.py --ir-dir $(DENSITY_IR) --def $(DENSITY_DEF) --scale 1.25

# Show the density check failing on currents of eight times the peak power
# The scale must lie above the headroom that current-density prints for both rails (5.0x for VDD and 5.4x for
# VSS with every TopMetal2 strap on the ring), or the target fails because the check passed.
current-density-fault:
	python3 scripts/current_density.py $(DENSITY_ARGS) --scale 8.0 --work build/density_fault; \
	  status=$$?; test $$status -eq 1 && echo "current-density-fault: the check failed as it must"

# Cut cases on the synthesized and the final netlist
# Each case also runs on the RTL, whose FIGURE lines the netlists' must equal.
NETLIST_CASES = $(SYNTH_NETLIST) $(FLOW_RESULTS)/final/$(TOP).v
NETLIST_CASES_FILES ?= $(RTL_FILES)
NETLIST_CASES_DIR ?= build/netlist_cases
NETLIST_CASES_RUN = SIM_THREADS=$(THREADS) bash scripts/netlist_cases.sh --files $(NETLIST_CASES_FILES)

netlist-cases:
	$(NETLIST_CASES_RUN) --out $(NETLIST_CASES_DIR) $(NETLIST_CASES)

# Show the check failing on a copy of the cut config case with one expected record word changed
NETLIST_CASES_FAULT = build/netlist_cases_fault

netlist-cases-fault:
	@mkdir -p $(NETLIST_CASES_FAULT)/cut
	cp tests/cases/cut/config.stim tests/cases/cut/config.fig $(NETLIST_CASES_FAULT)/cut/
	sed -e '7s/^32562131$$/32562130/' tests/cases/cut/config.exp > $(NETLIST_CASES_FAULT)/cut/config.exp
	test "$$(diff tests/cases/cut/config.exp $(NETLIST_CASES_FAULT)/cut/config.exp | grep -c '^>')" -eq 1
	$(NETLIST_CASES_RUN) --out $(NETLIST_CASES_FAULT) --case config:$(NETLIST_CASES_FAULT)/cut $(SYNTH_NETLIST) \
	  > $(NETLIST_CASES_FAULT)/run.log 2>&1; status=$$?; cat $(NETLIST_CASES_FAULT)/run.log; test $$status -eq 1
	grep -q "^netlist_cases: synth $(NETLIST_CASES_FAULT)/cut/config FAIL .*BENCH FAIL" $(NETLIST_CASES_FAULT)/run.log
	@echo "netlist-cases-fault: the changed record fails as it must"

# Proof of the final netlist against the RTL
.PHONY: equivalence-final
equivalence-final:
	$(MAKE) equivalence EQUIV_NETLIST=$(FLOW_RESULTS)/final/$(TOP).v EQUIV_DIR=$(FLOW_RESULTS)/equivalence_final
