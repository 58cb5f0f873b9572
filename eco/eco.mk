# Functional ECO on the routed database

ECO_DIR = build/eco
ECO_FLOW = $(ECO_DIR)/flow
ECO_SYNTH = $(ECO_FLOW)/synth/$(TOP).v
ECO_NAME = $(basename $(notdir $(ECO_CONFIG)))
ECO_CASES ?=
ECO_CHANGED_CASES ?=
BASE_DEF = $(final_DIR)/$(TOP).def
BASE_CHAINS = $(PLACE_DIR)/$(TOP).chains
ECO_SCRIPTS = eco/settings.tcl $(BACK_END_SCRIPTS)
ECO_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,1P_512x32 1P_256x64 1P_256x32 2P_512x32,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# Stop an ECO target that lacks its inputs
# The ECO's sources, sign-off configuration and start record are given on the command line, since each ECO has
# its own. The start record alone serves its own targets, and the configuration alone the bench.
ECO_GOALS := $(filter eco eco-%,$(MAKECMDGOALS))
ECO_NEEDS := $(sort \
  $(if $(filter-out eco-base-record eco-base-check eco-base-check-fault eco-function eco-cases,$(ECO_GOALS)),ECO_FILES ECO_CONFIG BASE_RECORD) \
  $(if $(filter eco-base-record eco-base-check eco-base-check-fault,$(ECO_GOALS)),BASE_RECORD) \
  $(if $(filter eco-function,$(ECO_GOALS)),ECO_CONFIG) \
  $(if $(filter eco-cases,$(ECO_GOALS)),ECO_CASES))
ECO_MISSING := $(strip $(foreach var,$(ECO_NEEDS),$(if $($(var)),,$(var))))
ifneq ($(ECO_MISSING),)
$(error make $(ECO_GOALS) needs $(ECO_MISSING) on the command line, such as ECO_FILES=../next/rtl/files.f \
  ECO_CONFIG=signoff/pamir_clu_eco.toml BASE_RECORD=runs/base_3_0.sha256 (see eco/README.rst))
endif
ECO_ABSENT := $(foreach var,ECO_FILES ECO_CONFIG,$(if $(filter $(var),$(ECO_NEEDS)),$(if $(wildcard $($(var))),,$($(var)))))
ifneq ($(strip $(ECO_ABSENT)),)
$(error make $(ECO_GOALS): $(strip $(ECO_ABSENT)) not found)
endif

# Leave the rules out in a make that another rule of this file calls with the ECO's folder as FLOW_RESULTS,
# because the base stages then name the same files.
ifneq ($(ECO_RULES),0)

.PHONY: eco eco-function eco-cases eco-synth eco-equivalence eco-base-record eco-base-check eco-base-check-fault \
  eco-patch eco-repair eco-route eco-final eco-gds eco-picture eco-back-end eco-signoff eco-own-checks \
  eco-scan-shift eco-equivalence-final eco-views eco-views-check eco-views-check-fault

# Bench, coverage and mutants of the changed design
eco-function:
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_eco_function

# Compare the bench cases of the changed model with the locked ones
# ECO_CASES is the changed model's case folder, and ECO_CHANGED_CASES names the cases that the change may alter.
eco-cases:
	python3 eco/compare_cases.py --frozen tests/cases --patched $(ECO_CASES) \
	  $(foreach case,$(ECO_CHANGED_CASES),--changed $(case))

# Synthesize the changed RTL with the base settings
$(ECO_SYNTH): FORCE
	$(MAKE) --no-print-directory synth RTL_FILES=$(ECO_FILES) FLOW_RESULTS=$(ECO_FLOW) ECO_RULES=0

eco-synth: $(ECO_SYNTH)

# Prove the changed netlist equal to the changed RTL
eco-equivalence: $(ECO_SYNTH)
	TOP=$(TOP) RTL_FILES=$(ECO_FILES) EQUIV_DIR=$(ECO_FLOW)/equivalence NETLIST=$(ECO_SYNTH) \
	  STAGES=$(ECO_FLOW)/synth/stages EQUIV_REF="$(EQUIV_REF)" EQUIV="$(EQUIV)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash $(EQUIV_JOB)

# Record the base database once it is signed off
eco-base-record: $(FINAL_GDS)
	python3 eco/base_check.py --write --record $(BASE_RECORD) --def $(BASE_DEF) --gds $(FINAL_GDS) \
	  --title "Start database of the ECO: the final DEF and GDS of $$(git describe --always --dirty) at THREADS=$(THREADS)"

