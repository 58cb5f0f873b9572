# Release 3.1: lane-limit flag in the metal layers of the routed 3.0 database

ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_FILES = $(ECO_DIR)/files.f
ECO_FLOW = $(ECO_DIR)/flow
ECO_SYNTH = $(ECO_FLOW)/synth/$(TOP).v
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_NAME = $(TOP)_eco
BASE_RECORD = runs/base_3_0.sha256
BASE_DEF = $(final_DIR)/$(TOP).def
BASE_CHAINS = $(PLACE_DIR)/$(TOP).chains
ECO_SPARES_USED = eco/spares_used.txt
ECO_SCRIPTS = eco/settings.tcl eco/lanes.v $(BACK_END_SCRIPTS)

# Patched sources, cases, unit tests and bench
-include eco/source.mk

# Leave the rules out in a make that another rule of this file calls with the ECO's folder as FLOW_RESULTS,
# because the base stages then name the same files.
ifneq ($(ECO_RULES),0)

.PHONY: eco eco-synth eco-equivalence eco-base-record eco-base-check eco-base-check-fault eco-spares eco-final \
  eco-report eco-gds eco-picture eco-masks eco-back-end signoff-base eco-own-checks eco-scan-shift \
  eco-equivalence-final eco-views eco-views-check eco-views-check-fault

# Synthesize the patched RTL with the base settings
$(ECO_SYNTH): $(ECO_FILES) FORCE
	$(MAKE) --no-print-directory synth RTL_FILES=$(ECO_FILES) FLOW_RESULTS=$(ECO_FLOW) ECO_RULES=0

eco-synth: $(ECO_SYNTH)

# Prove the patched netlist equal to the patched RTL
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

# Run one ECO stage
# The first stage reads the base database once the start check has passed.
define eco_stage
eco_$(1)_DB = $(ECO_FLOW)/$(1)/$(TOP).odb

$(ECO_FLOW)/$(1)/inputs.sha: FORCE | $(2)
	$$(call stamp,$(2) $(SDC) $(ECO_SCRIPTS) $(3) $(4),$(THREADS))

