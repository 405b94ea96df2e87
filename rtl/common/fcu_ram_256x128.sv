// Single-port SRAM wrapper (fakeram_256x128)
module fcu_ram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         test_enable,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // Macro clock, running only in access cycles
  fcu_macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