# Compare the start database with its record
eco-base-check: $(FINAL_GDS)
	python3 eco/base_check.py --record $(BASE_RECORD) --def $(BASE_DEF) --gds $(FINAL_GDS)

# Show the check stopping on a start database with one cell moved by a site
eco-base-check-fault: $(FINAL_GDS)
	@mkdir -p $(ECO_DIR)/fault_base
	awk '!done && /^    - _[0-9]+_ sg13g2_/ && match($$0, /PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	  $(BASE_DEF) > $(ECO_DIR)/fault_base/$(TOP).def
	python3 eco/base_check.py --record $(BASE_RECORD) --def $(ECO_DIR)/fault_base/$(TOP).def --gds $(FINAL_GDS) \
	  > $(ECO_DIR)/fault_base/check.log 2>&1; test $$? -eq 1
	@cat $(ECO_DIR)/fault_base/check.log
	grep -q "^base_check: FAIL $(ECO_DIR)/fault_base/$(TOP).def differs" $(ECO_DIR)/fault_base/check.log
	@echo "eco-base-check-fault: the changed start database stops the ECO as it must"

# Write the functional patch
ECO_PATCH_TCL = $(ECO_FLOW)/netlist_patch/patch.tcl

$(ECO_FLOW)/netlist_patch/inputs.sha: FORCE | $(ECO_SYNTH) $(final_DB)
	$(call stamp,$(ECO_SYNTH) $(final_DIR)/$(TOP).v eco/netlist_patch.py eco/settings.tcl,)

$(ECO_PATCH_TCL): $(ECO_FLOW)/netlist_patch/inputs.sha
	python3 eco/netlist_patch.py --old $(final_DIR)/$(TOP).v --new $(ECO_SYNTH) $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --inserted "$$(echo 'source eco/settings.tcl; puts $$eco_inserted_inputs' | tclsh)" \
	  --out $(ECO_FLOW)/netlist_patch/patch.json --tcl $@ | tee $(ECO_FLOW)/netlist_patch/patch.log; \
	  exit $${PIPESTATUS[0]}

# Run one ECO stage
# The first stage reads the base database once the start check has passed.
define eco_stage
eco_$(1)_DB = $(ECO_FLOW)/$(1)/$(TOP).odb

$(ECO_FLOW)/$(1)/inputs.sha: FORCE | $(2)
	$$(call stamp,$(2) $(SDC) $(ECO_SCRIPTS) $(3) $(4),$(THREADS))

$(ECO_FLOW)/$(1)/$(TOP).odb: $(ECO_FLOW)/$(1)/inputs.sha
	@start=$$$$(date +%s); \
	FLOW_RESULTS=$(ECO_FLOW) FLOW_INPUT_DB=$(2) FLOW_SDC=$(SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_STAGE=$(1) \
	  ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_START_CHAINS=$(BASE_CHAINS) ECO_PATCH_DIR=$(ECO_FLOW)/patch \
	  $(LAYOUT_RUN) $(3) > $(ECO_FLOW)/$(1)/$(1).log 2>&1; status=$$$$?; \
	echo "stage: eco $(1) took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(ECO_FLOW)/$(1)/$(1).log; \
	grep -h -E "^(timing|area|limits|eco|final|Error):" $(ECO_FLOW)/$(1)/$(1).log | grep -v " joins "; \
	exit $$$$status

eco-$(1): $(ECO_FLOW)/$(1)/$(TOP).odb
endef

$(ECO_FLOW)/patch/inputs.sha: | eco-base-check $(ECO_PATCH_TCL)
$(eval $(call eco_stage,patch,$(final_DB),eco/patch.tcl,$(ECO_PATCH_TCL) $(BASE_CHAINS)))
$(eval $(call eco_stage,repair,$(eco_patch_DB),eco/repair.tcl))
$(eval $(call eco_stage,route,$(eco_repair_DB),eco/route.tcl))
$(eval $(call eco_stage,final,$(eco_route_DB),eco/final.tcl,eco/report_new.tcl))

eco: $(eco_final_DB)

# Merge, seal and fill the ECO's GDS
ECO_GDS_DIR = $(ECO_FLOW)/gds
ECO_GDS = $(ECO_FLOW)/final/$(TOP).gds

$(ECO_GDS_DIR)/inputs.sha: FORCE | $(eco_final_DB)
	$(call stamp,$(ECO_FLOW)/final/$(TOP).def flow/gds.py flow/metal_fill.py flow/gds_fill.py flow/settings.tcl tools/back_end.mk,$(THREADS))

$(ECO_GDS): $(ECO_GDS_DIR)/inputs.sha
	$(call gds_recipe,$(ECO_FLOW)/final,$(ECO_GDS_DIR))

eco-gds: $(ECO_GDS)

# Picture of the ECO's chip
ECO_PICTURE = $(ECO_FLOW)/final/$(TOP).png

$(ECO_PICTURE): $(eco_final_DB) flow/picture.tcl
	FLOW_RESULTS=$(ECO_FLOW) FLOW_PICTURE_STAGE=final FLOW_PICTURE_WIDTH=1200 $(PICTURE_RUN) flow/picture.tcl \
	  > $(ECO_FLOW)/final/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/final/picture.log; exit 1; }

