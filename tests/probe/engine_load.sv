// Engine load probe
// Bound into clu_split by tests/engine_load.sh. It counts the clk_core cycles in which the split engine holds a
// cluster or a photon, and the start records that leave it, and prints both with the count of each event.

module engine_load_probe
  import clu_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       engine_empty,
  input logic       ph_valid,
  input logic       ph_ready,
  input logic [2:0] ph_type
);

  localparam int MAX_EVENTS = 64;

  longint busy_cycles;
  int     starts;
  longint per_event [MAX_EVENTS];

  initial begin
    busy_cycles = 0;
    starts = 0;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      per_event[i] = 0;
    end
  end

  // a busy cycle counts for the event whose start record left last
  always @(posedge clk) begin
    if (rst_n) begin
      if (!engine_empty) begin
        busy_cycles++;
        if (starts > 0 && starts <= MAX_EVENTS) begin
          per_event[starts-1]++;
        end
      end
      if (ph_valid && ph_ready && ph_type == CQ_START) begin
        starts++;
      end
    end
  end

  final begin
    $display("ENGINE busy_cycles %0d", busy_cycles);
    $display("ENGINE starts %0d", starts);
    for (int i = 0; i < starts && i < MAX_EVENTS; i++) begin
      $display("ENGINE event %0d %0d", i, per_event[i]);
    end
  end

endmodule

bind clu_split engine_load_probe u_engine_load_probe (
  .clk(clk),
  .rst_n(rst_n),
  .engine_empty(engine_empty),
  .ph_valid(ph_valid),
  .ph_ready(ph_ready),
  .ph_type(ph_type)
);
