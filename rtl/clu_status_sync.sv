// Status crossing receiver
module clu_status_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       status_toggle,
  input  logic [4:0] status_data,
  output logic       status_ack,
  output logic [4:0] status_q
);

  logic toggle_seen;

  clu_sync u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_toggle),
    .q(toggle_seen)
  );

  // take the held data once the toggle has crossed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_q <= '0;
    end else if (toggle_seen != status_ack) begin
      status_ack <= toggle_seen;
      status_q <= status_data;
    end
  end

endmodule
