// Eviction unit: it captures the evicted slot's color in cycle 3 while the tile color is read, and in
// cycle 4 loads drain lane 0 with it and the tile color (or the clear color while the pixel's
// tile-color-valid flag is clear), so the blend issues from cycle 5. We track the blend here only for
// the hazard check. The result is written back to the tile color SRAM in the next cycle that no
// eviction reads it. It also keeps the 256 flags.
module fcu_bank_evict #(
  parameter int BLEND_SAMPLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [31:0]                 clear_color,

  // Tile-color-valid flags
  input  logic                        flags_clear,
  input  logic [7:0]                  flag_addr,
  output logic                        flag_value,

  // Cycle 3 capture and tile color read
  input  logic                        tile_read,
  input  logic                        load,
  input  logic [1:0]                  load_slot,
  input  logic [3:0]                  load_coverage,
  input  logic                        load_additive,
  input  logic [7:0]                  load_quad,
  input  logic [127:0]                slot_read_data,
  input  logic [127:0]                tile_read_data,

  // Drain lane 0 and the blender
  output logic                        lane_load,
  output logic [31:0]                 lane_source,
  output logic [3:0]                  lane_coverage,
  output logic                        lane_additive,
  output logic [127:0]                lane_tile,
  input  logic                        result_valid,
  input  logic                        result_half,
  input  logic [32*BLEND_SAMPLES-1:0] result_color,

  // Write-back
  output logic                        tile_write,
  output logic [7:0]                  tile_write_addr,
  output logic [127:0]                tile_write_data,

  output logic [3:0]                  busy_valid,
  output logic [31:0]                 busy_quad,
  output logic                        idle
);

  logic [255:0] flags;
  logic         read_flag;

  logic         capture_valid;
  logic [31:0]  capture_source;
  logic [3:0]   capture_coverage;
  logic         capture_additive;
  logic [7:0]   capture_quad;

  logic         issue_valid;
  logic         issue_pass;
  logic [7:0]   issue_quad;
  logic         last_pass;

  logic         flight_valid;
  logic [7:0]   flight_quad;
  logic         result_final;

  logic         write_back_valid;
  logic [7:0]   write_back_quad;
  logic [127:0] write_back_data;

  // Flags
  always_ff @(posedge clk) begin
    if (!rst_n || flags_clear)
      flags <= '0;
    else if (tile_write)
      flags[write_back_quad] <= 1'b1;
  end

  assign flag_value = flags[flag_addr];

  always_ff @(posedge clk) begin
    if (tile_read)
      read_flag <= flag_value;
  end

  // Cycle 3: old slot color
  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      capture_source <= slot_read_data[32*load_slot +: 32];
      capture_coverage <= load_coverage;
      capture_additive <= load_additive;
      capture_quad <= load_quad;
    end
  end

  // Cycle 4: tile color, into lane 0
  assign lane_load = capture_valid;
  assign lane_source = capture_source;
  assign lane_coverage = capture_coverage;
  assign lane_additive = capture_additive;
  assign lane_tile = read_flag ? tile_read_data : {4{clear_color}};

  always_ff @(posedge clk) begin
    if (capture_valid)
      issue_quad <= capture_quad;
  end

  // Blender passes, which lane 0 issues in the cycles after its load
  generate
    if (BLEND_SAMPLES == 4) begin : g_one_pass
      assign last_pass = 1'b1;
      assign result_final = result_valid;
    end else begin : g_two_passes
      assign last_pass = issue_pass;
      assign result_final = result_valid && result_half;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_pass <= 1'b0;
    end else if (capture_valid) begin
      issue_valid <= 1'b1;
      issue_pass <= 1'b0;
    end else if (issue_valid) begin
      issue_valid <= !last_pass;
      issue_pass <= !last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_valid <= 1'b0;
    else if (issue_valid && last_pass)
      flight_valid <= 1'b1;
    else if (result_final)
      flight_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue_valid && last_pass)
      flight_quad <= issue_quad;
  end

  // Write-back, behind any eviction read of the same cycle
  generate
    if (BLEND_SAMPLES == 4) begin : g_result
      always_ff @(posedge clk) begin
        if (result_final)
          write_back_data <= result_color;
      end
    end else begin : g_result_halves
      logic [63:0] result_low;

      always_ff @(posedge clk) begin
        if (result_valid && !result_half)
          result_low <= result_color;
      end

      always_ff @(posedge clk) begin
        if (result_final)
          write_back_data <= {result_color, result_low};
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_back_valid <= 1'b0;
    else if (result_final)
      write_back_valid <= 1'b1;
    else if (tile_write)
      write_back_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_final)
      write_back_quad <= flight_quad;
  end

  assign tile_write = write_back_valid && !tile_read;
  assign tile_write_addr = write_back_quad;
  assign tile_write_data = write_back_data;

  assign busy_valid = {write_back_valid, flight_valid, issue_valid, capture_valid};
  assign busy_quad = {write_back_quad, flight_quad, issue_quad, capture_quad};
  assign idle = !capture_valid && !issue_valid && !flight_valid && !write_back_valid;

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

  // Evictions are at least two cycles apart, so one entry per step is enough
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(capture_valid && issue_valid && !last_pass));
      assert (!(issue_valid && last_pass && flight_valid && !result_final));
      assert (!(result_final && write_back_valid && !tile_write));
    end
  end
`endif

endmodule
