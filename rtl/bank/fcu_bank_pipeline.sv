// Fragment pipeline: cycle 0 reads metadata word q[7:1], cycle 1 updates the pixel's half of it
// from the youngest source (the update now in cycle 2, the word written at this fragment's read edge,
// then the SRAM), and cycle 2 writes the whole word and the slot color. An evicting fragment reads the
// old slot color in cycle 2, and writes its own color and reads the tile color in cycle 3, so the
// fragment behind it holds for one cycle (the eviction's stall). A fragment whose pixel still has an
// eviction in flight, up to its tile color write-back, holds with one stall per cycle, so we never
// forward a pending tile color. A held fragment replays from the stage-1 copy while the input register
// keeps the next one, which keeps the cycle-1 decision off every enable.
module fcu_bank_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occlusion_enable,

  // Input queue
  input  logic        queue_valid,
  input  logic [45:0] queue_head,
  input  logic        accept_enable,
  output logic        queue_pop,
  output logic        tile_end_taken,
  output logic        stall,

  // Evictions still in flight in the eviction unit
  input  logic [3:0]  busy_valid,
  input  logic [31:0] busy_quad,

  // Metadata SRAM
  output logic        meta_read,
  output logic [6:0]  meta_read_addr,
  input  logic [63:0] meta_read_data,
  output logic        meta_write,
  output logic [6:0]  meta_write_addr,
  output logic [63:0] meta_write_data,

  // Slot color SRAMs
  output logic [3:0]  slot_enable,
  output logic [3:0]  slot_write,
  output logic [7:0]  slot_addr,
  output logic [31:0] slot_write_data,

  // Eviction capture and tile color read
  output logic        tile_read,
  output logic [7:0]  tile_read_addr,
  output logic        evict_load,
  output logic [1:0]  evict_slot,
  output logic [3:0]  evict_coverage,
  output logic        evict_additive,
  output logic [7:0]  evict_quad,

  // Counter events
  output logic        empty_event,
  output logic [2:0]  occluded_event,
  output logic        evict_event,
  output logic        idle
);

  // Cycle 0: input register, or the stage-1 copy of a held fragment
  logic        s0_valid;
  logic [7:0]  s0_quad;
  logic [31:0] s0_color;
  logic [3:0]  s0_coverage;
  logic        s0_additive;
  logic        replay;
  logic        issue_valid;
  logic [7:0]  issue_quad;
  logic [31:0] issue_color;
  logic [3:0]  issue_coverage;
  logic        issue_additive;

  // Cycle 1: slot update
  logic        s1_valid;
  logic        s1_empty;
  logic [7:0]  s1_quad;
  logic [31:0] s1_color;
  logic [3:0]  s1_coverage;
  logic        s1_additive;
  logic [3:0]  s1_clear_mask;
  logic [5:0]  s1_pick;

  // Cycle 2: metadata write, slot write or eviction read. Stages 2 and 3 keep the word as this
  // fragment's pixel and the other pixel, so that forwarding needs no word-half select.
  logic        s2_valid;
  logic [31:0] s2_pixel;
  logic [31:0] s2_other;
  logic [7:0]  s2_quad;
  logic [31:0] s2_color;
  logic [1:0]  s2_slot;
  logic        s2_evict;
  logic [3:0]  s2_evict_coverage;
  logic        s2_evict_additive;
  logic        s2_empty;
  logic [2:0]  s2_freed;

  // Cycle 3: word written at the last edge, eviction slot write
  logic [31:0] s3_pixel;
  logic [31:0] s3_other;
  logic [7:0]  s3_quad;
  logic [31:0] s3_color;
  logic [1:0]  s3_slot;
  logic        s3_evict;
  logic [3:0]  s3_evict_coverage;
  logic        s3_evict_additive;

  logic        s1_evict;
  logic        s0_load;
  logic [7:0]  candidate_quad [2];
  logic [1:0]  candidate_hazard;
  logic [1:0]  candidate_update;
  logic [1:0]  candidate_written;
  logic        hazard;
  logic        hold;
  logic        advance;
  logic        issue_opaque;
  logic        forward_update;
  logic        forward_written;
  logic        same_update;
  logic        same_written;
  logic [31:0] pixel;
  logic [31:0] other;
  logic [31:0] next_pixel;
  logic        update_evict;
  logic [1:0]  update_slot;
  logic [2:0]  update_freed;
  logic [3:0]  update_evict_coverage;
  logic        update_evict_additive;

  // Cycle 0 fragment
  assign issue_valid = replay || s0_valid;
  assign issue_quad = replay ? s1_quad : s0_quad;
  assign issue_color = replay ? s1_color : s0_color;
  assign issue_coverage = replay ? s1_coverage : s0_coverage;
  assign issue_additive = replay ? s1_additive : s0_additive;

  // We compare both candidates of cycle 0 and let the replay pick the results, which keeps the replay
  // select's fanout out of the compares
  assign candidate_quad[0] = s0_quad;
  assign candidate_quad[1] = s1_quad;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate_hazard[c] = s2_valid && s2_evict && s2_quad == candidate_quad[c];
      candidate_hazard[c] = candidate_hazard[c] || (s3_evict && s3_quad == candidate_quad[c]);
      for (int i = 0; i < 4; i++)
        candidate_hazard[c] = candidate_hazard[c] || (busy_valid[i] && busy_quad[8*i +: 8] == candidate_quad[c]);
      candidate_update[c] = s1_valid && !s1_empty && s1_quad[7:1] == candidate_quad[c][7:1];
      candidate_written[c] = s2_valid && s2_quad[7:1] == candidate_quad[c][7:1];
    end
  end

  // Hold and pop
  assign hazard = replay ? candidate_hazard[1] : candidate_hazard[0];

  assign hold = issue_valid && (s1_evict || hazard);
  assign advance = issue_valid && !hold;
  assign stall = s1_evict || (issue_valid && hazard);

  // The input register is free whenever no replay runs, because its fragment either advances or
  // moves to the stage-1 copy
  assign s0_load = !replay || !s0_valid;
  assign queue_pop = queue_valid && accept_enable && s0_load;
  assign tile_end_taken = queue_pop && queue_head[45];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      replay <= 1'b0;
    end else begin
      if (s0_load)
        s0_valid <= queue_pop;
      replay <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_load) begin
      s0_quad <= queue_head[7:0];
      s0_color <= queue_head[39:8];
      s0_coverage <= queue_head[43:40];
      s0_additive <= queue_head[44];
    end
  end

  // Cycle 0 reads on every cycle, so the read that counts is the one at the advancing edge
  assign meta_read = issue_valid;
  assign meta_read_addr = issue_quad[7:1];
  assign issue_opaque = occlusion_enable && !issue_additive && issue_color[31:24] == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= advance;
  end

  // Stage 1 copies the cycle-0 fragment on every cycle and only s1_valid follows the hold
  assign forward_update = replay ? candidate_update[1] : candidate_update[0];
  assign forward_written = replay ? candidate_written[1] : candidate_written[0];
  assign same_update = s1_quad[0] == issue_quad[0];
  assign same_written = s2_quad[0] == issue_quad[0];

  always_ff @(posedge clk) begin
    s1_empty <= issue_coverage == 4'd0;
    s1_quad <= issue_quad;
    s1_color <= issue_color;
    s1_coverage <= issue_coverage;
    s1_additive <= issue_additive;
    s1_clear_mask <= issue_opaque ? issue_coverage : 4'd0;
    s1_pick[0] <= forward_update && same_update;
    s1_pick[1] <= forward_update && !same_update;
    s1_pick[2] <= !forward_update && forward_written && same_written;
    s1_pick[3] <= !forward_update && forward_written && !same_written;
    s1_pick[4] <= !forward_update && !forward_written && !issue_quad[0];
    s1_pick[5] <= !forward_update && !forward_written && issue_quad[0];
  end

  // Word forwarding, one-hot
  always_comb begin
    pixel = ({32{s1_pick[0]}} & s2_pixel)
          | ({32{s1_pick[1]}} & s2_other)
          | ({32{s1_pick[2]}} & s3_pixel)
          | ({32{s1_pick[3]}} & s3_other)
          | ({32{s1_pick[4]}} & meta_read_data[31:0])
          | ({32{s1_pick[5]}} & meta_read_data[63:32]);
    other = ({32{s1_pick[0]}} & s2_other)
          | ({32{s1_pick[1]}} & s2_pixel)
          | ({32{s1_pick[2]}} & s3_other)
          | ({32{s1_pick[3]}} & s3_pixel)
          | ({32{s1_pick[4]}} & meta_read_data[63:32])
          | ({32{s1_pick[5]}} & meta_read_data[31:0]);
  end

  fcu_bank_slot_update u_slot_update (
    .pixel          (pixel),
    .coverage       (s1_coverage),
    .clear_mask     (s1_clear_mask),
    .additive       (s1_additive),
    .next_pixel     (next_pixel),
    .evict          (update_evict),
    .slot           (update_slot),
    .freed          (update_freed),
    .evict_coverage (update_evict_coverage),
    .evict_additive (update_evict_additive)
  );

  assign s1_evict = s1_valid && !s1_empty && update_evict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_empty <= 1'b0;
      s2_freed <= '0;
    end else begin
      s2_valid <= s1_valid && !s1_empty;
      s2_empty <= s1_valid && s1_empty;
      s2_freed <= (s1_valid && !s1_empty) ? update_freed : 3'd0;
    end
  end

  // No enable here, because it would sit at the end of the cycle-1 loop
  always_ff @(posedge clk) begin
    s2_pixel <= next_pixel;
    s2_other <= other;
    s2_quad <= s1_quad;
    s2_color <= s1_color;
    s2_slot <= update_slot;
    s2_evict <= update_evict;
    s2_evict_coverage <= update_evict_coverage;
    s2_evict_additive <= update_evict_additive;
  end

  // Cycle 2
  assign meta_write = s2_valid;
  assign meta_write_addr = s2_quad[7:1];
  assign meta_write_data = s2_quad[0] ? {s2_pixel, s2_other} : {s2_other, s2_pixel};

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_evict <= 1'b0;
    else
      s3_evict <= s2_valid && s2_evict;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_pixel <= s2_pixel;
      s3_other <= s2_other;
      s3_quad <= s2_quad;
      s3_color <= s2_color;
      s3_slot <= s2_slot;
      s3_evict_coverage <= s2_evict_coverage;
      s3_evict_additive <= s2_evict_additive;
    end
  end

  // Slot SRAM access: cycle 2, or cycle 3 of an eviction while the bubble is in cycle 2
  always_comb begin
    slot_enable = '0;
    slot_write = '0;
    if (s3_evict) begin
      slot_enable[s3_slot] = 1'b1;
      slot_write[s3_slot] = 1'b1;
    end else if (s2_valid) begin
      slot_enable[s2_slot] = 1'b1;
      slot_write[s2_slot] = !s2_evict;
    end
  end

  assign slot_addr = s3_evict ? s3_quad : s2_quad;
  assign slot_write_data = s3_evict ? s3_color : s2_color;

  assign tile_read = s3_evict;
  assign tile_read_addr = s3_quad;
  assign evict_load = s3_evict;
  assign evict_slot = s3_slot;
  assign evict_coverage = s3_evict_coverage;
  assign evict_additive = s3_evict_additive;
  assign evict_quad = s3_quad;

  assign empty_event = s2_empty;
  assign occluded_event = s2_freed;
  assign evict_event = s2_valid && s2_evict;
  assign idle = !s0_valid && !replay && !s1_valid && !s2_valid && !s3_evict;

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

  // Pipeline checks
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(s3_evict && s2_valid));
      assert (!(queue_pop && !accept_enable));
    end
  end
`endif

endmodule
