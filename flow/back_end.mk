# Back-end stages from the clock tree to the GDS

include tools/back_end.mk

.PHONY: cts repair repair_shift grt antenna route fill eco eco_shift final gds back-end back-end-picture clock-check density views views-check views-check-fault pad-table

BACK_END_SCRIPTS = $(FLOW_SCRIPTS) flow/corners.tcl flow/reset_report.tcl $(FLOW_HOOKS) tools/tools.mk

# Run one layout stage
# A stage reads the database of the one before and writes its own folder. Its stamp holds that database, the
# constraints, the shared scripts, its own script and its mode (func unless the fourth argument names one).
define layout_stage
$(1)_DIR = $(FLOW_RESULTS)/$(1)
$(1)_DB = $(FLOW_RESULTS)/$(1)/$(TOP).odb

$(FLOW_RESULTS)/$(1)/inputs.sha: FORCE | $(2)
	$$(call stamp,$(2) $(SDC) $(BACK_END_SCRIPTS) $(3),$(THREADS) $(4))

$(FLOW_RESULTS)/$(1)/$(TOP).odb: $(FLOW_RESULTS)/$(1)/inputs.sha
	@start=$$$$(date +%s); \
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_INPUT_DB=$(2) FLOW_SDC=$(SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_STAGE=$(1) FLOW_MODE=$(4) \
	  $(LAYOUT_RUN) $(3) > $(FLOW_RESULTS)/$(1)/$(1).log 2>&1; status=$$$$?; \
	echo "stage: $(1) took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(FLOW_RESULTS)/$(1)/$(1).log; \
	grep -h -E "^(timing|area|limits|cts|route|antenna|fill|eco|final|flow-check):" $(FLOW_RESULTS)/$(1)/$(1).log; \
	exit $$$$status

$(1): $(FLOW_RESULTS)/$(1)/$(TOP).odb
endef

# Shift mode gets its own hold repair after the tree and in the ECO, because its scan paths and the port
# budgets of 0 ns are not timed in func.
$(eval $(call layout_stage,cts,$(PLACE_DB),flow/cts.tcl))
$(eval $(call layout_stage,repair,$(cts_DB),flow/repair.tcl))
$(eval $(call layout_stage,repair_shift,$(repair_DB),flow/shift_hold.tcl,shift))
$(eval $(call layout_stage,grt,$(repair_shift_DB),flow/global_route.tcl))
$(eval $(call layout_stage,antenna,$(grt_DB),flow/antenna.tcl))
$(eval $(call layout_stage,route,$(antenna_DB),flow/route.tcl))
$(eval $(call layout_stage,fill,$(route_DB),flow/fill.tcl))
$(eval $(call layout_stage,eco,$(fill_DB),flow/eco.tcl))
$(eval $(call layout_stage,eco_shift,$(eco_DB),flow/eco.tcl,shift))
$(eval $(call layout_stage,final,$(eco_shift_DB),flow/finish.tcl))

# Clock tree check
# The check times the trees of a stage's DEF at all three corners, on its extracted wires where the stage has
# them. CLOCK_STAGE picks the stage.
CLOCK_STAGE ?= final
CLOCK_CHECK_DIR = $(FLOW_RESULTS)/$(CLOCK_STAGE)/clock_check
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CLOCK_CHECK_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(wildcard $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
  $(foreach macro,1P_512x32 1P_256x32 2P_512x32,$(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)
clock_corner_libs = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(2).lib $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_$(3).lib \
  $(foreach macro,1P_512x32 1P_256x64 1P_256x32 2P_512x32,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_$(4).lib)
CLOCK_CHECK_LIBS = $(foreach lib,$(call clock_corner_libs,,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C),--lib slow=$(lib)) \
  $(foreach lib,$(call clock_corner_libs,,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C),--lib typ=$(lib)) \
  $(foreach lib,$(call clock_corner_libs,,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C),--lib fast=$(lib))
CLOCK_CHECK_SPEF = $(wildcard $(FLOW_RESULTS)/$(CLOCK_STAGE)/$(TOP)_slow.spef)

clock-check:
	python3 scripts/clock_check.py --def $(FLOW_RESULTS)/$(CLOCK_STAGE)/$(TOP).def \
	  $(foreach lef,$(CLOCK_CHECK_LEFS),--lef $(lef)) $(CLOCK_CHECK_LIBS) \
	  $(if $(CLOCK_CHECK_SPEF),--spef slow=$(FLOW_RESULTS)/$(CLOCK_STAGE)/$(TOP)_slow.spef \
	    --spef typ=$(FLOW_RESULTS)/$(CLOCK_STAGE)/$(TOP).spef --spef fast=$(FLOW_RESULTS)/$(CLOCK_STAGE)/$(TOP)_fast.spef,) \
	  --rc-tcl $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --sdc $(SDC) --modes func,shift,bist \
	  --insertion-clock clk_fe=3.5 --insertion-corner slow --out $(CLOCK_CHECK_DIR) --jobs $(THREADS)

# GDS merge, seal ring and fill
# The DEF of the final stage is merged with the kit's layouts of the cells, pads, bond pads and SRAMs, then the
# seal ring is drawn round the die and the metal and front-end fill is added in the top cell. The kit fills the
# top metals while metal_fill.py fills Metal1 to Metal5, one process a layer. Each process takes THREADS threads,
# since Metal1 and Metal2 run longest and the other layers are done in about two minutes.
GDS_DIR = $(FLOW_RESULTS)/gds
FILL_METALS = Metal1 Metal2 Metal3 Metal4 Metal5
FINAL_GDS = $(final_DIR)/$(TOP).gds
DIE_SIZE = $(shell echo 'source flow/settings.tcl; puts $$die_size' | tclsh)
GDS_CELLS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_LIBS)/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(foreach macro,1P_512x32 1P_256x64 1P_256x32 2P_512x32,$(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_$(macro)_c2_bm_bist.gds)

$(GDS_DIR)/inputs.sha: FORCE | $(final_DB)
	$(call stamp,$(final_DIR)/$(TOP).def flow/gds.py flow/metal_fill.py flow/gds_fill.py flow/settings.tcl tools/back_end.mk,$(THREADS))

# Merge, seal and fill a final DEF
# The first argument is the folder of the final stage, the second that of the GDS steps.
define gds_recipe
@start=$$(date +%s); \
GDS_DEF=$(1)/$(TOP).def GDS_OUT=$(2)/$(TOP)_merged.gds GDS_TOP=$(TOP) \
  GDS_LYT=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt GDS_LEFS="$(abspath $(CLOCK_CHECK_LEFS))" \
  GDS_CELLS="$(GDS_CELLS)" $(GDS_RUN) flow/gds.py > $(2)/merge.log 2>&1 || { tail -20 $(2)/merge.log; exit 1; }; \
$(KIT_KLAYOUT_RUN) $(SEAL_RING_SCRIPT) -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
  -rd input=$(2)/$(TOP)_merged.gds -rd output=$(2)/$(TOP)_sealed.gds > $(2)/seal.log 2>&1 || \
  { tail -20 $(2)/seal.log; exit 1; }; \
$(KIT_KLAYOUT_RUN) $(KIT_FILL_SCRIPT) -rd output_file=$(2)/$(TOP)_topmetal.gds -rd no_activ -rd no_metal \
  $(2)/$(TOP)_sealed.gds > $(2)/topmetal_fill.log 2>&1 & fills=$$!; \
for metal in $(FILL_METALS); do \
  GDS_IN=$(2)/$(TOP)_sealed.gds GDS_OUT=$(2)/$(TOP)_$$metal.gds GDS_TOP=$(TOP) GDS_LAYERS=$$metal \
    GDS_THREADS=$(THREADS) $(GDS_RUN) flow/metal_fill.py > $(2)/metal_fill_$$metal.log 2>&1 & \
  fills="$$fills $$!"; \
done; \
failed=0; for fill in $$fills; do wait $$fill || failed=1; done; \
[ $$failed = 0 ] || { tail -5 $(2)/topmetal_fill.log $(2)/metal_fill_*.log; exit 1; }; \
GDS_IN=$(2)/$(TOP)_topmetal.gds GDS_MERGE="$(foreach metal,$(FILL_METALS),$(2)/$(TOP)_$(metal).gds)" \
  GDS_OUT=$(1)/$(TOP).gds GDS_TOP=$(TOP) GDS_DEF=$(1)/$(TOP).def \
  $(GDS_RUN) flow/gds_fill.py > $(2)/fill.log 2>&1 || { tail -20 $(2)/fill.log; exit 1; }; \
grep -h "^gds" $(2)/merge.log $(2)/fill.log; \
grep -h -E "^metal_fill: .*(top-up|done)" $(2)/metal_fill_*.log; \
echo "stage: gds took $$(( $$(date +%s) - start )) s"
endef

$(FINAL_GDS): $(GDS_DIR)/inputs.sha
	$(call gds_recipe,$(final_DIR),$(GDS_DIR))

gds: $(FINAL_GDS)

# Picture of the routed chip
FINAL_PICTURE = $(final_DIR)/$(TOP).png

$(FINAL_PICTURE): $(final_DB) flow/picture.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PICTURE_STAGE=final FLOW_PICTURE_WIDTH=1200 $(PICTURE_RUN) flow/picture.tcl \
	  > $(final_DIR)/picture.log 2>&1 || { tail -20 $(final_DIR)/picture.log; exit 1; }

back-end-picture: $(FINAL_PICTURE)

back-end: gds back-end-picture

# Density of the filled GDS
# The kit's density rules run alone on the final GDS, as a quick look before sign-off.
density: $(FINAL_GDS)
	$(DENSITY_RUN) --path=$(abspath $(FINAL_GDS)) --topcell=$(TOP) --run_dir=$(abspath $(GDS_DIR)/density) \
	  > $(GDS_DIR)/density.log 2>&1 || { tail -20 $(GDS_DIR)/density.log; exit 1; }
	@grep -h -i -E "density|violation" $(GDS_DIR)/density.log | tail -20

# Hand-off views
# Timing models for three corners and the constraints of three modes, one session each, with the abstract,
# the netlist, the extracted wires and the GDS beside them. The views are made after sign-off and take its
# wires: SIGNOFF_REPORT names the run, which must have judged the final DEF of FLOW_RESULTS, and
# VIEW_PARASITICS its SPEF folder.
VIEW_DIR = build/views
VIEW_SESSIONS = slow:func typ:func fast:func slow:shift slow:bist
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
VIEW_PARASITICS ?= $(dir $(SIGNOFF_REPORT))parasitics

views: $(FINAL_GDS)
	@test -s $(SIGNOFF_REPORT) || { echo "views: no sign-off report at $(SIGNOFF_REPORT)"; exit 1; }
	@def_hash=$$(sha256sum < $(final_DIR)/$(TOP).def | cut -d " " -f 1); \
	grep -q "\"$$def_hash\"" $(SIGNOFF_REPORT) || \
	  { echo "views: $(SIGNOFF_REPORT) did not judge $(final_DIR)/$(TOP).def"; exit 1; }; \
	echo "views: $(SIGNOFF_REPORT) judged $(final_DIR)/$(TOP).def ($$def_hash)"
	@mkdir -p $(VIEW_DIR); status=0; \
	for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  FLOW_RESULTS=$(FLOW_RESULTS) FLOW_SDC=$(SDC) VIEW_DIR=$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode THREADS=1 \
	    $(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/$$corner-$$mode.log 2>&1 & \
	done; \
	for session in $(VIEW_SESSIONS); do wait -n || status=1; done; \
	grep -h "^views:" $(VIEW_DIR)/*.log; \
	test $$status -eq 0 || { echo "views: a session failed, see $(VIEW_DIR)"; exit 1; }
	cp $(FINAL_GDS) $(final_DIR)/$(TOP).v $(VIEW_DIR)/
	@for view in $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef \
	  $(foreach corner,slow typ fast,$(TOP)_$(corner).lib) $(foreach mode,func shift bist,$(TOP)_$(mode).sdc); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $$view missing"; exit 1; }; done
	@ls -l $(VIEW_DIR) | grep -v "\.log$$"

# Read-back of the hand-off views
# The abstract and each corner's model are linked round a board top, and the netlist, the SDC of each mode and the
# wires of each corner are timed with the cell Liberty that sign-off reads (the platform's copy, 0.1.3) and the
# kit's pads and SRAMs, one session each. The worst slack of every session is held to sign-off's report. The
# wires are sign-off's own, so only the two timers differ: on the R38 layout the views read hold within 0.001 ns
# of sign-off's and setup up to 0.035 ns lower, on lockup latch paths whose clock reconvergence credit the
# layout tool's timer counts smaller (R41).
VIEW_CHECK_VIEWS ?= $(VIEW_DIR)
VIEW_CHECK_DIR ?= build/views_check
VIEW_CHECK_SESSIONS ?= $(foreach corner,slow typ fast,model:func:$(corner)) \
  $(foreach mode,func shift bist,$(foreach corner,slow typ fast,timing:$(mode):$(corner)))
VIEW_CHECK_JOBS ?= 2
VIEW_SETUP_TOLERANCE ?= 0.15
VIEW_HOLD_TOLERANCE ?= 0.03
VIEW_UNANNOTATED_MAX ?= 40
HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef \
  $(foreach corner,slow typ fast,$(TOP)_$(corner).lib) $(foreach mode,func shift bist,$(TOP)_$(mode).sdc)

views-check:
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(VIEW_CHECK_VIEWS)/$$view || { echo "views-check: $$view missing in $(VIEW_CHECK_VIEWS)"; missing=1; }; \
	done; \
	test -s $(SIGNOFF_REPORT) || { echo "views-check: no sign-off report at $(SIGNOFF_REPORT)"; missing=1; }; \
	test $$missing -eq 0
	@mkdir -p $(VIEW_CHECK_DIR); rm -f $(VIEW_CHECK_DIR)/*.log; status=0; running=0; \
	for session in $(VIEW_CHECK_SESSIONS); do \
	  IFS=: read part mode corner <<< "$$session"; \
	  VIEW_DIR=$(VIEW_CHECK_VIEWS) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_CHECK_PART=$$part VIEW_MODE=$$mode \
	    VIEW_CORNER=$$corner SIGNOFF_REPORT=$(SIGNOFF_REPORT) VIEW_SETUP_TOLERANCE=$(VIEW_SETUP_TOLERANCE) \
	    VIEW_HOLD_TOLERANCE=$(VIEW_HOLD_TOLERANCE) VIEW_UNANNOTATED_MAX=$(VIEW_UNANNOTATED_MAX) THREADS=1 \
	    $(VIEW_RUN) flow/views_check.tcl > $(VIEW_CHECK_DIR)/$$part-$$mode-$$corner.log 2>&1 & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(VIEW_CHECK_JOBS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for session in $(VIEW_CHECK_SESSIONS); do \
	  log=$(VIEW_CHECK_DIR)/$$(echo $$session | tr : -).log; \
	  grep -h "^views-check: " $$log | grep -v " pass  $$"; \
	  grep -q "^views-check: .* done, 0 failed$$" $$log || status=1; \
	done; \
	test $$status -eq 0 || { echo "views-check: FAIL, logs in $(VIEW_CHECK_DIR)"; exit 1; }; \
	echo "views-check: pass, $(words $(VIEW_CHECK_SESSIONS)) sessions"

# Show the read-back failing on a cut SPEF
# The copy links every view but the slow SPEF, which keeps only its first half, and the check must fail on it.
# A second copy ends that SPEF at the first net of its second half, so that it reads cleanly, and the annotation
# row must fail on the nets it lost. Last, the views must refuse a sign-off report that judged another DEF.
VIEW_FAULT_DIR = build/views_fault

views-check-fault:
	@rm -rf $(VIEW_FAULT_DIR); mkdir -p $(VIEW_FAULT_DIR)/nets
	@for view in $(filter-out $(TOP)_slow.spef,$(HANDOFF_VIEWS)); do \
	  ln -s $(abspath $(VIEW_DIR))/$$view $(VIEW_FAULT_DIR)/; ln -s $(abspath $(VIEW_DIR))/$$view $(VIEW_FAULT_DIR)/nets/; \
	done
	head -c $$(( $$(stat -c %s $(VIEW_DIR)/$(TOP)_slow.spef) / 2 )) $(VIEW_DIR)/$(TOP)_slow.spef > $(VIEW_FAULT_DIR)/$(TOP)_slow.spef
	$(MAKE) --no-print-directory views-check VIEW_CHECK_VIEWS=$(VIEW_FAULT_DIR) VIEW_CHECK_DIR=$(VIEW_FAULT_DIR)/check \
	  VIEW_CHECK_SESSIONS=timing:func:slow > $(VIEW_FAULT_DIR)/check.log 2>&1; test $$? -ne 0
	@cat $(VIEW_FAULT_DIR)/check.log
	grep -q "FAIL" $(VIEW_FAULT_DIR)/check/timing-func-slow.log
	@echo "views-check-fault: the cut SPEF fails as it must"
	half=$$(( $$(wc -l < $(VIEW_DIR)/$(TOP)_slow.spef) / 2 )); \
	end=$$(grep -n "^\*D_NET" $(VIEW_DIR)/$(TOP)_slow.spef | awk -F: -v half=$$half '$$1 > half { print $$1 - 1; exit }'); \
	test -n "$$end" && head -n $$end $(VIEW_DIR)/$(TOP)_slow.spef > $(VIEW_FAULT_DIR)/nets/$(TOP)_slow.spef
	$(MAKE) --no-print-directory views-check VIEW_CHECK_VIEWS=$(VIEW_FAULT_DIR)/nets \
	  VIEW_CHECK_DIR=$(VIEW_FAULT_DIR)/nets/check VIEW_CHECK_SESSIONS=timing:func:slow > $(VIEW_FAULT_DIR)/nets/check.log 2>&1; \
	  test $$? -ne 0
	@cat $(VIEW_FAULT_DIR)/nets/check.log
	grep -q "^views-check: annotation *FAIL" $(VIEW_FAULT_DIR)/nets/check/timing-func-slow.log
	@echo "views-check-fault: the SPEF without half its nets fails on the annotation as it must"
	@echo '{"inputs": {"$(final_DIR)/$(TOP).def": "0"}}' > $(VIEW_FAULT_DIR)/report.json
	$(MAKE) --no-print-directory views -o $(FINAL_GDS) VIEW_DIR=$(VIEW_FAULT_DIR)/views \
	  SIGNOFF_REPORT=$(VIEW_FAULT_DIR)/report.json > $(VIEW_FAULT_DIR)/views.log 2>&1; test $$? -ne 0
	@cat $(VIEW_FAULT_DIR)/views.log
	grep -q "did not judge" $(VIEW_FAULT_DIR)/views.log
	@echo "views-check-fault: the views refuse another layout's sign-off as they must"

# Pad table of the integration notes
pad-table:
	python3 scripts/pad_table.py --def $(final_DIR)/$(TOP).def --lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	  --out doc/pad_table.rst
