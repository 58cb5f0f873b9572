tests/xcheck/xcheck_clean.sv
