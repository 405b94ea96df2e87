// One drain lane: it holds a pixel's valid slots sorted oldest first with its 4-sample accumulator,
// and offers one blender pass at a time (a slot takes one pass at four samples, two at two samples).
// Results of all but the last slot return to the accumulator; the last slot's go to the reorder stage.
// Lane 0 also takes evictions, as a pixel of one slot whose result goes to the tile color write-back.
// A pixel loads while the lane is idle or in its last pass and is offered from the cycle after next,
// so the drain's operand register sees only the lane's own state, an eviction and the blender result.
module fcu_bank_drain_lane #(
  parameter int BLEND_SAMPLES = 4,
  parameter bit EVICTIONS = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        active,

  input  logic                        load,
  input  logic [1:0]                  load_index,
  input  logic [31:0]                 load_meta,
  input  logic [127:0]                load_colors,
  input  logic [127:0]                load_tile,
  input  logic                        evict_load,
  input  logic [31:0]                 evict_source,
  input  logic [3:0]                  evict_coverage,
  input  logic                        evict_additive,
  input  logic [127:0]                evict_tile,
  output logic                        free,
  output logic                        busy_next,

  // Operands after this edge
  output logic [32*BLEND_SAMPLES-1:0] next_destination,
  output logic                        next_from_result,
  output logic [31:0]                 next_source,
  output logic [17:0]                 next_triple,
  output logic [BLEND_SAMPLES-1:0]    next_coverage,
  output logic [BLEND_SAMPLES-1:0]    next_multiply,
  output logic                        next_evict,
  output logic                        next_last,
  output logic                        next_half,
  output logic [1:0]                  next_index,
  input  logic                        grant,

  input  logic                        result_valid,
  input  logic                        result_half,
  input  logic [32*BLEND_SAMPLES-1:0] result_color
);

  logic [127:0] sorted_color;
  logic [15:0]  sorted_coverage;
  logic [3:0]   sorted_additive;
  logic [17:0]  triple;
  logic [17:0]  second_triple;
  logic [1:0]   index;
  logic         evict;
  logic [2:0]   remaining;
  logic         pass;
  logic [127:0] accumulator;

  logic [71:0]  slot_triples;
  logic [127:0] load_color;
  logic [15:0]  load_coverage;
  logic [3:0]   load_additive;
  logic [2:0]   load_count;
  logic [17:0]  load_triple;
  logic [17:0]  load_second_triple;
  logic [17:0]  evict_triple;
  logic [17:0]  third_triple;

  logic         busy;
  logic         slot_done;
  logic         shift;
  logic         finishing;
  logic         take_evict;
  logic         evict_step;
  logic         fetch_step;

  logic [127:0] step_color;
  logic [15:0]  step_coverage;
  logic [3:0]   step_additive;
  logic [17:0]  step_second_triple;
  logic [2:0]   remaining_next;
  logic         pass_next;
  logic [3:0]   pass_coverage;
  logic [127:0] step_accumulator;
  logic [127:0] accumulator_held;
  logic [127:0] accumulator_next;

  // Oldest first: position k takes the valid slot of age k
  for (genvar slot = 0; slot < 4; slot++) begin : g_triple
    fcu_bank_triple u_triple (
      .alpha  (load_colors[32*slot+24 +: 8]),
      .triple (slot_triples[18*slot +: 18])
    );
  end

  always_comb begin
    load_triple = '0;
    load_second_triple = '0;
    load_color = '0;
    load_coverage = '0;
    load_additive = '0;
    load_count = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (load_meta[8*i+7] && load_meta[8*i +: 2] == 2'(k)) begin
          load_color[32*k +: 32] = load_color[32*k +: 32] | load_colors[32*i +: 32];
          load_coverage[4*k +: 4] = load_coverage[4*k +: 4] | load_meta[8*i+3 +: 4];
          load_additive[k] = load_additive[k] | load_meta[8*i+2];
        end
      end
      if (load_meta[8*i+7] && load_meta[8*i +: 2] == 2'd0)
        load_triple = load_triple | slot_triples[18*i +: 18];
      if (load_meta[8*i+7] && load_meta[8*i +: 2] == 2'd1)
        load_second_triple = load_second_triple | slot_triples[18*i +: 18];
      load_count = load_count + 3'(load_meta[8*i+7]);
    end
  end

  // The triples of the current and the next slot are registered, so that the adder for the slot after
  // them sits in front of a lane register only
  fcu_bank_triple u_evict_triple (
    .alpha  (evict_source[31:24]),
    .triple (evict_triple)
  );

  fcu_bank_triple u_third_triple (
    .alpha  (sorted_color[95:88]),
    .triple (third_triple)
  );

  // Pass control
  assign busy = remaining != 3'd0;
  assign slot_done = BLEND_SAMPLES == 4 || pass;
  assign shift = grant && slot_done;
  assign finishing = shift && remaining == 3'd1;
  assign free = !busy || finishing;
  assign busy_next = evict_load || (busy && !finishing);

  // A free lane copies the candidate pixel on every cycle and only remaining follows the load. The
  // step values leave out the fetched pixel, which is never offered in the cycle after its load.
  assign take_evict = EVICTIONS && !active;
  assign evict_step = free && take_evict;
  assign fetch_step = free && !take_evict;

  always_comb begin
    step_second_triple = second_triple;
    if (evict_step) begin
      step_color = {96'd0, evict_source};
      step_coverage = {12'd0, evict_coverage};
      step_additive = {3'd0, evict_additive};
      next_triple = evict_triple;
      next_evict = 1'b1;
      next_last = 1'b1;
    end else if (shift) begin
      step_color = {32'd0, sorted_color[127:32]};
      step_coverage = {4'd0, sorted_coverage[15:4]};
      step_additive = {1'b0, sorted_additive[3:1]};
      next_triple = second_triple;
      step_second_triple = third_triple;
      next_evict = evict;
      next_last = remaining == 3'd2;
    end else begin
      step_color = sorted_color;
      step_coverage = sorted_coverage;
      step_additive = sorted_additive;
      next_triple = triple;
      next_evict = evict;
      next_last = remaining == 3'd1;
    end
  end

  assign pass_next = (free || shift) ? 1'b0 : pass ^ grant;
  assign next_index = index;
  assign next_source = step_color[31:0];
  assign next_half = pass_next;
  assign pass_coverage = step_coverage[3:0] & ~{4{step_additive[0]}};

  always_comb begin
    if (load)
      remaining_next = load_count;
    else if (evict_load)
      remaining_next = 3'd1;
    else if (shift)
      remaining_next = remaining - 3'd1;
    else
      remaining_next = remaining;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      pass <= 1'b0;
    end else begin
      remaining <= remaining_next;
      pass <= pass_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_step) begin
      sorted_color <= load_color;
      sorted_coverage <= load_coverage;
      sorted_additive <= load_additive;
      triple <= load_triple;
      second_triple <= load_second_triple;
      index <= load_index;
      evict <= 1'b0;
    end else begin
      sorted_color <= step_color;
      sorted_coverage <= step_coverage;
      sorted_additive <= step_additive;
      triple <= next_triple;
      second_triple <= step_second_triple;
      evict <= next_evict;
    end
  end

  // Accumulator
  assign step_accumulator = evict_step ? evict_tile : accumulator;
  assign accumulator_held = fetch_step ? load_tile : step_accumulator;

  generate
    if (BLEND_SAMPLES == 4) begin : g_full
      assign next_from_result = result_valid;
      assign accumulator_next = result_valid ? result_color : accumulator_held;
      assign next_destination = step_accumulator;
      assign next_coverage = step_coverage[3:0];
      assign next_multiply = pass_coverage;
    end else begin : g_halves
      always_comb begin
        accumulator_next = accumulator_held;
        if (result_valid && result_half)
          accumulator_next[127:64] = result_color;
        else if (result_valid)
          accumulator_next[63:0] = result_color;
      end

      assign next_from_result = result_valid && result_half == pass_next;
      assign next_destination = pass_next ? step_accumulator[127:64] : step_accumulator[63:0];
      assign next_coverage = pass_next ? step_coverage[3:2] : step_coverage[1:0];
      assign next_multiply = pass_next ? pass_coverage[3:2] : pass_coverage[1:0];
    end
  endgenerate

  always_ff @(posedge clk) begin
    accumulator <= accumulator_next;
  end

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

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!((load || evict_load) && !free));
      assert (!(load && evict_load));
      assert (!(evict_load && !take_evict));
      assert (!(load && take_evict));
      assert (!(free && result_valid));
      assert (!(grant && !busy));
    end
  end
`endif

endmodule
