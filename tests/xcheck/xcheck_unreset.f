tests/xcheck/xcheck_unreset.sv
