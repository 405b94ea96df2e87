// Distribution keeps one fragment credit counter per bank and pops a quad
// from the FIFO only when every bank has a credit, counting a credit that
// arrives in the same cycle. Each bank gets its pixel, the quad fields and
// the settings of the tile from flops at the boundary. While a tile is being
// drained no quad is popped, so after the tile-end quad the credit that fills
// a bank's counter again is exactly the credit of that tile-end fragment.
module fcu_distribute (
  input  logic              clk,
  input  logic              core_rst_n,

  input  logic              head_valid,
  input  logic [187:0]      head_data,
  output logic              pop,
  output logic              pop_tile_end,

  input  logic              tile_pending,
  output logic [3:0]        end_credit,
  output logic              banks_granted,
  output logic              tile_resolve,

  input  logic [3:0]        bank_frag_credit,
  output logic [3:0]        bank_frag_valid,
  output logic [3:0][7:0]   bank_frag_quad,
  output logic [3:0][31:0]  bank_frag_color,
  output logic [3:0][3:0]   bank_frag_coverage,
  output logic [3:0]        bank_frag_additive,
  output logic [3:0]        bank_frag_tile_end,
  output logic [3:0][31:0]  bank_clear_color,
  output logic [3:0]        bank_occlusion_enable
);

  localparam int CREDITS = 4;

  logic [127:0] head_color;
  logic [15:0]  head_coverage;
  logic [7:0]   head_quad;
  logic         head_additive;
  logic         head_tile_end;
  logic [31:0]  head_clear_color;
  logic         head_occlusion_enable;
  logic         head_resolve;

  logic [3:0]      credit_in;
  logic [3:0][2:0] credit_count;
  logic [3:0]      credit_available;
  logic [3:0]      granted;

  // Queue entry fields
  assign head_color = head_data[127:0];
  assign head_coverage = head_data[143:128];
  assign head_quad = head_data[151:144];
  assign head_additive = head_data[152];
  assign head_tile_end = head_data[153];
  assign head_clear_color = head_data[185:154];
  assign head_occlusion_enable = head_data[186];
  assign head_resolve = head_data[187];

  // Pop decision
  assign pop = head_valid & !tile_pending & (&credit_available);
  assign pop_tile_end = pop & head_tile_end;
  assign banks_granted = &granted;

  always_ff @(posedge clk) begin
    if (pop)
      tile_resolve <= head_resolve;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // Credits
    always_ff @(posedge clk) begin
      if (!core_rst_n)
        credit_in[bank] <= 1'b0;
      else
        credit_in[bank] <= bank_frag_credit[bank];
    end

    assign credit_available[bank] = (credit_count[bank] != '0) | credit_in[bank];
    assign end_credit[bank] = tile_pending & credit_in[bank] & (credit_count[bank] == 3'(CREDITS - 1));

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        credit_count[bank] <= '0;
      else
        credit_count[bank] <= credit_count[bank] + 3'(credit_in[bank]) - 3'(pop);
    end

    // The first four credits after reset are the bank's grant.
    always_ff @(posedge clk) begin
      if (!core_rst_n)
        granted[bank] <= 1'b0;
      else if (credit_count[bank] == 3'(CREDITS))
        granted[bank] <= 1'b1;
    end

    // Boundary registers
    always_ff @(posedge clk) begin
      if (!core_rst_n)
        bank_frag_valid[bank] <= 1'b0;
      else
        bank_frag_valid[bank] <= pop;
    end

    always_ff @(posedge clk) begin
      bank_frag_quad[bank] <= head_quad;
      bank_frag_color[bank] <= head_color[32*bank +: 32];
      bank_frag_coverage[bank] <= head_coverage[4*bank +: 4];
      bank_frag_additive[bank] <= head_additive;
      bank_frag_tile_end[bank] <= head_tile_end;
    end

    // Settings change only with the first quad of a tile, after the last one has drained.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bank_clear_color[bank] <= '0;
        bank_occlusion_enable[bank] <= 1'b1;
      end else if (pop) begin
        bank_clear_color[bank] <= head_clear_color;
        bank_occlusion_enable[bank] <= head_occlusion_enable;
      end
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
        a_credit_overflow: assert (credit_count[bank] <= 3'(CREDITS))
          else $error("bank %0d credit counter above four", bank);
        a_credit_underflow: assert (!(pop && credit_count[bank] == '0 && !credit_in[bank]))
          else $error("bank %0d sent a fragment without a credit", bank);
        a_credit_wrap: assert (!(credit_in[bank] && !pop && credit_count[bank] == 3'(CREDITS)))
          else $error("bank %0d returned a fifth credit", bank);
      end
    end
`endif

  end

endmodule
