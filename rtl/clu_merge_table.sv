// Label merge table
module clu_merge_table (
  input  logic          clk,
  input  logic          clear,
  input  logic          merge,
  input  logic [7:0]    merge_from,
  input  logic [7:0]    merge_into,
  input  logic [7:0]    first_label,
  input  logic [7:0]    second_label,
  output logic [7:0]    first_root,
  output logic [7:0]    second_root,
  output logic [2047:0] root_map
);

  logic [7:0] roots [256];

  // Every label is its own root at an event's start, so a new label needs no write.
  // The map carries no reset because the first event start loads it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (clear) begin
        roots[i] <= 8'(i);
      end else if (merge && roots[i] == merge_from) begin
        roots[i] <= merge_into;
      end
    end
  end

  // read ports for the two upper neighbours
  assign first_root = roots[first_label];
  assign second_root = roots[second_label];

  // flat map for the split engine
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      root_map[8*i +: 8] = roots[i];
    end
  end

endmodule
