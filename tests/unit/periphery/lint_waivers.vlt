`verilator_config
// The kit's SRAM models are read as delivered.
lint_off -file "*/sg13g2_sram/verilog/*"
// FIFO outputs that one of the two instances has no use for are left open.
lint_off -rule PINCONNECTEMPTY -file "*pamir_clu.sv"
lint_off -rule MULTIDRIVEN -file "*RM_IHPSG13_2P_core_behavioral*"
// The shared package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*clu_pkg.sv"
// The BIST enable assertions are disabled in reset, which the linter counts as a synchronous use.
lint_off -rule SYNCASYNCNET -file "*clu_bist.sv"
lint_off -rule SYNCASYNCNET -file "*pamir_clu.sv"
