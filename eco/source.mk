# Release 3.1 sources: the lane-limit flag as a patch on 3.0

ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCH = eco/lane_limit.patch
ECO_FILES ?= $(ECO_DIR)/files.f
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_FLAG_BIT = 22

.PHONY: eco-source eco-cases eco-cases-fault eco-unit eco-function eco-ci eco-ci-fault eco-netlist-cases \
  eco-netlist-cases-fault

# Copy the 3.0 sources, apply the patch and write the cases again
# Every case of 3.0 must come out unchanged, but for bit 22 of the status records that follow a split cluster
# with more maxima than lanes.
ECO_COPIED = rtl/files.f $(RTL_SOURCES) design.json $(wildcard model/*.py) $(wildcard tb/*.sv) \
  $(wildcard doc/*.rst) $(shell find tests -type f -not -name '*.pyc')
ECO_COMPARE = python3 eco/compare_cases.py --frozen tests/cases --patched $(ECO_SOURCE)/tests/cases \
  --flag-bit $(ECO_FLAG_BIT) --model $(ECO_SOURCE)/model

$(ECO_DIR)/source.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED) eco/compare_cases.py,)

$(ECO_DIR)/files.f: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tests tb doc design.json $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 -B model/gen_cases.py > $(CURDIR)/$(ECO_DIR)/cases.log 2>&1 || \
	  { tail -20 $(CURDIR)/$(ECO_DIR)/cases.log; exit 1; }
	cd $(ECO_SOURCE) && python3 -B model/test_model.py > $(CURDIR)/$(ECO_DIR)/model.log 2>&1 || \
	  { grep -v "^  ok" $(CURDIR)/$(ECO_DIR)/model.log | tail -20; exit 1; }
	@tail -1 $(ECO_DIR)/model.log
	$(ECO_COMPARE)
	sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/files.f > $@

eco-source: $(ECO_DIR)/files.f

# Name the 3.0 cases that the patch changes
eco-cases: $(ECO_DIR)/files.f
	$(ECO_COMPARE)

# Show the comparison failing on a flag with no cluster before it and on a second bit changed
ECO_CASES_FAULT = $(ECO_DIR)/fault_cases

eco-cases-fault: $(ECO_DIR)/files.f
	rm -rf $(ECO_CASES_FAULT)
	cp -r $(ECO_SOURCE)/tests/cases $(ECO_CASES_FAULT)
	sed -i -e '1s/^20008000$$/20408000/' $(ECO_CASES_FAULT)/config.exp
	sed -i -e '72s/^20488001$$/20c88001/' $(ECO_CASES_FAULT)/overflow.exp
	test "$$(cat $(ECO_CASES_FAULT)/*.exp | diff - <(cat $(ECO_SOURCE)/tests/cases/*.exp) | grep -c '^>')" -eq 2
	python3 eco/compare_cases.py --frozen tests/cases --patched $(ECO_CASES_FAULT) --flag-bit $(ECO_FLAG_BIT) \
	  --model $(ECO_SOURCE)/model > $(ECO_DIR)/fault_cases.log 2>&1; status=$$?; \
	  cat $(ECO_DIR)/fault_cases.log; test $$status -eq 1
	grep -q "^compare_cases: FAIL config .*word 0 20008000 -> 20408000 is not a status record" $(ECO_DIR)/fault_cases.log
	grep -q "^compare_cases: FAIL overflow .*word 71 20088001 -> 20c88001 changes more than bit 22" \
	  $(ECO_DIR)/fault_cases.log
	@echo "eco-cases-fault: both changed records fail as they must"

# Unit tests of the patched copy
# The lane-limit test also builds a copy of the configuration unit whose clear wins over a set, which must fail.
eco-unit: $(ECO_DIR)/files.f
	cd $(ECO_SOURCE) && sh tests/unit/filter/run.sh
	cd $(ECO_SOURCE) && python3 -B tests/unit/labeler/run.py
	cd $(ECO_SOURCE) && sh tests/unit/engine/run.sh
	cd $(ECO_SOURCE) && sh tests/unit/periphery/run.sh
	cd $(ECO_SOURCE) && sh tests/unit/lanes/run.sh

# Bench, coverage and mutants of the patched design
eco-function: $(ECO_DIR)/files.f
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_eco_function

# Patch a scratch copy, test its model and run the lanes case on its RTL
ECO_CI = $(ECO_DIR)/ci

eco-ci:
	@start=$$(date +%s); \
	rm -rf $(ECO_CI) && mkdir -p $(ECO_CI)/src && cp -r rtl model tests tb doc design.json $(ECO_CI)/src/ && \
	cd $(ECO_CI)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) && \
	echo "eco-ci: patch applied" && \
	python3 -B model/gen_cases.py > ../cases.log 2>&1 && \
	python3 -B model/test_model.py > ../model.log 2>&1 && echo "eco-ci: model self-test $$(tail -1 ../model.log)" && \
	BENCH_BUILD=$(CURDIR)/$(ECO_CI)/bench BENCH_PLUSARGS=+cases=tests/cases/lanes bash tests/run_bench.sh config; \
	status=$$?; echo "eco-ci: took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Show the CI run failing on the 3.0 RTL, whose status records never carry the flag
ECO_CI_FAULT = $(ECO_DIR)/ci_fault

eco-ci-fault:
	rm -rf $(ECO_CI_FAULT) && mkdir -p $(ECO_CI_FAULT)/src && cp -r rtl model tests tb doc design.json $(ECO_CI_FAULT)/src/
	cd $(ECO_CI_FAULT)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) && \
	  python3 -B model/gen_cases.py lanes > ../cases.log 2>&1 && rm -rf rtl && cp -r $(CURDIR)/rtl rtl
	cd $(ECO_CI_FAULT)/src && BENCH_BUILD=$(CURDIR)/$(ECO_CI_FAULT)/bench BENCH_PLUSARGS=+cases=tests/cases/lanes \
	  bash tests/run_bench.sh config > ../run.log 2>&1; status=$$?; cat ../run.log; test $$status -eq 1
	grep -q "^BENCH ERROR .* test=config: record [0-9]* differs from .exp" $(ECO_CI_FAULT)/run.log
	@echo "eco-ci-fault: the 3.0 RTL fails the lanes case as it must"

# Cut and lanes cases on a netlist of the patched RTL
# NETLIST names the netlist. Each case also runs on the patched RTL, whose FIGURE lines the netlist's must equal.
ECO_NETLIST_CASES = --case config:$(ECO_SOURCE)/tests/cases/cut --case workload:$(ECO_SOURCE)/tests/cases/workload_cut \
  --case config:$(ECO_SOURCE)/tests/cases/lanes
ECO_NETLIST_RUN = SIM_THREADS=$(THREADS) bash scripts/netlist_cases.sh --files $(ECO_FILES)

eco-netlist-cases: $(ECO_DIR)/files.f
	@test -n "$(NETLIST)" || { echo "eco-netlist-cases: give NETLIST=..."; exit 1; }
	$(ECO_NETLIST_RUN) --out $(ECO_DIR)/netlist_cases $(ECO_NETLIST_CASES) $(NETLIST)

# Show the netlist cases failing on a lanes case whose last status record has lost its flag
ECO_NETLIST_FAULT = $(ECO_DIR)/netlist_cases_fault

eco-netlist-cases-fault: $(ECO_DIR)/files.f
	@test -n "$(NETLIST)" || { echo "eco-netlist-cases-fault: give NETLIST=..."; exit 1; }
	rm -rf $(ECO_NETLIST_FAULT) && mkdir -p $(ECO_NETLIST_FAULT)/lanes
	cp $(ECO_SOURCE)/tests/cases/lanes/config.stim $(ECO_SOURCE)/tests/cases/lanes/config.fig $(ECO_NETLIST_FAULT)/lanes/
	awk '/^2041800[01]$$/ && !done { sub(/^204/, "200"); done = 1 } { print }' \
	  $(ECO_SOURCE)/tests/cases/lanes/config.exp > $(ECO_NETLIST_FAULT)/lanes/config.exp
	test "$$(diff $(ECO_SOURCE)/tests/cases/lanes/config.exp $(ECO_NETLIST_FAULT)/lanes/config.exp | grep -c '^>')" -eq 1
	$(ECO_NETLIST_RUN) --out $(ECO_NETLIST_FAULT) --case config:$(ECO_NETLIST_FAULT)/lanes $(NETLIST) \
	  > $(ECO_NETLIST_FAULT)/run.log 2>&1; status=$$?; cat $(ECO_NETLIST_FAULT)/run.log; test $$status -eq 1
	grep -q "^netlist_cases: $(notdir $(patsubst %/,%,$(dir $(NETLIST)))) $(ECO_NETLIST_FAULT)/lanes/config FAIL .*BENCH FAIL" \
	  $(ECO_NETLIST_FAULT)/run.log
	@echo "eco-netlist-cases-fault: the lost flag fails as it must"
