# Scan chains and shift simulation

PLACE_SCRIPTS += flow/scan_stitch.tcl
SCAN_DIR ?= $(FLOW_RESULTS)/scan
SCAN_NETLIST ?= $(PLACE_DIR)/$(TOP).v
SCAN_CHAINS ?= $(PLACE_DIR)/$(TOP).chains

.PHONY: scan-shift scan-shift-fault scan-links

# Flush every chain of the latest netlist
scan-shift: $(PLACE_DB)
	SCAN_OUT=$(SCAN_DIR)/shift bash scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SPARES_USED)

# Flush a copy with two chain flops swapped, which must fail
scan-shift-fault: $(PLACE_DB)
	@mkdir -p $(SCAN_DIR)/fault
	python3 scripts/scan_fault.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/fault/$(TOP).v
	SCAN_OUT=$(SCAN_DIR)/fault bash scripts/scan_shift.sh $(SCAN_DIR)/fault/$(TOP).v $(SCAN_CHAINS) \
	  > $(SCAN_DIR)/fault/run.log 2>&1; test $$? -eq 1
	@cat $(SCAN_DIR)/fault/run.log
	grep -q "^scan_shift: chain 2 .*FAIL" $(SCAN_DIR)/fault/run.log
	@echo "scan-shift-fault: the swapped copy fails as it must"

# Report the scan links of a stage by kind, with their insertion and hold buffers
# The report times the stage in shift mode. SCAN_LINKS_DB and SCAN_LINKS_DIR take another build's stage.
SCAN_LINKS_STAGE ?= final
SCAN_LINKS_DB ?= $(FLOW_RESULTS)/$(SCAN_LINKS_STAGE)/$(TOP).odb
SCAN_LINKS_DIR ?= $(SCAN_DIR)/links_$(SCAN_LINKS_STAGE)

scan-links:
	@mkdir -p $(SCAN_LINKS_DIR)
	FLOW_RESULTS=$(SCAN_LINKS_DIR) FLOW_INPUT_DB=$(SCAN_LINKS_DB) FLOW_SDC=$(SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
	  FLOW_STAGE=scan_links FLOW_MODE=shift SCAN_LINKS_DIR=$(SCAN_LINKS_DIR) \
	  $(LAYOUT_RUN) scripts/scan_links.tcl > $(SCAN_LINKS_DIR)/scan_links.log 2>&1 || \
	  { tail -20 $(SCAN_LINKS_DIR)/scan_links.log; exit 1; }
	@grep "^scan_links:" $(SCAN_LINKS_DIR)/scan_links.log
