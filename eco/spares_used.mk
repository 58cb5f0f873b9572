# Used spares in the chain, shift and spare checks

.PHONY: spares-fixture spares-used-check scan-shift-used-fault floorplan-check-used-fault

# Stitch the used flops of the metal trial into the chains
# The trial takes a NAND2, an inverter and a flop of one group into use, and tests/cases/spares_used_trial.txt
# lists them. The stitch joins the flop into its nearest clk_core link and writes the database, DEF, netlist
# and chains.
SPARES_FIXTURE_DB ?= $(TRIAL_DB)
SPARES_FIXTURE_LIST ?= tests/cases/spares_used_trial.txt
SPARES_FIXTURE_DIR = build/spares_used/fixture
SPARES_FIXTURE = $(addprefix $(SPARES_FIXTURE_DIR)/$(TOP).,odb def v chains)

$(SPARES_FIXTURE) &: $(SPARES_FIXTURE_LIST) tests/scan/stitch_spares.tcl $(PLACE_DIR)/$(TOP).chains
	@test -f $(SPARES_FIXTURE_DB) || { echo "spares-fixture: no $(SPARES_FIXTURE_DB), make metal-trial first"; exit 1; }
	@mkdir -p $(SPARES_FIXTURE_DIR)
	FLOW_RESULTS=$(SPARES_FIXTURE_DIR) FLOW_INPUT_DB=$(SPARES_FIXTURE_DB) FLOW_SDC=$(SDC) \
	  SPARES_USED=$(SPARES_FIXTURE_LIST) STITCH_CHAINS=$(PLACE_DIR)/$(TOP).chains STITCH_OUT=$(SPARES_FIXTURE_DIR) \
	  $(LAYOUT_RUN) tests/scan/stitch_spares.tcl > $(SPARES_FIXTURE_DIR)/stitch.log 2>&1 || \
	  { tail -20 $(SPARES_FIXTURE_DIR)/stitch.log; exit 1; }
	@grep "^stitch_spares:" $(SPARES_FIXTURE_DIR)/stitch.log

spares-fixture: $(SPARES_FIXTURE)

# Check a layout with used spares
# The DEF, netlist, chains and list are the fixture's unless given, such as SPARES_CHECK_DEF=build/eco/flow/final/
# pamir_clu.def with the ECO's netlist, chains and eco/spares_used.txt.
SPARES_CHECK_DEF ?= $(SPARES_FIXTURE_DIR)/$(TOP).def
SPARES_CHECK_NETLIST ?= $(SPARES_FIXTURE_DIR)/$(TOP).v
SPARES_CHECK_CHAINS ?= $(SPARES_FIXTURE_DIR)/$(TOP).chains
SPARES_CHECK_LIST ?= $(SPARES_FIXTURE_LIST)
SPARES_CHECK_DIR ?= build/spares_used/check
SPARES_CHECK_INPUTS = $(SPARES_CHECK_DEF) $(SPARES_CHECK_NETLIST) $(SPARES_CHECK_CHAINS) $(SPARES_CHECK_LIST)

spares-used-check: $(SPARES_CHECK_INPUTS)
	@mkdir -p $(SPARES_CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(SPARES_CHECK_DEF) --settings flow/settings.tcl --stage final \
	  --chains $(SPARES_CHECK_CHAINS) --spares-used $(SPARES_CHECK_LIST)
	SCAN_OUT=$(SPARES_CHECK_DIR)/shift bash scripts/scan_shift.sh $(SPARES_CHECK_NETLIST) $(SPARES_CHECK_CHAINS) \
	  $(SPARES_CHECK_LIST)

# Show the checks failing on a list that leaves the first used flop out
# The flop then sits in a chain and off its tie without being listed, so the chain check of the floorplan
# check, its spare check and the chain check of the shift simulation must each fail on it.
SPARES_FAULT_DIR = build/spares_used/fault
SPARES_FAULT_LIST = $(SPARES_FAULT_DIR)/spares_used.txt

$(SPARES_FAULT_LIST): $(SPARES_CHECK_LIST) FORCE
	@mkdir -p $(@D)
	@flop=$$(sed -e 's/#.*//' $< | awk 'NF && $$1 ~ /_sdf/ {print $$1; exit}'); \
	  test -n "$$flop" || { echo "$<: no used flop to leave out"; exit 1; }; \
	  awk -v flop=$$flop '$$1 != flop' $< > $@; echo "spares-used fault: $$flop left out of $@"

floorplan-check-used-fault: $(SPARES_CHECK_INPUTS) $(SPARES_FAULT_LIST)
	python3 scripts/check_floorplan.py --def $(SPARES_CHECK_DEF) --settings flow/settings.tcl --stage final \
	  --chains $(SPARES_CHECK_CHAINS) --spares-used $(SPARES_FAULT_LIST) > $(SPARES_FAULT_DIR)/floorplan.log 2>&1; \
	  test $$? -eq 1
	@cat $(SPARES_FAULT_DIR)/floorplan.log
	flop=$$(comm -23 <(sed -e 's/#.*//' $(SPARES_CHECK_LIST) | awk 'NF {print $$1}' | sort) \
	  <(sed -e 's/#.*//' $(SPARES_FAULT_LIST) | awk 'NF {print $$1}' | sort)); \
	  grep -q "scan_chains *FAIL.*$$flop in the chains but not a used spare" $(SPARES_FAULT_DIR)/floorplan.log && \
	  grep -q "spare_groups *FAIL.*$$flop/[A-Z_]* on " $(SPARES_FAULT_DIR)/floorplan.log
	@echo "floorplan-check-used-fault: the short list fails the chain and spare checks as it must"

scan-shift-used-fault: $(SPARES_CHECK_INPUTS) $(SPARES_FAULT_LIST)
	SCAN_OUT=$(SPARES_FAULT_DIR)/shift bash scripts/scan_shift.sh $(SPARES_CHECK_NETLIST) $(SPARES_CHECK_CHAINS) \
	  $(SPARES_FAULT_LIST) > $(SPARES_FAULT_DIR)/shift.log 2>&1; test $$? -eq 1
	@cat $(SPARES_FAULT_DIR)/shift.log
	grep -q "^scan_shift: FAIL: .* holds spare flops that are not listed as used" $(SPARES_FAULT_DIR)/shift.log
	@echo "scan-shift-used-fault: the short list fails as it must"
