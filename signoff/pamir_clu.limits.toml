kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "clk_fe"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_*"
modes = ["func", "bist"]
input_ns = [2.0, 13.0]
against = "pin"

[[timing.port]]
name = "trigger"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "daq_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["busy", "status*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

[power]
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_busy_cycles"
max = 0

[[goal]]
figure = "bench_event_hits"
min = 600

[[goal]]
figure = "bench_split_pct"
min = 20

[[goal]]
figure = "bench_port_load_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 9181000
