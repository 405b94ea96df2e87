// Discard and eviction counters in the core domain. The four banks' events
// are summed by a small adder tree into registered increments, which the
// counters add in the next cycle, wrapping at 2^32. Every event therefore
// lands either before a load (overwritten) or after it (added).
module fcu_control_counters (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [3:0]  event_empty,
  input  logic [11:0] event_occluded,
  input  logic [3:0]  event_evict,
  input  logic [2:0]  counter_load,
  input  logic [31:0] load_value,
  output logic [31:0] discard_empty,
  output logic [31:0] discard_occluded,
  output logic [31:0] evictions
);

  // Adder tree
  logic [2:0] empty_sum;
  logic [4:0] occluded_sum;
  logic [2:0] evict_sum;
  logic [3:0] occluded_low;
  logic [3:0] occluded_high;

  assign empty_sum = 3'(event_empty[0]) + 3'(event_empty[1]) + 3'(event_empty[2]) + 3'(event_empty[3]);
  assign occluded_low = 4'(event_occluded[2:0]) + 4'(event_occluded[5:3]);
  assign occluded_high = 4'(event_occluded[8:6]) + 4'(event_occluded[11:9]);
  assign occluded_sum = 5'(occluded_low) + 5'(occluded_high);
  assign evict_sum = 3'(event_evict[0]) + 3'(event_evict[1]) + 3'(event_evict[2]) + 3'(event_evict[3]);

  // Registered increments
  logic [2:0] empty_increment;
  logic [4:0] occluded_increment;
  logic [2:0] evict_increment;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      empty_increment <= '0;
      occluded_increment <= '0;
      evict_increment <= '0;
    end else begin
      empty_increment <= empty_sum;
      occluded_increment <= occluded_sum;
      evict_increment <= evict_sum;
    end
  end

  // Counters
  fcu_control_counter u_empty (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .increment  (5'(empty_increment)),
    .load       (counter_load[0]),
    .load_value (load_value),
    .count      (discard_empty)
  );

  fcu_control_counter u_occluded (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .increment  (occluded_increment),
    .load       (counter_load[1]),
    .load_value (load_value),
    .count      (discard_occluded)
  );

  fcu_control_counter u_evict (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .increment  (5'(evict_increment)),
    .load       (counter_load[2]),
    .load_value (load_value),
    .count      (evictions)
  );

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

  single_load: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed) $onehot0(counter_load));
`endif

endmodule
