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

`ifndef SYNTHESIS
  // The gated clock must pulse in exactly the cycles whose edge found the enable or the test
  // enable high. A gate that runs in other cycles changes no stored value, only power, so no
  // output of the block can show it. The first three cycles are left out, since the latch of the
  // cell starts unknown.
  logic [1:0]  started = 2'd0;
  logic        expected_pulse;
  logic [31:0] pulses = 32'd0;
  logic [31:0] checked_pulses = 32'd0;

  always @(posedge clk) begin
    expected_pulse <= enable || test_enable;
    if (started != 2'd3)
      started <= started + 2'd1;
  end

  always @(posedge gated_clk)
    pulses <= pulses + 32'd1;

  always @(negedge clk) begin
    if (started == 2'd3 && !$isunknown(expected_pulse) && (pulses != checked_pulses) != expected_pulse)
      $error("%m: gated clock %s in a cycle with enable %b and test enable %b",
             pulses != checked_pulses ? "ran" : "stopped", enable, test_enable);
    checked_pulses <= pulses;
  end
`endif

endmodule
