// Drain length of each bank, bound into fcu_bank by tests/blend2/run.sh
module blend2_drain_probe (
  input logic clk,
  input logic drain_start,
  input logic drain_valid,
  input logic drain_last
);

  longint cycle = 0;
  longint start_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (drain_start)
      start_cycle <= cycle;
    if (drain_valid && drain_last && start_cycle >= 0)
      $display("DRAIN %m %0d cycles", cycle - start_cycle);
  end

endmodule

bind fcu_bank blend2_drain_probe u_blend2_probe (
  .clk         (clk),
  .drain_start (drain_start),
  .drain_valid (drain_valid),
  .drain_last  (drain_last)
);
