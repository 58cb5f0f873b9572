// Small register queue
module clu_small_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count,
  output logic [DEPTH*WIDTH-1:0] contents,
  output logic [DEPTH-1:0]      occupied
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage: an entry of eight bits or more has a clock gate, opened by a push into it
  if (WIDTH >= 8) begin : g_gated
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [WIDTH-1:0] entry;
      logic             entry_enable;
      logic             entry_clk;

      assign entry_enable = push && (write_pointer == POINTER_BITS'(i));

      clu_clock_gate u_clock_gate (
        .clk(clk),
        .enable(entry_enable),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign entries[i] = entry;
    end
  end else begin : g_plain
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      if (push) begin
        entries[write_pointer] <= push_data;
      end
    end
  end

  // select the head without reading past the last entry
  always_comb begin
    head = entries[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = entries[i];
      end
    end
  end

  // every entry with its place behind the head
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      int offset;
      offset = (i >= int'(read_pointer)) ? i - int'(read_pointer) : i + DEPTH - int'(read_pointer);
      contents[WIDTH*i +: WIDTH] = entries[i];
      occupied[i] = offset < int'(count);
    end
  end

  // check the callers keep to the fill level
  always_comb begin
    if (rst_n) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
