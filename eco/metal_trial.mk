# Metal-only spare trial on the routed database

.PHONY: metal-trial metal-trial-frozen

TRIAL_RESULTS = build/metal_trial
TRIAL_DB = $(TRIAL_RESULTS)/trial/$(TOP).odb

$(TRIAL_RESULTS)/trial/inputs.sha: FORCE | $(final_DB)
	$(call stamp,$(final_DB) $(SDC) $(BACK_END_SCRIPTS) eco/metal_trial.tcl,$(THREADS))

$(TRIAL_DB): $(TRIAL_RESULTS)/trial/inputs.sha
	@start=$$(date +%s); \
	FLOW_RESULTS=$(TRIAL_RESULTS) FLOW_INPUT_DB=$(final_DB) FLOW_SDC=$(SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_STAGE=trial \
	  $(LAYOUT_RUN) eco/metal_trial.tcl > $(TRIAL_RESULTS)/trial/trial.log 2>&1; status=$$?; \
	echo "stage: metal trial took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TRIAL_RESULTS)/trial/trial.log; \
	grep -h -E "^(metal_trial|Error):" $(TRIAL_RESULTS)/trial/trial.log; \
	exit $$status

metal-trial: $(TRIAL_DB)

# Compare the trial with the routed database
metal-trial-frozen: $(TRIAL_DB)
	signoff run signoff/metal_trial.toml --only frozen -j $(THREADS) --out build/signoff_metal_trial
