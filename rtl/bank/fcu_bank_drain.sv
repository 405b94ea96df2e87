// Tile drain: we walk q from 0 to 255, fetching each pixel's four slot colors and tile color, and the
// metadata word once for both of its pixels. A fetched pixel goes to a free lane, or straight to the
// reorder stage when it has no slot. Two lanes share the blender in alternate cycles, and the four-entry
// reorder stage (entry q[1:0]) sends pixels in q order against the drain credits and zeroes each
// metadata word after its odd pixel has left. Outside the drain, lane 0 carries the evictions. The
// blender's operands come straight from a register that we load with the next granted lane's values.
module fcu_bank_drain #(
  parameter int BLEND_SAMPLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        active,
  output logic                        done,
  input  logic [31:0]                 clear_color,

  // Reads
  output logic                        fetch,
  output logic [7:0]                  fetch_quad,
  output logic                        meta_read,
  output logic [6:0]                  meta_read_addr,
  input  logic [63:0]                 meta_read_data,
  input  logic [127:0]                slot_read_data,
  input  logic [127:0]                tile_read_data,
  input  logic                        flag_value,
  output logic                        meta_zero,
  output logic [6:0]                  meta_zero_addr,

  // Evictions
  input  logic                        evict_load,
  input  logic [31:0]                 evict_source,
  input  logic [3:0]                  evict_coverage,
  input  logic                        evict_additive,
  input  logic [127:0]                evict_tile,

  // Blender
  output logic                        blend_valid,
  output logic [32*BLEND_SAMPLES-1:0] blend_destination,
  output logic [31:0]                 blend_source,
  output logic [18*BLEND_SAMPLES-1:0] blend_single,
  output logic [18*BLEND_SAMPLES-1:0] blend_triple,
  output logic [BLEND_SAMPLES-1:0]    blend_coverage,
  output logic [5:0]                  blend_tag,
  input  logic                        result_valid,
  input  logic [32*BLEND_SAMPLES-1:0] result_color,
  input  logic [4:0]                  result_tag,

  // Drained pixels
  input  logic                        credit,
  output logic                        drain_valid,
  output logic [127:0]                drain_color,
  output logic                        drain_last
);

  localparam int WIDTH = 32 * BLEND_SAMPLES;

  logic [8:0]   fetch_ptr;
  logic [8:0]   out_ptr;
  logic         pending;
  logic [7:0]   pending_quad;
  logic         pending_flag;

  logic         fetched_valid;
  logic [7:0]   fetched_quad;
  logic [31:0]  fetched_meta;
  logic [127:0] fetched_colors;
  logic [127:0] fetched_tile;
  logic [31:0]  odd_meta;
  logic         fetched_load;
  logic         fetched_take;
  logic         fetched_empty;
  logic         window_open;

  logic [1:0]   lane_free;
  logic [1:0]   lane_load;
  logic [1:0]   lane_evict_load;
  logic [1:0]   lane_busy_next;
  logic [1:0]   next_can;
  logic [1:0]   next_grant;
  logic [1:0]   grant;
  logic         last_lane;
  logic         next_last_lane;
  logic [1:0]   lane_result;

  logic [WIDTH-1:0] lane_destination [2];
  logic [1:0]       lane_from_result;
  logic [31:0]      lane_source [2];
  logic [17:0]      lane_triple [2];
  logic [BLEND_SAMPLES-1:0] lane_coverage [2];
  logic [BLEND_SAMPLES-1:0] lane_multiply [2];
  logic [1:0]       lane_evict;
  logic [1:0]       lane_last;
  logic [1:0]       lane_half;
  logic [1:0]       lane_index [2];
  logic [31:0]      next_source;
  logic [17:0]      next_triple;
  logic [BLEND_SAMPLES-1:0] next_multiply;
  logic [17:0]      next_single;

  logic [3:0]   rob_valid;
  logic [3:0]   rob_busy;
  logic [127:0] rob_data [4];
  logic         rob_bypass;
  logic         rob_result;
  logic [1:0]   head;
  logic         send;
  logic [1:0]   credit_count;

  // Fetch
  assign fetched_load = pending && (!fetched_valid || fetched_take);
  assign fetch = active && !fetch_ptr[8] && (!pending || fetched_load);
  assign fetch_quad = fetch_ptr[7:0];
  assign meta_read = fetch && !fetch_ptr[0];
  assign meta_read_addr = fetch_ptr[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetch_ptr <= '0;
      pending <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (done)
        active <= 1'b0;

      if (start)
        fetch_ptr <= '0;
      else if (fetch)
        fetch_ptr <= fetch_ptr + 9'd1;

      if (fetch)
        pending <= 1'b1;
      else if (fetched_load)
        pending <= 1'b0;

      if (fetched_load)
        fetched_valid <= 1'b1;
      else if (fetched_take)
        fetched_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      pending_quad <= fetch_ptr[7:0];
      pending_flag <= flag_value;
    end
  end

  // The SRAM outputs hold while a fetched pixel waits, because no new read is issued until it moves
  always_ff @(posedge clk) begin
    if (fetched_load) begin
      fetched_quad <= pending_quad;
      fetched_meta <= pending_quad[0] ? odd_meta : meta_read_data[31:0];
      fetched_colors <= slot_read_data;
      fetched_tile <= pending_flag ? tile_read_data : {4{clear_color}};
    end
  end

  always_ff @(posedge clk) begin
    if (fetched_load && !pending_quad[0])
      odd_meta <= meta_read_data[63:32];
  end

  // Dispatch
  assign fetched_empty = !(fetched_meta[7] || fetched_meta[15] || fetched_meta[23] || fetched_meta[31]);
  assign window_open = !rob_busy[fetched_quad[1:0]] || (send && head == fetched_quad[1:0]);
  assign fetched_take = fetched_valid && window_open && (fetched_empty || lane_free[0] || lane_free[1]);
  assign rob_bypass = fetched_take && fetched_empty;
  assign lane_load[0] = fetched_take && !fetched_empty && lane_free[0];
  assign lane_load[1] = fetched_take && !fetched_empty && !lane_free[0];
  assign lane_evict_load = {1'b0, evict_load};

  // Lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fcu_bank_drain_lane #(
      .BLEND_SAMPLES (BLEND_SAMPLES),
      .EVICTIONS     (lane == 0)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .active           (active),
      .load             (lane_load[lane]),
      .load_index       (fetched_quad[1:0]),
      .load_meta        (fetched_meta),
      .load_colors      (fetched_colors),
      .load_tile        (fetched_tile),
      .evict_load       (lane_evict_load[lane]),
      .evict_source     (evict_source),
      .evict_coverage   (evict_coverage),
      .evict_additive   (evict_additive),
      .evict_tile       (evict_tile),
      .free             (lane_free[lane]),
      .busy_next        (lane_busy_next[lane]),
      .next_destination (lane_destination[lane]),
      .next_from_result (lane_from_result[lane]),
      .next_source      (lane_source[lane]),
      .next_triple      (lane_triple[lane]),
      .next_coverage    (lane_coverage[lane]),
      .next_multiply    (lane_multiply[lane]),
      .next_evict       (lane_evict[lane]),
      .next_last        (lane_last[lane]),
      .next_half        (lane_half[lane]),
      .next_index       (lane_index[lane]),
      .grant            (grant[lane]),
      .result_valid     (lane_result[lane]),
      .result_half      (result_tag[2]),
      .result_color     (result_color)
    );
  end

  // Blender turn, chosen a cycle ahead so that the operand select comes from a register.
  // At four samples a pass needs the lane's previous result, so a lane never goes twice in a row.
  assign next_last_lane = (|grant) ? grant[1] : last_lane;

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      next_can[lane] = lane_busy_next[lane] && !(BLEND_SAMPLES == 4 && (|grant) && next_last_lane == lane[0]);
  end

  assign next_grant[1] = next_can[1] && (!next_can[0] || !next_last_lane);
  assign next_grant[0] = next_can[0] && !next_grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last_lane <= 1'b0;
    end else begin
      grant <= next_grant;
      last_lane <= next_last_lane;
    end
  end

  // Blender operand register, with the multiples of (255 - a) * 257 per sample, or of 65536 for a
  // sample that only adds
  assign blend_valid = |grant;
  assign next_source = next_grant[1] ? lane_source[1] : lane_source[0];
  assign next_triple = next_grant[1] ? lane_triple[1] : lane_triple[0];
  assign next_multiply = next_grant[1] ? lane_multiply[1] : lane_multiply[0];
  assign next_single = {2'b00, ~next_source[31:24], ~next_source[31:24]};

  always_ff @(posedge clk) begin
    if (next_grant[1] ? lane_from_result[1] : lane_from_result[0])
      blend_destination <= result_color;
    else
      blend_destination <= next_grant[1] ? lane_destination[1] : lane_destination[0];
    blend_source <= next_source;
    blend_coverage <= next_grant[1] ? lane_coverage[1] : lane_coverage[0];
    for (int k = 0; k < BLEND_SAMPLES; k++) begin
      blend_single[18*k +: 18] <= next_multiply[k] ? next_single : 18'h10000;
      blend_triple[18*k +: 18] <= next_multiply[k] ? next_triple : 18'h30000;
    end
    if (next_grant[1])
      blend_tag <= {lane_evict[1], 1'b1, lane_last[1], lane_half[1], lane_index[1]};
    else
      blend_tag <= {lane_evict[0], 1'b0, lane_last[0], lane_half[0], lane_index[0]};
  end

  // Results: accumulator of the lane, or the reorder entry for the last slot
  assign lane_result[0] = result_valid && !result_tag[3] && !result_tag[4];
  assign lane_result[1] = result_valid && !result_tag[3] && result_tag[4];
  assign rob_result = result_valid && result_tag[3];

  // Entry q[1:0] is busy from the dispatch of pixel q until it leaves, so a free entry means that
  // pixel q - 4 has gone and q is inside the window of four. Pixel q may also enter in the cycle
  // that q - 4 leaves, because a lane loaded then starts only two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rob_busy <= '0;
    end else begin
      if (send)
        rob_busy[head] <= 1'b0;
      if (fetched_take)
        rob_busy[fetched_quad[1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rob_valid <= '0;
    end else begin
      if (send)
        rob_valid[head] <= 1'b0;
      if (rob_bypass)
        rob_valid[fetched_quad[1:0]] <= 1'b1;
      if (rob_result && (BLEND_SAMPLES == 4 || result_tag[2]))
        rob_valid[result_tag[1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rob_bypass)
      rob_data[fetched_quad[1:0]] <= fetched_tile;
    if (rob_result)
      rob_data[result_tag[1:0]][(BLEND_SAMPLES == 4 ? 0 : 64 * result_tag[2]) +: WIDTH] <= result_color;
  end

  // Output in q order
  assign head = out_ptr[1:0];
  assign send = active && !out_ptr[8] && rob_valid[head] && credit_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ptr <= '0;
      credit_count <= 2'd3;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      meta_zero <= 1'b0;
    end else begin
      if (start)
        out_ptr <= '0;
      else if (send)
        out_ptr <= out_ptr + 9'd1;
      credit_count <= credit_count + 2'(credit) - 2'(send);
      drain_valid <= send;
      drain_last <= send && out_ptr[7:0] == 8'd255;
      meta_zero <= send && out_ptr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      drain_color <= rob_data[head];
      meta_zero_addr <= out_ptr[7:1];
    end
  end

  assign done = meta_zero && meta_zero_addr == 7'd127;

`ifndef SYNTHESIS
  // Checks start once the reset has been low for eight cycles in a row. Gate-level runs
  // begin from random states, and the reset synchroniser and the registers behind it can
  // show a few low cycles from that start before the real reset arrives.
  logic [3:0] reset_low_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (!rst_n && reset_low_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  // Drain protocol checks
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(credit && credit_count == 2'd3 && !send));
      assert (!(send && credit_count == 2'd0));
      assert (!(rob_bypass && rob_valid[fetched_quad[1:0]] && !(send && head == fetched_quad[1:0])));
      assert (!(rob_result && rob_valid[result_tag[1:0]]));
      assert (!(rob_bypass && rob_result && fetched_quad[1:0] == result_tag[1:0]));
      assert (!(start && active));
      assert (!(evict_load && (active || fetched_take)));
    end
  end
`endif

endmodule
