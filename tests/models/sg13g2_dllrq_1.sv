// Latch model, active-low gate and reset

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
