// Two resolved-tile buffers, used in turn, and the writeback port. A buffer
// is taken when its tile's drain starts, filled by the join, read from quad 0
// to 255 once full, and freed when its quad 255 leaves the port. A read word
// waits on the SRAM output, which the macro holds while ce is low, until the
// tail of the two-entry output stage is empty. That keeps wb_ready away from
// the SRAM controls, and one quad per cycle still flows while it stays high.
module fcu_writeback (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         drain_allocate,
  input  logic         allocate_resolve,
  output logic         buffer_free,
  output logic         fill_resolve,

  input  logic         write_valid,
  input  logic [7:0]   write_quad,
  input  logic [127:0] write_color,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [127:0] wb_color,
  output logic [7:0]   wb_quad,
  output logic         wb_last,

  output logic         status_busy
);

  logic       allocate_index;
  logic       fill_index;
  logic       read_index;
  logic       free_index;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_full;
  logic [1:0] buffer_resolve;

  logic       [7:0]   read_quad;
  logic               read_at_last;
  logic               read_held;
  logic               held_index;
  logic       [7:0]   held_quad;
  logic [1:0] [127:0] read_color;

  logic         out_valid;
  logic         tail_valid;
  logic [127:0] tail_color;
  logic [7:0]   tail_quad;
  logic         tail_last;

  logic         transfer;
  logic         read_issue;
  logic         capture;
  logic         incoming_valid;
  logic [127:0] incoming_color;
  logic [7:0]   incoming_quad;
  logic         incoming_last;
  logic [127:0] color_if_ready;
  logic [127:0] color_if_waiting;
  logic [7:0]   quad_if_ready;
  logic [7:0]   quad_if_waiting;
  logic         last_if_ready;
  logic         last_if_waiting;

  // Buffer ownership
  assign buffer_free = !buffer_busy[allocate_index];
  assign fill_resolve = buffer_resolve[fill_index];
  assign status_busy = |buffer_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      allocate_index <= 1'b0;
      fill_index <= 1'b0;
    end else if (drain_allocate) begin
      allocate_index <= !allocate_index;
      fill_index <= allocate_index;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_allocate)
      buffer_resolve[allocate_index] <= allocate_resolve;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_state
    always_ff @(posedge clk) begin
      if (!core_rst_n)
        buffer_busy[buffer] <= 1'b0;
      else if (drain_allocate && allocate_index == 1'(buffer))
        buffer_busy[buffer] <= 1'b1;
      else if (transfer && wb_last && free_index == 1'(buffer))
        buffer_busy[buffer] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        buffer_full[buffer] <= 1'b0;
      else if (write_valid && write_quad == 8'd255 && fill_index == 1'(buffer))
        buffer_full[buffer] <= 1'b1;
      else if (read_issue && read_at_last && read_index == 1'(buffer))
        buffer_full[buffer] <= 1'b0;
    end
  end

  // Read side
  // The held word is captured only while the tail is empty, so a read may
  // follow it at once whatever wb_ready does.
  assign transfer = wb_valid & wb_ready;
  assign capture = read_held & !tail_valid;
  assign read_issue = buffer_full[read_index] & (!read_held | capture);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_index <= 1'b0;
      read_quad <= '0;
      read_at_last <= 1'b0;
      read_held <= 1'b0;
      free_index <= 1'b0;
    end else begin
      if (read_issue && read_at_last)
        read_index <= !read_index;
      if (read_issue)
        read_quad <= read_quad + 8'd1;
      if (read_issue)
        read_at_last <= read_quad == 8'd254;
      read_held <= read_issue | (read_held & !capture);
      if (transfer && wb_last)
        free_index <= !free_index;
    end
  end

  // A reset index keeps wb_quad and wb_last known while the port is idle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_index <= 1'b0;
      held_quad <= '0;
    end else if (read_issue) begin
      held_index <= read_index;
      held_quad <= read_quad;
    end
  end

  // Buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       fill_select;
    logic       read_select;
    logic [7:0] address;

    assign fill_select = write_valid & (fill_index == 1'(buffer));
    assign read_select = read_issue & (read_index == 1'(buffer));
    assign address = fill_select ? write_quad : read_quad;

    fcu_ram_256x128 u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce    (fill_select | read_select),
      .we    (fill_select),
      .addr  (address),
      .wdata (write_color),
      .rdata (read_color[buffer])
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

    always @(posedge clk) begin
      if (core_rst_n && checks_armed) begin
        a_port_conflict: assert (!(fill_select && read_select))
          else $error("resolved buffer %0d written and read at one edge", buffer);
        a_fill_owned: assert (!fill_select || (buffer_busy[buffer] && !buffer_full[buffer]))
          else $error("resolved buffer %0d written while not owned by a drain", buffer);
      end
    end
`endif
  end

  // Output stage
  assign incoming_valid = read_held;
  assign incoming_color = read_color[held_index];
  assign incoming_quad = held_quad;
  assign incoming_last = held_quad == 8'd255;

  // Without a valid head, both choices give the incoming word.
  assign color_if_ready = tail_valid ? tail_color : incoming_color;
  assign quad_if_ready = tail_valid ? tail_quad : incoming_quad;
  assign last_if_ready = tail_valid ? tail_last : incoming_last;
  assign color_if_waiting = out_valid ? wb_color : incoming_color;
  assign quad_if_waiting = out_valid ? wb_quad : incoming_quad;
  assign last_if_waiting = out_valid ? wb_last : incoming_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (transfer) begin
      out_valid <= tail_valid | incoming_valid;
      tail_valid <= 1'b0;
    end else begin
      out_valid <= out_valid | incoming_valid;
      tail_valid <= tail_valid | (out_valid & incoming_valid);
    end
  end

  always_ff @(posedge clk) begin
    wb_color <= wb_ready ? color_if_ready : color_if_waiting;
    wb_quad <= wb_ready ? quad_if_ready : quad_if_waiting;
    wb_last <= wb_ready ? last_if_ready : last_if_waiting;
  end

  always_ff @(posedge clk) begin
    if (!tail_valid) begin
      tail_color <= incoming_color;
      tail_quad <= incoming_quad;
      tail_last <= incoming_last;
    end
  end

  assign wb_valid = out_valid & core_rst_n;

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
      a_held_overwrite: assert (!read_issue || !read_held || capture)
        else $error("held read word overwritten before capture");
      a_allocate_free: assert (!drain_allocate || buffer_free)
        else $error("resolved buffer allocated while busy");
    end
  end
`endif

endmodule
