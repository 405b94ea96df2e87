// Rieti-FCU top: quad FIFO, distribution to the four banks, tile sequencing,
// MSAA resolve into two resolved-tile buffers and the writeback port. Every
// bank port is registered on both sides of the boundary, and the AHB-Lite
// registers and event counters sit in the control block.
module fcu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [127:0] frag_color,
  input  logic [15:0]  frag_coverage,
  input  logic [7:0]   frag_quad,
  input  logic         frag_additive,
  input  logic         frag_tile_end,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [127:0] wb_color,
  output logic [7:0]   wb_quad,
  output logic         wb_last,

  input  logic         ahb_sel,
  input  logic [7:0]   ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic core_rst_n;

  logic        settings_valid;
  logic [31:0] clear_color;
  logic        occlusion_enable;
  logic        resolve_sample0;

  logic         push_valid;
  logic [187:0] push_data;
  logic         head_valid;
  logic [187:0] head_data;
  logic         pop;
  logic         pop_tile_end;
  logic         banks_granted;
  logic         tile_resolve;
  logic [3:0]   end_credit;

  logic tile_pending;
  logic drain_allocate;
  logic buffer_free;
  logic fill_resolve;
  logic tile_drained;
  logic status_tile_open;
  logic status_busy;
  logic status_stall;

  logic         write_valid;
  logic [7:0]   write_quad;
  logic [127:0] write_color;

  logic [3:0]        bank_rst_n;
  logic [3:0]        bank_frag_valid;
  logic [3:0][7:0]   bank_frag_quad;
  logic [3:0][31:0]  bank_frag_color;
  logic [3:0][3:0]   bank_frag_coverage;
  logic [3:0]        bank_frag_additive;
  logic [3:0]        bank_frag_tile_end;
  logic [3:0]        bank_frag_credit;
  logic [3:0]        bank_frag_stall;
  logic [3:0]        bank_drain_start;
  logic [3:0]        bank_drain_valid;
  logic [3:0][127:0] bank_drain_color;
  logic [3:0]        bank_drain_last;
  logic [3:0]        bank_drain_credit;
  logic [3:0][31:0]  bank_clear_color;
  logic [3:0]        bank_occlusion_enable;
  logic [3:0]        bank_event_empty;
  logic [3:0][2:0]   bank_event_occluded;
  logic [3:0]        bank_event_evict;
  logic [3:0][3:0]   bank_scan_out;

  logic [3:0]  event_empty;
  logic [11:0] event_occluded;
  logic [3:0]  event_evict;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // Core reset
  fcu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Every bank registers its reset again before use.
  always_ff @(posedge clk) begin
    bank_rst_n <= {4{core_rst_n}};
  end

  // Fragment input and quad FIFO
  fcu_frag_input u_input (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .frag_valid       (frag_valid),
    .frag_ready       (frag_ready),
    .frag_color       (frag_color),
    .frag_coverage    (frag_coverage),
    .frag_quad        (frag_quad),
    .frag_additive    (frag_additive),
    .frag_tile_end    (frag_tile_end),
    .settings_valid   (settings_valid),
    .clear_color      (clear_color),
    .occlusion_enable (occlusion_enable),
    .resolve_sample0  (resolve_sample0),
    .banks_granted    (banks_granted),
    .quad_pop         (pop),
    .push_valid       (push_valid),
    .push_data        (push_data)
  );

  fcu_quad_fifo u_fifo (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // Distribution and tile sequencing
  fcu_distribute u_distribute (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .pop                   (pop),
    .pop_tile_end          (pop_tile_end),
    .tile_pending          (tile_pending),
    .end_credit            (end_credit),
    .banks_granted         (banks_granted),
    .tile_resolve          (tile_resolve),
    .bank_frag_credit      (bank_frag_credit),
    .bank_frag_valid       (bank_frag_valid),
    .bank_frag_quad        (bank_frag_quad),
    .bank_frag_color       (bank_frag_color),
    .bank_frag_coverage    (bank_frag_coverage),
    .bank_frag_additive    (bank_frag_additive),
    .bank_frag_tile_end    (bank_frag_tile_end),
    .bank_clear_color      (bank_clear_color),
    .bank_occlusion_enable (bank_occlusion_enable)
  );

  fcu_tile_sequencer u_sequencer (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .pop              (pop),
    .pop_tile_end     (pop_tile_end),
    .end_credit       (end_credit),
    .bank_frag_stall  (bank_frag_stall),
    .buffer_free      (buffer_free),
    .tile_drained     (tile_drained),
    .tile_pending     (tile_pending),
    .drain_allocate   (drain_allocate),
    .bank_drain_start (bank_drain_start),
    .status_tile_open (status_tile_open)
  );

  // Banks
  fcu_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .frag_valid       (bank_frag_valid[0]),
    .frag_quad        (bank_frag_quad[0]),
    .frag_color       (bank_frag_color[0]),
    .frag_coverage    (bank_frag_coverage[0]),
    .frag_additive    (bank_frag_additive[0]),
    .frag_tile_end    (bank_frag_tile_end[0]),
    .frag_credit      (bank_frag_credit[0]),
    .frag_stall       (bank_frag_stall[0]),
    .drain_start      (bank_drain_start[0]),
    .drain_valid      (bank_drain_valid[0]),
    .drain_color      (bank_drain_color[0]),
    .drain_last       (bank_drain_last[0]),
    .drain_credit     (bank_drain_credit[0]),
    .clear_color      (bank_clear_color[0]),
    .occlusion_enable (bank_occlusion_enable[0]),
    .event_empty      (bank_event_empty[0]),
    .event_occluded   (bank_event_occluded[0]),
    .event_evict      (bank_event_evict[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*0 +: 4]),
    .scan_out         (bank_scan_out[0])
  );

  fcu_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .frag_valid       (bank_frag_valid[1]),
    .frag_quad        (bank_frag_quad[1]),
    .frag_color       (bank_frag_color[1]),
    .frag_coverage    (bank_frag_coverage[1]),
    .frag_additive    (bank_frag_additive[1]),
    .frag_tile_end    (bank_frag_tile_end[1]),
    .frag_credit      (bank_frag_credit[1]),
    .frag_stall       (bank_frag_stall[1]),
    .drain_start      (bank_drain_start[1]),
    .drain_valid      (bank_drain_valid[1]),
    .drain_color      (bank_drain_color[1]),
    .drain_last       (bank_drain_last[1]),
    .drain_credit     (bank_drain_credit[1]),
    .clear_color      (bank_clear_color[1]),
    .occlusion_enable (bank_occlusion_enable[1]),
    .event_empty      (bank_event_empty[1]),
    .event_occluded   (bank_event_occluded[1]),
    .event_evict      (bank_event_evict[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*1 +: 4]),
    .scan_out         (bank_scan_out[1])
  );

  fcu_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .frag_valid       (bank_frag_valid[2]),
    .frag_quad        (bank_frag_quad[2]),
    .frag_color       (bank_frag_color[2]),
    .frag_coverage    (bank_frag_coverage[2]),
    .frag_additive    (bank_frag_additive[2]),
    .frag_tile_end    (bank_frag_tile_end[2]),
    .frag_credit      (bank_frag_credit[2]),
    .frag_stall       (bank_frag_stall[2]),
    .drain_start      (bank_drain_start[2]),
    .drain_valid      (bank_drain_valid[2]),
    .drain_color      (bank_drain_color[2]),
    .drain_last       (bank_drain_last[2]),
    .drain_credit     (bank_drain_credit[2]),
    .clear_color      (bank_clear_color[2]),
    .occlusion_enable (bank_occlusion_enable[2]),
    .event_empty      (bank_event_empty[2]),
    .event_occluded   (bank_event_occluded[2]),
    .event_evict      (bank_event_evict[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*2 +: 4]),
    .scan_out         (bank_scan_out[2])
  );

  fcu_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .frag_valid       (bank_frag_valid[3]),
    .frag_quad        (bank_frag_quad[3]),
    .frag_color       (bank_frag_color[3]),
    .frag_coverage    (bank_frag_coverage[3]),
    .frag_additive    (bank_frag_additive[3]),
    .frag_tile_end    (bank_frag_tile_end[3]),
    .frag_credit      (bank_frag_credit[3]),
    .frag_stall       (bank_frag_stall[3]),
    .drain_start      (bank_drain_start[3]),
    .drain_valid      (bank_drain_valid[3]),
    .drain_color      (bank_drain_color[3]),
    .drain_last       (bank_drain_last[3]),
    .drain_credit     (bank_drain_credit[3]),
    .clear_color      (bank_clear_color[3]),
    .occlusion_enable (bank_occlusion_enable[3]),
    .event_empty      (bank_event_empty[3]),
    .event_occluded   (bank_event_occluded[3]),
    .event_evict      (bank_event_evict[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*3 +: 4]),
    .scan_out         (bank_scan_out[3])
  );
  // Join, resolve and writeback
  fcu_join u_join (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .bank_drain_valid  (bank_drain_valid),
    .bank_drain_color  (bank_drain_color),
    .bank_drain_last   (bank_drain_last),
    .bank_drain_credit (bank_drain_credit),
    .resolve_sample0   (fill_resolve),
    .write_valid       (write_valid),
    .write_quad        (write_quad),
    .write_color       (write_color),
    .tile_drained      (tile_drained)
  );

  fcu_writeback u_writeback (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .drain_allocate   (drain_allocate),
    .allocate_resolve (tile_resolve),
    .buffer_free      (buffer_free),
    .fill_resolve     (fill_resolve),
    .write_valid      (write_valid),
    .write_quad       (write_quad),
    .write_color      (write_color),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_color         (wb_color),
    .wb_quad          (wb_quad),
    .wb_last          (wb_last),
    .status_busy      (status_busy)
  );

  // Fragment port held back
  assign status_stall = frag_valid & ~frag_ready;

  // Bank events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_empty <= '0;
      event_occluded <= '0;
      event_evict <= '0;
    end else begin
      event_empty <= bank_event_empty;
      event_occluded <= bank_event_occluded;
      event_evict <= bank_event_evict;
    end
  end

  // Registers and counters
  fcu_control u_control (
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
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .settings_valid   (settings_valid),
    .clear_color      (clear_color),
    .occlusion_enable (occlusion_enable),
    .resolve_sample0  (resolve_sample0),
    .event_empty      (event_empty),
    .event_occluded   (event_occluded),
    .event_evict      (event_evict),
    .status_tile_open (status_tile_open),
    .status_busy      (status_busy),
    .status_stall     (status_stall)
  );

endmodule
