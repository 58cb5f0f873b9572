# Pamir-CLU constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift bist}} {
  error "pamir_clu.sdc: unknown mode $mode"
}

set fe_inputs [get_ports {fe_data[*] fe_valid fe_eoe}]
set fe_late_inputs [get_ports {trigger daq_ready}]
set fe_outputs [get_ports {daq_data[*] daq_valid daq_last busy status[*]}]

# clk_core
if {$mode eq "shift"} {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 8.51 [get_ports clk_core]
  set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
}

# clk_fe
if {$mode eq "shift"} {
  create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_fe]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]
} else {
  create_clock -name clk_fe -period 20.0 [get_ports clk_fe]
  set_clock_uncertainty -setup 0.6 [get_clocks clk_fe]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]
}

# Test mode and scan enable
# Both pins are static in every mode, so they are held by case analysis and never timed as data.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Front-end port, against clk_fe at its pad
if {$mode ne "shift"} {
  set_input_delay -clock clk_fe -max 13.0 $fe_inputs
  set_input_delay -clock clk_fe -min 2.0 $fe_inputs
  set_input_delay -clock clk_fe -max 9.0 $fe_late_inputs
  set_input_delay -clock clk_fe -min 0.0 $fe_late_inputs
  set_output_delay -clock clk_fe -max 8.0 $fe_outputs
  set_output_delay -clock clk_fe -min 0.0 $fe_outputs
}

# Scan shift ports
# In shift mode every data port is timed against clk_fe, since both clocks are the same 40 ns edge.
if {$mode eq "shift"} {
  set shift_inputs [get_ports {fe_data[*] fe_valid fe_eoe trigger daq_ready scan_in[*]}]
  set_input_delay -clock clk_fe -max 10.0 $shift_inputs
  set_input_delay -clock clk_fe -min 0.0 $shift_inputs
  set_output_delay -clock clk_fe -max 10.0 [all_outputs]
  set_output_delay -clock clk_fe -min 0.0 [all_outputs]
}

# Scan ports in functional modes
# scan_out keeps its shift budget outside shift, where it is held at 0, so that its pads stay timed. scan_in
# reaches only the SCD pins of the chain heads there, which scan_en = 0 deselects, and the tester holds it
# still. A head may be a clk_core flop, so scan_in is bounded as an asynchronous input at 8.5 ns from a
# delay of 0 and has no hold check.
if {$mode ne "shift"} {
  set_input_delay -clock clk_fe -max 0.0 [get_ports {scan_in[*]}]
  set_input_delay -clock clk_fe -min 0.0 [get_ports {scan_in[*]}]
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_output_delay -clock clk_fe -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay -clock clk_fe -min 0.0 [get_ports {scan_out[*]}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Chip reset
# rst_n asserts every control register at once and is released through one synchronizer per domain, so its
# paths are bounded to one core period and carry no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk_core and clk_fe
# The clocks are asynchronous and every path between them is a Gray pointer of u_hit_fifo or u_out_fifo, a
# reset or handshake synchronizer, or handshake and status data held stable while they cross. Each is bounded
# to one core period so that a Gray code moves by one step per sampling edge, and has no hold check.
if {$mode ne "shift"} {
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
}