$(ECO_FLOW)/$(1)/$(TOP).odb: $(ECO_FLOW)/$(1)/inputs.sha
	@start=$$$$(date +%s); \
	FLOW_RESULTS=$(ECO_FLOW) FLOW_INPUT_DB=$(2) FLOW_SDC=$(SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_STAGE=$(1) \
	  ECO_START_DIR=$(final_DIR) ECO_START_CHAINS=$(BASE_CHAINS) ECO_SPARES_DIR=$(ECO_FLOW)/spares \
	  $(LAYOUT_RUN) $(3) > $(ECO_FLOW)/$(1)/$(1).log 2>&1; status=$$$$?; \
	echo "stage: eco $(1) took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(ECO_FLOW)/$(1)/$(1).log; \
	grep -h -E "^(timing|area|limits|eco|final|Error):" $(ECO_FLOW)/$(1)/$(1).log | grep -v " tap "; \
	exit $$$$status

eco-$(1): $(ECO_FLOW)/$(1)/$(TOP).odb
endef

$(ECO_FLOW)/spares/inputs.sha: | eco-base-check
$(eval $(call eco_stage,spares,$(final_DB),eco/spare_map.tcl,$(BASE_CHAINS) $(final_DIR)/$(TOP)_slow.spef $(final_DIR)/$(TOP)_fast.spef))
$(eval $(call eco_stage,final,$(eco_spares_DB),eco/final.tcl))

# Hold the spares that the mapping took to the committed list
# The own checks read the committed list, so a mapping that takes other spares stops here.
ECO_USED_CHECK = $(ECO_FLOW)/spares/used.ok

$(ECO_USED_CHECK): $(eco_spares_DB) $(ECO_SPARES_USED)
	@diff <(grep -v '^#' $(ECO_SPARES_USED)) <(grep -v '^#' $(ECO_FLOW)/spares/spares_used.txt) \
	  || { echo "eco: the mapping took other spares than $(ECO_SPARES_USED) lists"; exit 1; }
	@echo "eco: the mapping took the $$(grep -vc '^#' $(ECO_SPARES_USED)) spares that $(ECO_SPARES_USED) lists"
	@touch $@

eco: $(eco_final_DB) $(ECO_USED_CHECK)

# Report the new paths, the joined nets and the scan links in each mode
ECO_REPORT_DIR = $(ECO_FLOW)/report

eco-report: eco
	@mkdir -p $(ECO_REPORT_DIR); status=0; \
	for mode in func shift bist; do \
	  FLOW_RESULTS=$(ECO_FLOW) FLOW_INPUT_DB=$(eco_final_DB) FLOW_SDC=$(SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_STAGE=report \
	    FLOW_MODE=$$mode $(LAYOUT_RUN) eco/report_new.tcl > $(ECO_REPORT_DIR)/$$mode.log 2>&1 || status=1; \
	  grep -h -E "^(eco|Error):" $(ECO_REPORT_DIR)/$$mode.log; \
	done; exit $$status

# Merge, seal and fill the ECO's GDS
ECO_GDS_DIR = $(ECO_FLOW)/gds
ECO_GDS = $(ECO_FLOW)/final/$(TOP).gds

$(ECO_GDS_DIR)/inputs.sha: FORCE | $(eco_final_DB)
	$(call stamp,$(ECO_FLOW)/final/$(TOP).def flow/gds.py flow/metal_fill.py flow/gds_fill.py flow/settings.tcl tools/back_end.mk,$(THREADS))

$(ECO_GDS): $(ECO_GDS_DIR)/inputs.sha
	$(call gds_recipe,$(ECO_FLOW)/final,$(ECO_GDS_DIR))

eco-gds: $(ECO_GDS)

# Picture of the ECO's chip, with the used spares marked
ECO_PICTURE = $(ECO_FLOW)/final/$(TOP).png

$(ECO_PICTURE): $(eco_final_DB) flow/picture.tcl $(ECO_SPARES_USED)
	FLOW_RESULTS=$(ECO_FLOW) FLOW_PICTURE_STAGE=final FLOW_PICTURE_WIDTH=1200 FLOW_PICTURE_USED=$(ECO_SPARES_USED) \
	  $(PICTURE_RUN) flow/picture.tcl > $(ECO_FLOW)/final/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/final/picture.log; exit 1; }

eco-picture: $(ECO_PICTURE)

# Compare the masks of 3.0 and 3.1
eco-masks: $(ECO_GDS) $(FINAL_GDS)
	$(MAKE) --no-print-directory masks BASE_GDS=$(FINAL_GDS) ECO_GDS=$(ECO_GDS) ECO_RULES=0

eco-back-end: eco-gds eco-picture eco-report eco-synth

# Sign-off of 3.0 alone
signoff-base: back-end
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own-checks || status=1; exit $$status

# Own checks on the ECO's chip
# These are the base checks on the ECO's netlists, DEF, chains and currents, with the used spares' list, and
# on the patched RTL.
ECO_OWN = FLOW_RESULTS=$(ECO_FLOW) SIGNOFF_CONFIG=$(ECO_CONFIG) DENSITY_IR=build/signoff/$(ECO_NAME)/ir \
  VERIFY_DIR=$(ECO_DIR)/verify VERIFY_NETLIST=$(ECO_FLOW)/final/$(TOP).v VERIFY_CHAINS=$(ECO_FLOW)/final/$(TOP).chains \
  SPARES_USED=$(ECO_SPARES_USED) PEAK_IDLE_FILES=$(ECO_FILES) RTL_FILES=$(ECO_FILES)

# The used-list faults run on the ECO's chip, each with the used flop left out of the list.
ECO_SPARES_CHECK = SPARES_CHECK_DEF=$(ECO_FLOW)/final/$(TOP).def SPARES_CHECK_NETLIST=$(ECO_FLOW)/final/$(TOP).v \
  SPARES_CHECK_CHAINS=$(ECO_FLOW)/final/$(TOP).chains SPARES_CHECK_LIST=$(ECO_SPARES_USED) \
  SPARES_CHECK_DIR=$(ECO_DIR)/spares_check

eco-scan-shift:
	SCAN_OUT=$(ECO_FLOW)/scan/shift bash scripts/scan_shift.sh $(ECO_FLOW)/final/$(TOP).v $(ECO_FLOW)/final/$(TOP).chains \
	  $(ECO_SPARES_USED)

# Each group runs with -k, so that one failing check does not keep the others from running.
eco-own-checks:
	@status=0; \
	bash scripts/reset_xcheck.sh $(ECO_FILES) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-final || status=1; \
	$(MAKE) -k --no-print-directory floorplan-check-final floorplan-check-outline-fault strap-check-final clock-check \
	  tm2-spacing current-density pad-currents bist-netlist mode-power peak-idle CLOCK_STAGE=final ECO_RULES=0 \
	  $(ECO_OWN) || status=1; \
	$(MAKE) -k --no-print-directory eco-scan-shift eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-netlist-cases NETLIST="$(ECO_SYNTH) $(ECO_FLOW)/final/$(TOP).v" || status=1; \
	$(MAKE) -k --no-print-directory floorplan-check-used-fault scan-shift-used-fault $(ECO_SPARES_CHECK) || status=1; \
	exit $$status

# Proof of the ECO's final netlist against the patched RTL
eco-equivalence-final: $(ECO_SYNTH)
	TOP=$(TOP) RTL_FILES=$(ECO_FILES) EQUIV_DIR=$(ECO_FLOW)/equivalence_final NETLIST=$(ECO_FLOW)/final/$(TOP).v \
	  STAGES=$(ECO_FLOW)/synth/stages EQUIV_REF="$(EQUIV_REF)" EQUIV="$(EQUIV)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash $(EQUIV_JOB)

# Hand-off views of the ECO's chip and their read-back against its sign-off report
# The base view rules run on the ECO's folder, with its GDS taken as made (-o), so that make does not try to
# build the base stages in that folder. The views take the wires of the ECO's own sign-off run.
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_VIEWS = ECO_RULES=0 FLOW_RESULTS=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEW_DIR) \
  SIGNOFF_REPORT=build/signoff/$(ECO_NAME)/report.json -o $(ECO_GDS)

eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS) VIEW_CHECK_DIR=$(ECO_DIR)/views_check

eco-views-check-fault:
	$(MAKE) --no-print-directory views-check-fault $(ECO_VIEWS) VIEW_FAULT_DIR=$(ECO_DIR)/views_fault

endif
