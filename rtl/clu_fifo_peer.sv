// Crossing FIFO side handshake
module clu_fifo_peer #(
  parameter bit LEADS = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic peer_alive,
  output logic alive,
  output logic clear,
  output logic open
);

  logic peer_seen;

  clu_sync u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_alive),
    .q(peer_seen)
  );

  if (LEADS) begin : g_leader
    logic zeroed;

    // Drop first, zero the pointers only once the peer has closed, and come
    // up one cycle after that, so that the peer never samples a pointer jump.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alive <= 1'b0;
        zeroed <= 1'b0;
      end else if (restart) begin
        alive <= 1'b0;
        zeroed <= 1'b0;
      end else if (!alive && !peer_seen) begin
        zeroed <= 1'b1;
        alive <= zeroed;
      end
    end

    assign clear = !alive && !peer_seen;
  end else begin : g_follower
    // follow the leader down and up
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alive <= 1'b0;
      end else begin
        alive <= peer_seen && !restart;
      end
    end

    assign clear = !alive || !peer_seen;
  end

  assign open = alive && peer_seen;

endmodule
