// Clock gate open-cycle probe

`timescale 1ns/1ps

module gate_open_probe (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  realtime last_edge;
  bit      started;
  longint  window_cycles;
  longint  open_cycles;
  longint  whole_cycles;
  longint  open_whole;
  realtime first_ns;
  realtime last_ns;
  string   probe_path;
  string   gate_path;

  // Take the path in a block without declarations, because Verilator names such a block in %m
  initial probe_path = $sformatf("%m");

  initial begin
    started = 1'b0;
    window_cycles = 0;
    open_cycles = 0;
    whole_cycles = 0;
    open_whole = 0;
    first_ns = -1.0;
    last_ns = -1.0;
  end

  // Count each cycle at the edge that ends it
  // The latch holds the enable seen before the edge through the high phase, so that value decides whether the
  // edge reaches the registers. An unknown enable counts as open. The bench sets peak_from_ns ahead of the
  // window and peak_to_ns only as the window closes, both a sample lead after the current time, so a cycle that
  // ends while the end is still unknown lies inside.
  always @(posedge clk) begin
    realtime from_ns;
    realtime to_ns;
    bit open;
    from_ns = pamir_clu_tb.peak_from_ns;
    to_ns = pamir_clu_tb.peak_to_ns;
    open = enable !== 1'b0 || scan_en !== 1'b0;
    if (started) begin
      whole_cycles++;
      open_whole += open;
      if (from_ns >= 0.0 && $realtime > from_ns && (to_ns < 0.0 || last_edge < to_ns)) begin
        window_cycles++;
        open_cycles += open;
        if (first_ns < 0.0) first_ns = last_edge;
        last_ns = $realtime;
      end
    end
    last_edge = $realtime;
    started = 1'b1;
  end

  // Report the gate, named by the instance that the probe is bound into
  final begin
    gate_path = probe_path;
    for (int i = probe_path.len() - 1; i > 0; i--) begin
      if (probe_path[i] == ".") begin
        gate_path = probe_path.substr(0, i - 1);
        break;
      end
    end
    $display("PROBE gate %s %0d %0d %0.2f", gate_path, open_cycles, window_cycles,
             window_cycles > 0 ? 100.0 * open_cycles / window_cycles : 0.0);
    $display("probe: gate %s window cycles from %0.3f to %0.3f ns, open in %0d of %0d cycles of the whole run",
             gate_path, first_ns, last_ns, open_whole, whole_cycles);
  end

endmodule

bind clu_clock_gate gate_open_probe u_gate_open_probe (
  .clk(clk),
  .enable(enable),
  .scan_en(scan_en)
);
