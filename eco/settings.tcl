# Pamir-CLU metal-only ECO settings

# Gate-level change
set eco_netlist eco/lanes.v
set eco_net_prefix eco_lanes_
set eco_flag_net u_config.err_lanes

# Centre of a new gate
# A gate's place is the mean of the places of what it connects to, the taps fixed and the other new gates free,
# found by repeated averaging. Each gate then takes the free spare of its type nearest that place.
set eco_centre_rounds 50

# Tree leaves
# A pin joins the nearest leaf net of its tree that has room for one more load under the kit's fanout limit.
set eco_max_fanout 8
set eco_clock_pad u_pad_clk_core
set eco_scan_enable_pad u_pad_scan_en
set eco_reset_source u_reset_sync_core.*

# Clock leaf
# The clock leaf's sinks must keep this much hold slack at both corners, since an added load makes the leaf
# later for every sink on it. The worst hold path of 3.0 has 11 ps above its goal.
set eco_clock_hold_floor 0.150

# Scan
# The new flop goes between two neighbouring clk_core flops of one chain, chosen by the shorter detour.
set eco_scan_clock clk_core
