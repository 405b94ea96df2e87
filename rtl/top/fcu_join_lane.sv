// One bank's drained pixel: boundary register, MSAA resolve and a
// three-entry join queue. The queue depth is the bank's drain credit count,
// so a bank that keeps to its credits can never overflow it.
module fcu_join_lane (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         drain_valid,
  input  logic [127:0] drain_color,
  input  logic         drain_last,
  input  logic         resolve_sample0,

  input  logic         take,
  output logic         head_valid,
  output logic [31:0]  head_color,
  output logic         head_last
);

  localparam int ENTRIES = 3;

  logic         pixel_valid;
  logic [127:0] pixel_color;
  logic         pixel_last;
  logic [31:0]  average;
  logic [31:0]  resolved;

  logic [32:0] entry [ENTRIES];
  logic [32:0] head_entry;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  count;

  // Boundary register
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= drain_valid;
  end

  always_ff @(posedge clk) begin
    pixel_color <= drain_color;
    pixel_last <= drain_last;
  end

  // Resolve, rounded to nearest
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [9:0] sum;

    assign sum = 10'(pixel_color[8*channel +: 8])
               + 10'(pixel_color[32 + 8*channel +: 8])
               + 10'(pixel_color[64 + 8*channel +: 8])
               + 10'(pixel_color[96 + 8*channel +: 8])
               + 10'd2;
    assign average[8*channel +: 8] = sum[9:2];
  end

  assign resolved = resolve_sample0 ? pixel_color[31:0] : average;

  // Join queue
  always_ff @(posedge clk) begin
    if (pixel_valid)
      entry[write_index] <= {pixel_last, resolved};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (pixel_valid)
        write_index <= (write_index == 2'(ENTRIES - 1)) ? 2'd0 : write_index + 2'd1;
      if (take)
        read_index <= (read_index == 2'(ENTRIES - 1)) ? 2'd0 : read_index + 2'd1;
      count <= count + 2'(pixel_valid) - 2'(take);
    end
  end

  assign head_valid = count != '0;
  assign head_entry = entry[read_index];
  assign head_color = head_entry[31:0];
  assign head_last = head_entry[32];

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
      a_queue_overflow: assert (!pixel_valid || count < 2'(ENTRIES))
        else $error("join queue overflow");
      a_queue_underflow: assert (!take || head_valid)
        else $error("join queue read while empty");
    end
  end
`endif

endmodule
