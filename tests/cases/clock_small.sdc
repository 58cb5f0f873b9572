# Small clock test constraints

# Clock and port budgets
create_clock -name core_clock -period 2.8 [get_ports clk]
set_input_delay -clock core_clock 0.56 [all_inputs -no_clocks]
set_output_delay -clock core_clock 0.56 [all_outputs]
set_load 0.01 [all_outputs]

# Clock-path slew limit
set_max_transition -clock_path 0.3 [get_clocks core_clock]