eco-picture: $(ECO_PICTURE)

eco-back-end: eco-gds eco-picture

# Whole sign-off of the ECO's chip
# The own checks run whatever the verdict, and either failing fails the target.
eco-signoff: eco-back-end
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; exit $$status

# Own checks on the ECO's chip
# These are the base checks on the ECO's netlists, DEF, chains and currents, and on the changed RTL. The spares
# that the ECO takes into use are listed in ECO_SPARES_USED.
ECO_SPARES_USED ?= eco/spares_used.txt
ECO_OWN = FLOW_RESULTS=$(ECO_FLOW) SIGNOFF_CONFIG=$(ECO_CONFIG) DENSITY_IR=build/signoff/$(ECO_NAME)/ir \
  SPARES_USED=$(ECO_SPARES_USED) \
  VERIFY_DIR=$(ECO_DIR)/h_power VERIFY_NETLIST=$(ECO_FLOW)/final/$(TOP).v VERIFY_CHAINS=$(ECO_FLOW)/final/$(TOP).chains \
  NETLIST_CASES_FILES=$(ECO_FILES) NETLIST_CASES_DIR=$(ECO_DIR)/netlist_cases

eco-scan-shift:
	SCAN_OUT=$(ECO_FLOW)/scan/shift bash scripts/scan_shift.sh $(ECO_FLOW)/final/$(TOP).v $(ECO_FLOW)/final/$(TOP).chains \
	  $(ECO_SPARES_USED)

eco-own-checks:
	@status=0; \
	bash scripts/reset_xcheck.sh $(ECO_FILES) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-final || status=1; \
	$(MAKE) --no-print-directory floorplan-check-final floorplan-check-outline-fault clock-check tm2-spacing \
	  current-density bist-netlist mode-power netlist-cases CLOCK_STAGE=final ECO_RULES=0 $(ECO_OWN) || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory peak-idle PEAK_IDLE_FILES=$(ECO_FILES) || status=1; \
	exit $$status

# Proof of the ECO's final netlist against the changed RTL
eco-equivalence-final: $(ECO_SYNTH)
	TOP=$(TOP) RTL_FILES=$(ECO_FILES) EQUIV_DIR=$(ECO_FLOW)/equivalence_final NETLIST=$(ECO_FLOW)/final/$(TOP).v \
	  STAGES=$(ECO_FLOW)/synth/stages EQUIV_REF="$(EQUIV_REF)" EQUIV="$(EQUIV)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash $(EQUIV_JOB)

# Hand-off views of the ECO's chip and their read-back against its sign-off report
# The base view rules run on the ECO's folder, with its GDS taken as made (-o), so that make does not try to
# build the base stages in that folder.
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_VIEWS = ECO_RULES=0 FLOW_RESULTS=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEW_DIR) -o $(ECO_GDS)

eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS) VIEW_CHECK_DIR=$(ECO_DIR)/views_check \
	  SIGNOFF_REPORT=build/signoff/$(ECO_NAME)/report.json

eco-views-check-fault:
	$(MAKE) --no-print-directory views-check-fault $(ECO_VIEWS) VIEW_FAULT_DIR=$(ECO_DIR)/views_fault \
	  SIGNOFF_REPORT=build/signoff/$(ECO_NAME)/report.json

endif
