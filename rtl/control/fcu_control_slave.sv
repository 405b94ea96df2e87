// AHB-Lite slave and register file in the hclk domain. The address phase is
// decoded into a one-hot register select, and the data phase writes the
// settings registers or hands a counter load or read to the command channel.
// Every access is zero-wait except a counter read, which waits for the core's
// copy, and a counter write that finds the channel still busy.
module fcu_control_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic [31:0] clear_color,
  output logic [1:0]  mode,
  output logic        settings_written,

  input  logic        core_alive,
  input  logic        command_idle,
  input  logic        read_capture,
  input  logic [31:0] read_value,
  output logic        command_start,
  output logic        command_read,
  output logic [1:0]  command_index,
  output logic [31:0] command_value,

  input  logic [2:0]  status
);

  localparam int CLEAR_COLOR      = 0;
  localparam int MODE             = 1;
  localparam int DISCARD_EMPTY    = 2;
  localparam int DISCARD_OCCLUDED = 3;
  localparam int EVICTIONS        = 4;
  localparam int STATUS           = 5;

  // Address phase decode
  logic       transfer;
  logic       address_mapped;
  logic [5:0] address_select;
  logic [3:0] byte_lanes;
  logic [3:0] halfword_lanes;
  logic [3:0] address_lanes;

  assign transfer = ahb_sel && ahb_trans[1];
  assign address_mapped = transfer && ahb_addr[7:5] == 3'd0 && ahb_addr[4:2] <= 3'd5;
  assign address_select = address_mapped ? 6'd1 << ahb_addr[4:2] : 6'd0;

  assign byte_lanes = 4'd1 << ahb_addr[1:0];
  assign halfword_lanes = ahb_addr[1] ? 4'b1100 : 4'b0011;
  assign address_lanes = ahb_size == 3'd0 ? byte_lanes : (ahb_size == 3'd1 ? halfword_lanes : 4'b1111);

  // Data phase registers
  logic [5:0] phase_select;
  logic       phase_write;
  logic [3:0] phase_lanes;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_select <= '0;
      phase_write <= 1'b0;
      phase_lanes <= '0;
    end else if (ahb_ready) begin
      phase_select <= address_select;
      phase_write <= ahb_write;
      phase_lanes <= address_lanes;
    end
  end

  // Counter accesses
  logic counter_phase;
  logic counter_read_phase;
  logic counter_write_phase;
  logic read_done;
  logic read_wait;
  logic write_wait;
  logic phase_end;

  assign counter_phase = phase_select[DISCARD_EMPTY] || phase_select[DISCARD_OCCLUDED] || phase_select[EVICTIONS];
  assign counter_read_phase = counter_phase && !phase_write;
  assign counter_write_phase = counter_phase && phase_write;

  // Wait states
  assign read_wait = counter_read_phase && !read_done;
  assign write_wait = counter_write_phase && core_alive && !command_idle;
  assign phase_end = ahb_ready && !read_wait && !write_wait;

  assign ahb_readyout = !read_wait && !write_wait;
  assign ahb_resp = 1'b0;

  // A counter read that is sampled while the core is in reset, or that sees
  // the core go into reset while it waits, ends at once and returns zero.
  logic address_counter_read;

  assign address_counter_read = (address_select[DISCARD_EMPTY] || address_select[DISCARD_OCCLUDED] || address_select[EVICTIONS]) && !ahb_write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_done <= 1'b0;
    end else if (ahb_ready) begin
      read_done <= address_counter_read && !core_alive;
    end else if (read_wait && (read_capture || !core_alive)) begin
      read_done <= 1'b1;
    end
  end

  // Write data on the selected byte lanes
  logic [31:0] lane_mask;

  assign lane_mask = {{8{phase_lanes[3]}}, {8{phase_lanes[2]}}, {8{phase_lanes[1]}}, {8{phase_lanes[0]}}};

  // Settings registers
  logic write_end;

  assign write_end = phase_end && phase_write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_color <= 32'd0;
      mode <= 2'b01;
    end else begin
      if (write_end && phase_select[CLEAR_COLOR]) begin
        clear_color <= (clear_color & ~lane_mask) | (ahb_wdata & lane_mask);
      end
      if (write_end && phase_select[MODE] && phase_lanes[0]) begin
        mode <= ahb_wdata[1:0];
      end
    end
  end

  assign settings_written = write_end && (phase_select[CLEAR_COLOR] || phase_select[MODE]);

  // Counter commands
  logic load_start;
  logic read_start;

  assign load_start = counter_write_phase && phase_end && core_alive && command_idle;
  assign read_start = read_wait && core_alive && command_idle;

  assign command_start = load_start || read_start;
  assign command_read = !phase_write;
  assign command_index = phase_select[EVICTIONS] ? 2'd2 : (phase_select[DISCARD_OCCLUDED] ? 2'd1 : 2'd0);
  assign command_value = ahb_wdata & lane_mask;

  // Read data
  logic [31:0] clear_color_data;
  logic [31:0] mode_data;
  logic [31:0] counter_data;
  logic [31:0] status_data;

  assign clear_color_data = phase_select[CLEAR_COLOR] ? clear_color : 32'd0;
  assign mode_data = phase_select[MODE] ? {30'd0, mode} : 32'd0;
  assign counter_data = counter_phase ? read_value : 32'd0;
  assign status_data = phase_select[STATUS] ? {29'd0, status} : 32'd0;
  assign ahb_rdata = clear_color_data | mode_data | counter_data | status_data;

  // Handshake rules
  stall_holds_bus: assert property (@(posedge hclk) disable iff (!hresetn) ahb_readyout || !ahb_ready);
  ready_after_reset: assert property (@(posedge hclk) !$past(!hresetn) || ahb_readyout);
  select_one_hot: assert property (@(posedge hclk) disable iff (!hresetn) $onehot0(phase_select));
  write_never_lost: assert property (@(posedge hclk) disable iff (!hresetn) !(counter_write_phase && phase_end && core_alive) || command_start);

endmodule
