// Clock gate at an SRAM clock pin, test enable on scan_en
// A macro clock pin is 25 fF. ICGx1 gives it about 220 ps of slew, so the macro gate
// is the kit's ICGx5, placed beside the pin by the floorplan.
module fcu_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
