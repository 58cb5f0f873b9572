include = "signoff/pamir_clu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/pamir_clu.v"
def = "build/flow/final/pamir_clu.def"
gds = "build/flow/final/pamir_clu.gds"

# pad views beside the cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/pamir_clu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pamir_clu.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pamir_clu.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bist run's plusargs stick one read bit of the output FIFO's port B in
# its fifth march. Without them the model is the kit's macro.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_512x32_model.sv"]

# The output pads' own Liberty capacitance limits (2.1 pF slow to 6.5 pF fast)
# lie below the 10 pF board load, though their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_busy/pad", "u_pad_daq_data_*/pad", "u_pad_daq_valid/pad", "u_pad_daq_last/pad",
        "u_pad_status_*/pad", "u_pad_scan_out_*/pad"]
reason = "sg13g2_IOPadOut16mA limits its pad pin below the 10 pF board load that the specification puts on every output; its tables reach that load"

# Scan chains, lockup latch and scan_en tree
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains, their lockup latches and the scan_en buffer tree are stitched after global placement; scan_out is the chain tail ANDed with test_mode, so it is 0 in func and bist"

# Frame banks busy in every cycle of the peak window
# The RTL leaves each bank idle in its scrubber's read turnaround, up to 34.2% of the window's cycles.
# That share of a write in every cycle (42.32 pJ at 117.5 MHz, typical Liberty) is added to each bank, as
# derived in doc/spec.rst (Peak power).
[power]
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.70

# Register arrays named apart
[[retimed]]
registers = ["u_labeler.hist_pending", "u_labeler.hist_valid", "u_labeler.l_up_charge", "u_labeler.l_up_index",
             "u_split.ctx_pass", "u_split.ctx_seeds", "u_split.hold_valid", "u_split.stage_valid"]
reason = "synthesis names each bit of these register arrays by entry and bit (hist_pending[5][7]), where the RTL reader of the check names it by flat bit (hist_pending[47]), so these 112 registers, and only these, find no partner; nothing is retimed, and make equivalence-final proves the final netlist equal to the RTL with scan_en at 0"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches in the scan chains, one where each chain passes from clk_fe to clk_core flops and one where a chain enters a clock-gate branch of later insertion, each open while the clock of the flop before it is low, reset tied high"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.rst_sync_n", "u_reset_sync_core.stage1", "u_reset_sync_fe.rst_sync_n", "u_reset_sync_fe.stage1"]
modes = ["func", "bist"]
reason = "the one reset pad, asserted asynchronously and released through one two-stage synchronizer per domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit_fifo.wr_gray", "u_hit_fifo.rd_gray", "u_out_fifo.wr_gray", "u_out_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit_fifo.u_wr_peer.alive", "u_hit_fifo.u_rd_peer.alive", "u_out_fifo.u_wr_peer.alive", "u_out_fifo.u_rd_peer.alive"]
reason = "each FIFO side tells the other that it has left reset or restarted; a level held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.status_toggle", "u_status_sync.status_ack"]
reason = "toggle and acknowledge of the status crossing, which carries BIST done and fail together"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_data"]
to = ["u_status_sync.status_q"]
reason = "status bits held stable from the toggle until its acknowledge, taken on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_end_toggle", "u_bist.reader_start_toggle", "u_bist_reader.done_toggle", "u_bist_reader.fail"]
reason = "BIST hand-over toggles between the controller and the port-B reader; the fail flag is held from before the done toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_port.err_dropped", "u_frame.frame_ready"]
reason = "quasi-static flags: the sticky drop flag for the status record, and the frame's ready level for the front-end port"

# Layout views with the pads and bond pads
# The kit's own LEF set lacks the I/O cells and bond pads that the pad ring uses, so sign-off reads the
# platform's views, with the technology LEF first.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl"]

# Cases in folders of their own
# The testbench takes a case's file name from +test and knows a fixed list of tests, so each of these cases lies
# in a folder of its own under the name of the test that it runs as. design.json holds the twelve runs that
# sign-off allows there.
[[extra_bench]]
top = "pamir_clu_tb"
files = ["tb/pamir_clu_tb.sv"]
plusargs = ["+test=config +cases=tests/cases/cut", "+test=workload +cases=tests/cases/workload_cut",
            "+test=config +cases=tests/cases/lanes", "+test=workload +cases=tests/cases/workload_merge",
            "+test=config +cases=tests/cases/handover",
            "+test=bist +cases=tests/cases/bist_count", "+test=bist +cases=tests/cases/bist_tag",
            "+test=burst +cases=tests/cases/idle_wait",
            "+test=bist +cases=tests/cases/flood_bist", "+test=reset +cases=tests/cases/flood_reset",
            "+test=workload +cases=tests/cases/workload_small", "+test=workload +cases=tests/cases/workload_grid",
            "+test=config +cases=tests/cases/clear_wait", "+test=workload +cases=tests/cases/workload_lastpeak",
            "+test=workload +cases=tests/cases/workload_lastpeak_dense"]

# Release 3.0 targets beside the locked limits
# Peak-window power at the typical corner, with the frame banks' idle share above, as derived in doc/spec.rst
# (Peak power). The slack floors are release 1.1's worst setup path at the slow corner and worst hold path at
# the fast corner, which 2.0 and 2.1 kept as goals.
[[goal]]
figure = "power_mw"
max = 105

[[goal]]
figure = "setup_slack_ns"
min = 0.562

[[goal]]
figure = "hold_slack_ns"
min = 0.093
