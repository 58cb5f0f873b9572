include = "signoff/pamir_clu.limits.toml"
design = "design.json"
name = "pamir_clu_metal_trial"

[files]
synth = "build/flow/synth/pamir_clu.v"
def = "build/metal_trial/trial/pamir_clu.def"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Spares taken into use in metal alone
# One NAND2 and one inverter of a spare group carry a live net, and one spare flop joins a clk_core leaf and the
# core reset tree, on the routed 3.0 database.
[frozen]
start = "build/flow/final/pamir_clu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_*_sdfrbpq_0"]
reason = "the trial's spare flop becomes a sink of a clk_core leaf net; it was placed at the start and does not move"
