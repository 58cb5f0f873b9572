# Scan chains and shift simulation

PLACE_SCRIPTS += flow/scan_stitch.tcl
SCAN_DIR ?= $(FLOW_RESULTS)/scan
SCAN_NETLIST ?= $(PLACE_DIR)/$(TOP).v
SCAN_CHAINS ?= $(PLACE_DIR)/$(TOP).chains

.PHONY: scan-shift scan-shift-fault

# Flush every chain of the latest netlist
scan-shift: $(PLACE_DB)
	SCAN_OUT=$(SCAN_DIR)/shift bash scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# Flush a copy with two chain flops swapped, which must fail
scan-shift-fault: $(PLACE_DB)
	@mkdir -p $(SCAN_DIR)/fault
	python3 scripts/scan_fault.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/fault/$(TOP).v
	SCAN_OUT=$(SCAN_DIR)/fault bash scripts/scan_shift.sh $(SCAN_DIR)/fault/$(TOP).v $(SCAN_CHAINS) \
	  > $(SCAN_DIR)/fault/run.log 2>&1; test $$? -eq 1
	@cat $(SCAN_DIR)/fault/run.log
	grep -q "^scan_shift: chain 2 .*FAIL" $(SCAN_DIR)/fault/run.log
	@echo "scan-shift-fault: the swapped copy fails as it must"
