// Two-port register file wrapper (fakeregfile_64x64), whole-word writes
module fcu_regfile_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Macro clocks, each running only in its own port's access cycles
  fcu_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fcu_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
