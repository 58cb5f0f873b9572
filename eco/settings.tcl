# Pamir-CLU ECO settings

# Patch
set eco_prefix eco_
set eco_inserted_inputs {u_pad_scan_out_*/c2p}

# Placement
# New cells start at the centre of the cells that they connect to, leaving out nets of more than this many
# pins, and the detailed placer then finds them free sites.
set eco_centroid_pins 20
set eco_max_fanout 8
set eco_tree_buffers {sg13g2_buf_*}

# Scan
# Each chain takes the same number of the new flops, in its clk_core part.
set eco_scan_clock clk_core

# Repair
set eco_setup_margin 0.6
set eco_hold_margin 0.1
set eco_shift_hold_margin 0.1
