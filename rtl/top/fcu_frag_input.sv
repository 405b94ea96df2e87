// The fragment port's input register, with the settings of the quad's tile
// beside it. We sample the settings when a tile's first quad is accepted and
// repeat them for every later quad of that tile. frag_ready comes from a flop
// that counts every quad between the port and distribution, and it falls one
// cycle early to leave room for a quad taken in its last ready cycle.
module fcu_frag_input (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [127:0] frag_color,
  input  logic [15:0]  frag_coverage,
  input  logic [7:0]   frag_quad,
  input  logic         frag_additive,
  input  logic         frag_tile_end,

  input  logic         settings_valid,
  input  logic [31:0]  clear_color,
  input  logic         occlusion_enable,
  input  logic         resolve_sample0,
  input  logic         banks_granted,

  input  logic         quad_pop,
  output logic         push_valid,
  output logic [187:0] push_data
);

  // 64 quads in the SRAMs and two in the prefetch stage
  localparam int CAPACITY = 66;

  logic         ready_q;
  logic         accept;
  logic         tile_first;
  logic [33:0]  tile_settings;
  logic [153:0] quad_q;
  logic [6:0]   quad_count;
  logic         room;

  assign frag_ready = ready_q & core_rst_n;
  assign accept = frag_valid & frag_ready;

  // Input register
  always_ff @(posedge clk) begin
    quad_q <= {frag_tile_end, frag_additive, frag_quad, frag_coverage, frag_color};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= accept;
  end

  // Tile settings
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      tile_first <= 1'b1;
    else if (accept)
      tile_first <= frag_tile_end;
  end

  always_ff @(posedge clk) begin
    if (accept && tile_first)
      tile_settings <= {resolve_sample0, occlusion_enable, clear_color};
  end

  assign push_data = {tile_settings, quad_q};

  // Quads between the port and distribution
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      quad_count <= '0;
    else
      quad_count <= quad_count + 7'(accept) - 7'(quad_pop);
  end

  // Counting the current ready as a transfer keeps one place free for it.
  assign room = (quad_count + 7'(ready_q)) < 7'(CAPACITY);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= room & settings_valid & banks_granted;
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
      a_count_limit: assert (quad_count <= 7'(CAPACITY))
        else $error("quad count above the FIFO capacity");
      a_pop_held: assert (!quad_pop || quad_count != '0)
        else $error("quad popped from an empty FIFO");
    end
  end
`endif

endmodule
