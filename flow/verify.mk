# Netlist BIST run and power of the test modes

include tools/verify.mk

VERIFY_DIR ?= build/h_power
VERIFY_NETLIST ?= $(FLOW_RESULTS)/final/$(TOP).v
VERIFY_CHAINS ?= $(FLOW_RESULTS)/place/$(TOP).chains
BIST_DIR = $(VERIFY_DIR)/bist
BIST_VCD = $(BIST_DIR)/march.vcd
BIST_FAULT_DIR = $(VERIFY_DIR)/fault
BIST_RUN = SIM_THREADS=$(THREADS) bash scripts/bist_netlist.sh

.PHONY: bist-netlist bist-netlist-fault mode-power

# Run the BIST and one event on the netlist, and keep the march window
bist-netlist:
	BIST_OUT=$(BIST_DIR) BIST_VCD=$(BIST_VCD) $(BIST_RUN) $(VERIFY_NETLIST)

$(BIST_VCD): $(VERIFY_NETLIST) scripts/bist_netlist.sh tests/bist/bist_netlist_tb.sv tools/sim_netlist.sh
	BIST_OUT=$(BIST_DIR) BIST_VCD=$(BIST_VCD) $(BIST_RUN) $(VERIFY_NETLIST)

# Run the BIST on a copy with one frame bank output bit tied to 0, which must fail
bist-netlist-fault:
	@mkdir -p $(BIST_FAULT_DIR)
	python3 scripts/bist_fault.py $(VERIFY_NETLIST) $(BIST_FAULT_DIR)/$(TOP).v
	BIST_OUT=$(BIST_FAULT_DIR) $(BIST_RUN) $(BIST_FAULT_DIR)/$(TOP).v > $(BIST_FAULT_DIR)/run.log 2>&1; test $$? -eq 1
	@cat $(BIST_FAULT_DIR)/run.log
	grep -q "^bist_netlist: FAIL: status record 20038000, expected 20018000" $(BIST_FAULT_DIR)/run.log
	@echo "bist-netlist-fault: the tied copy fails as it must"

# Power of shift and BIST at the typical corner, from the layout of the netlist's stage
mode-power: $(BIST_VCD)
	POWER_OUT=$(VERIFY_DIR) POWER_BIST_VCD=$(BIST_VCD) POWER_RUN="$(POWER_RUN)" POWER_HOOKS=$(POWER_HOOKS) \
	  THREADS=$(THREADS) SIM_THREADS=$(THREADS) bash scripts/mode_power.sh $(VERIFY_NETLIST) $(VERIFY_CHAINS)
