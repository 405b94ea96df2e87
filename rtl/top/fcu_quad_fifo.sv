// The quad FIFO keeps 64 quads in three 64x64 register files and hands them
// out through a two-entry prefetch stage, which also registers the SRAM output.
// A read is issued whenever the prefetch stage and the read in flight leave a
// place for it, counting a pop in the same cycle, so one quad per cycle keeps
// flowing. While nothing is stored behind the prefetch stage, a pushed quad
// goes straight into it and skips the SRAMs.
module fcu_quad_fifo (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [187:0] push_data,

  input  logic         pop,
  output logic         head_valid,
  output logic [187:0] head_data
);

  localparam int DEPTH = 64;

  logic [6:0]   stored_count;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         read_pending;
  logic [191:0] write_word;
  logic [191:0] read_word;

  logic         tail_valid;
  logic [187:0] tail_data;

  logic         stage_full;
  logic         stage_room;
  logic         bypass;
  logic         sram_write;
  logic         sram_read;
  logic         incoming_valid;
  logic [187:0] incoming_data;
  logic         head_take_tail;
  logic         head_take_incoming;
  logic         tail_take_incoming;

  // Prefetch room
  assign stage_full = head_valid & (tail_valid | read_pending);
  assign stage_room = !stage_full | pop;

  // Bypass, write and read
  assign bypass = push_valid & (stored_count == '0) & !read_pending & stage_room;
  assign sram_write = push_valid & !bypass;
  assign sram_read = (stored_count != '0) & stage_room;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stored_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      stored_count <= stored_count + 7'(sram_write) - 7'(sram_read);
      write_pointer <= write_pointer + 6'(sram_write);
      read_pointer <= read_pointer + 6'(sram_read);
      read_pending <= sram_read;
    end
  end

  // Storage
  assign write_word = {4'b0, push_data};

  for (genvar word = 0; word < 3; word++) begin : g_word
    fcu_regfile_64x64 u_regfile (
      .clk         (clk),
      .test_enable (scan_en),
      .wen   (sram_write),
      .waddr (write_pointer),
      .wdata (write_word[64*word +: 64]),
      .ren   (sram_read),
      .raddr (read_pointer),
      .rdata (read_word[64*word +: 64])
    );
  end

  // Prefetch stage
  assign incoming_valid = read_pending | bypass;
  assign incoming_data = read_pending ? read_word[187:0] : push_data;

  assign head_take_tail = pop & tail_valid;
  assign head_take_incoming = pop ? !tail_valid : !head_valid;
  assign tail_take_incoming = pop ? tail_valid : head_valid & !tail_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid | incoming_valid;
      tail_valid <= tail_valid & incoming_valid;
    end else begin
      head_valid <= head_valid | incoming_valid;
      tail_valid <= tail_valid | (head_valid & incoming_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take_tail)
      head_data <= tail_data;
    else if (head_take_incoming)
      head_data <= incoming_data;
  end

  always_ff @(posedge clk) begin
    if (tail_take_incoming)
      tail_data <= incoming_data;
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
      a_sram_overflow: assert (!sram_write || stored_count < 7'(DEPTH))
        else $error("quad FIFO written while full");
      a_prefetch_overflow: assert (!(incoming_valid && !pop && head_valid && tail_valid))
        else $error("prefetch stage overflow");
      a_pop_empty: assert (!pop || head_valid)
        else $error("pop from an empty prefetch stage");
      a_read_collision: assert (!(sram_write && sram_read && write_pointer == read_pointer))
        else $error("quad FIFO read and write of one word at one edge");
    end
  end
`endif

endmodule
