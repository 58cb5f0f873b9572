// Label merge table
module clu_merge_table (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          take,
  input  logic [7:0]    take_label,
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
  logic [7:0] new_root;

  // A label and a merge never come in one cycle, so every entry written takes one shared value.
  assign new_root = take ? take_label : merge_into;

  // A label becomes its own root when it is taken, so the entries of an earlier event's labels stay
  // as they were until the label is taken again. The map carries no reset, because a label is
  // written before it is read.
  // Each entry has a clock gate of its own, opened only by its own write, so a merge clocks
  // exactly the entries whose root is the merged one.
  // Label 0 collects the overflow pads and is never merged into another root.
  assign roots[0] = 8'd0;

  for (genvar i = 1; i < 256; i++) begin : g_entry
    logic [7:0] root;
    logic       entry_enable;
    logic       entry_clk;

    assign entry_enable = (take && take_label == 8'(i)) || (merge && root == merge_from);

    clu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      root <= new_root;
    end

    assign roots[i] = root;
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
