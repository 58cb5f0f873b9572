# Changed masks between two sealed, filled GDS files

.PHONY: masks masks-fault masks-metal2

# Compare the base chip with the changed one
# Only Metal1 to Metal5 and Via1 to Via4 may differ, in any datatype. The table of differing layers goes to
# MASKS_RESULT.
BASE_GDS ?= $(FLOW_RESULTS)/final/$(TOP).gds
ECO_GDS ?= build/eco/flow/final/$(TOP).gds
MASKS_DIR ?= build/masks
MASKS_RESULT ?= $(MASKS_DIR)/mask_diff.txt
MASKS_RUN = $(PYTHON_EXE) scripts/mask_diff.py

masks:
	$(MASKS_RUN) $(BASE_GDS) $(ECO_GDS) --result $(MASKS_RESULT)

# Show the comparison failing on a copy of the base with one NAND2 moved by a site
SITE_WIDTH = $(shell sed -n 's/^set site_width //p' flow/settings.tcl)

masks-fault:
	@mkdir -p $(MASKS_DIR)/fault
	$(PYTHON_EXE) tests/cases/gen_mask_gds.py $(BASE_GDS) $(MASKS_DIR)/fault/$(TOP).gds --move-cell $(SITE_WIDTH)
	$(MASKS_RUN) $(BASE_GDS) $(MASKS_DIR)/fault/$(TOP).gds --result $(MASKS_DIR)/fault/mask_diff.txt \
	  > $(MASKS_DIR)/fault/run.log 2>&1; test $$? -eq 1
	@cat $(MASKS_DIR)/fault/run.log
	grep -q "^mask_diff: FAIL: .*Activ.drawing 1/0.*GatPoly.drawing 5/0" $(MASKS_DIR)/fault/mask_diff.txt
	@echo "masks-fault: the moved cell fails as it must"

# Show the comparison passing on a copy of the base with one Metal2 square added
masks-metal2:
	@mkdir -p $(MASKS_DIR)/metal2
	$(PYTHON_EXE) tests/cases/gen_mask_gds.py $(BASE_GDS) $(MASKS_DIR)/metal2/$(TOP).gds --add-metal2
	$(MASKS_RUN) $(BASE_GDS) $(MASKS_DIR)/metal2/$(TOP).gds --result $(MASKS_DIR)/metal2/mask_diff.txt
	grep -q "^mask_diff: [0-9]* layers compared, 1 differ" $(MASKS_DIR)/metal2/mask_diff.txt
	grep -q "^mask_diff: Metal2.drawing *10/0 " $(MASKS_DIR)/metal2/mask_diff.txt
	@echo "masks-metal2: the added Metal2 square is the one change, and passes"
