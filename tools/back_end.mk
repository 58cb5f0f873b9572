# Back-end tool commands

FLOW_HOOKS = tools/layout_hooks.tcl

KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT = klayout
GDS_RUN = $(KLAYOUT) -zz -r
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) $(KLAYOUT) -n sg13g2 -zz -r
SEAL_RING_SCRIPT = $(KLAYOUT_KIT)/tech/scripts/sealring.py
KIT_FILL_SCRIPT = $(KLAYOUT_KIT)/tech/scripts/filler.py
DENSITY_RUN = $(PYTHON_EXE) $(KLAYOUT_KIT)/tech/drc/run_drc.py --density_only --density_thr=$(THREADS)
