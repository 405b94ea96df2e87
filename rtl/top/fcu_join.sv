// Join of the four banks' drained pixels into resolved quads. Each bank
// lane resolves into its own queue, and when all four queues hold a pixel we
// write the quad at the next address of the tile's buffer and return one
// drain credit to every bank. Banks drain in q order, so the address is a
// plain counter and the last pixels carry quad 255.
module fcu_join (
  input  logic              clk,
  input  logic              core_rst_n,

  input  logic [3:0]        bank_drain_valid,
  input  logic [3:0][127:0] bank_drain_color,
  input  logic [3:0]        bank_drain_last,
  output logic [3:0]        bank_drain_credit,

  input  logic              resolve_sample0,
  output logic              write_valid,
  output logic [7:0]        write_quad,
  output logic [127:0]      write_color,
  output logic              tile_drained
);

  logic [3:0] head_valid;
  logic [3:0] head_last;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane
    fcu_join_lane u_lane (
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .drain_valid     (bank_drain_valid[bank]),
      .drain_color     (bank_drain_color[bank]),
      .drain_last      (bank_drain_last[bank]),
      .resolve_sample0 (resolve_sample0),
      .take            (write_valid),
      .head_valid      (head_valid[bank]),
      .head_color      (write_color[32*bank +: 32]),
      .head_last       (head_last[bank])
    );
  end

  // Quad write
  assign write_valid = &head_valid;
  assign tile_drained = write_valid & (write_quad == 8'd255);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      write_quad <= '0;
    else if (write_valid)
      write_quad <= write_quad + 8'd1;
  end

  // Drain credits
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bank_drain_credit <= '0;
    else
      bank_drain_credit <= {4{write_valid}};
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been low for eight cycles in a row. Gate-level runs
  // begin from random states, and the reset synchroniser and the registers behind it can
  // show a few low cycles from that start before the real reset arrives.
  logic [3:0] reset_low_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (!core_rst_n && reset_low_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      a_last_aligned: assert (!write_valid || head_last == {4{write_quad == 8'd255}})
        else $error("drain_last out of step with quad 255");
    end
  end
`endif

endmodule
