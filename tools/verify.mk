# Tool commands of the netlist checks

POWER_RUN = $(LAYOUT_RUN)
POWER_HOOKS = tools/power_hooks.tcl
