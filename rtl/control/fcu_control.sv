// Register slave, settings and counter crossings, and discard counters
module fcu_control (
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
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        settings_valid,
  output logic [31:0] clear_color,
  output logic        occlusion_enable,
  output logic        resolve_sample0,
  input  logic [3:0]  event_empty,
  input  logic [11:0] event_occluded,
  input  logic [3:0]  event_evict,
  input  logic        status_tile_open,
  input  logic        status_busy,
  input  logic        status_stall
);

  logic [31:0] fabric_clear_color;
  logic [1:0]  fabric_mode;
  logic        settings_written;
  logic        core_alive;
  logic        command_idle;
  logic        read_capture;
  logic [31:0] read_value;
  logic        command_start;
  logic        command_read;
  logic [1:0]  command_index;
  logic [31:0] command_value;
  logic [2:0]  counter_load;
  logic [31:0] load_value;
  logic [31:0] discard_empty;
  logic [31:0] discard_occluded;
  logic [31:0] evictions;
  logic [1:0]  core_status;
  logic [1:0]  fabric_status;
  logic        core_stall;
  logic        fabric_stall;

  fcu_control_slave u_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata),
    .clear_color      (fabric_clear_color),
    .mode             (fabric_mode),
    .settings_written (settings_written),
    .core_alive       (core_alive),
    .command_idle     (command_idle),
    .read_capture     (read_capture),
    .read_value       (read_value),
    .command_start    (command_start),
    .command_read     (command_read),
    .command_index    (command_index),
    .command_value    (command_value),
    .status           ({fabric_stall, fabric_status})
  );

  fcu_control_settings u_settings (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .fabric_clear_color (fabric_clear_color),
    .fabric_mode        (fabric_mode),
    .settings_written   (settings_written),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .settings_valid     (settings_valid),
    .clear_color        (clear_color),
    .occlusion_enable   (occlusion_enable),
    .resolve_sample0    (resolve_sample0)
  );

  fcu_control_command u_command (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .command_start    (command_start),
    .command_read     (command_read),
    .command_index    (command_index),
    .command_value    (command_value),
    .command_idle     (command_idle),
    .read_capture     (read_capture),
    .read_value       (read_value),
    .core_alive       (core_alive),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .discard_empty    (discard_empty),
    .discard_occluded (discard_occluded),
    .evictions        (evictions),
    .counter_load     (counter_load),
    .load_value       (load_value)
  );

  fcu_control_counters u_counters (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .event_empty      (event_empty),
    .event_occluded   (event_occluded),
    .event_evict      (event_evict),
    .counter_load     (counter_load),
    .load_value       (load_value),
    .discard_empty    (discard_empty),
    .discard_occluded (discard_occluded),
    .evictions        (evictions)
  );

  // Status crossing. We register the status bits in the core domain first,
  // so each synchronizer samples one flop and never a glitch of the logic
  // that drives the ports.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_status <= 2'b00;
    end else begin
      core_status <= {status_busy, status_tile_open};
    end
  end

  fcu_sync #(.WIDTH(2)) u_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_status),
    .q     (fabric_status)
  );

  // Stall bit, crossed like the status bits. frag_valid has no meaning during a core reset,
  // while frag_ready is held low, so the register stays clear until the core leaves reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_stall <= 1'b0;
    end else begin
      core_stall <= status_stall;
    end
  end

  fcu_sync #(.WIDTH(1)) u_stall_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_stall),
    .q     (fabric_stall)
  );

endmodule
