// Access counts of one macro clock pin, bound into every fcu_macro_clock_gate of fcu_tb
module access_counter (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  longint cycles = 0;
  longint active = 0;
  longint window_cycles = 0;
  longint window_active = 0;
  longint gated_edges = 0;
  logic   window_open = 1'b0;

  // The window opens in the cycle of the first accepted fragment and runs to the end of the run.
  always @(posedge clk) begin
    logic accepted;
    logic in_window;

    accepted = fcu_tb.frag_valid === 1'b1 && fcu_tb.frag_ready === 1'b1;
    in_window = window_open || accepted;
    window_open <= in_window;

    cycles++;
    if (enable === 1'b1)
      active++;
    if (in_window) begin
      window_cycles++;
      if (enable === 1'b1)
        window_active++;
    end
  end

  // Cross-check on the gated clock itself
  always @(posedge gated_clk)
    gated_edges++;

  final
    $display("ACCESS %m %0d %0d %0d %0d %0d", active, cycles, window_active, window_cycles, gated_edges);

endmodule

bind fcu_macro_clock_gate access_counter u_access_counter (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
