// Bank partition: it owns pixel position p of every quad, keeps up to four pending fragments per pixel
// and blends what survives into the 4-sample tile color when the tile drains. Fragments arrive against
// credits into a four-entry queue and commit through the slot update pipeline; evictions and the drain
// share one blender through the drain's lane 0. After reset we zero the metadata SRAM and then grant the
// four queue entries.
module fcu_bank #(
  parameter int BLEND_SAMPLES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frag_valid,
  input  logic [7:0]   frag_quad,
  input  logic [31:0]  frag_color,
  input  logic [3:0]   frag_coverage,
  input  logic         frag_additive,
  input  logic         frag_tile_end,
  output logic         frag_credit,
  output logic         frag_stall,

  input  logic         drain_start,
  output logic         drain_valid,
  output logic [127:0] drain_color,
  output logic         drain_last,
  input  logic         drain_credit,

  input  logic [31:0]  clear_color,
  input  logic         occlusion_enable,

  output logic         event_empty,
  output logic [2:0]   event_occluded,
  output logic         event_evict,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int WIDTH = 32 * BLEND_SAMPLES;

  // Boundary registers
  logic         bank_rst_n;
  logic         in_valid;
  logic [45:0]  in_fragment;
  logic         in_drain_start;
  logic         in_drain_credit;
  logic [31:0]  tile_clear_color;
  logic         tile_occlusion_enable;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      in_valid <= 1'b0;
      in_drain_start <= 1'b0;
      in_drain_credit <= 1'b0;
    end else begin
      in_valid <= frag_valid;
      in_drain_start <= drain_start;
      in_drain_credit <= drain_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_fragment <= {frag_tile_end, frag_additive, frag_coverage, frag_color, frag_quad};
    tile_clear_color <= clear_color;
    tile_occlusion_enable <= occlusion_enable;
  end

  // Metadata clear and credit grant after reset
  logic        clearing;
  logic [6:0]  clear_addr;
  logic [2:0]  grants_left;
  logic        grant;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      grants_left <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127) begin
        clearing <= 1'b0;
        grants_left <= 3'd4;
      end
    end else if (grant) begin
      grants_left <= grants_left - 3'd1;
    end
  end

  assign grant = grants_left != 3'd0;

  // Input queue
  logic        queue_valid;
  logic [45:0] queue_head;
  logic        queue_pop;

  fcu_bank_queue #(
    .WIDTH (46)
  ) u_queue (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .push      (in_valid),
    .push_data (in_fragment),
    .pop       (queue_pop),
    .not_empty (queue_valid),
    .head      (queue_head)
  );

  // Tile state
  logic tile_closed;
  logic tile_end_taken;
  logic drain_pending;
  logic drain_begin;
  logic drain_active;
  logic drain_done;
  logic accept_enable;
  logic pipeline_idle;
  logic evict_idle;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      tile_closed <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      if (tile_end_taken)
        tile_closed <= 1'b1;
      else if (drain_done)
        tile_closed <= 1'b0;

      if (in_drain_start)
        drain_pending <= 1'b1;
      else if (drain_begin)
        drain_pending <= 1'b0;
    end
  end

  // No fragment moves while the grant pulses run, so a pop never shares a credit pulse with a grant
  assign accept_enable = !clearing && !grant && !tile_closed && !drain_pending && !drain_active;

  // The walk waits until every fragment and eviction write-back has finished
  assign drain_begin = drain_pending && pipeline_idle && evict_idle && !drain_active && !clearing;

  // Fragment pipeline
  logic [3:0]   busy_valid;
  logic [31:0]  busy_quad;
  logic         stall;
  logic         pipe_meta_read;
  logic [6:0]   pipe_meta_read_addr;
  logic         pipe_meta_write;
  logic [6:0]   pipe_meta_write_addr;
  logic [63:0]  pipe_meta_write_data;
  logic [3:0]   pipe_slot_enable;
  logic [3:0]   pipe_slot_write;
  logic [7:0]   pipe_slot_addr;
  logic [31:0]  pipe_slot_write_data;
  logic         tile_read;
  logic [7:0]   tile_read_addr;
  logic         evict_load;
  logic [1:0]   evict_slot;
  logic [3:0]   evict_coverage;
  logic         evict_additive;
  logic [7:0]   evict_quad;
  logic         empty_event;
  logic [2:0]   occluded_event;
  logic         evict_event;
  logic [63:0]  meta_read_data;

  fcu_bank_pipeline u_pipeline (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .occlusion_enable (tile_occlusion_enable),
    .queue_valid      (queue_valid),
    .queue_head       (queue_head),
    .accept_enable    (accept_enable),
    .queue_pop        (queue_pop),
    .tile_end_taken   (tile_end_taken),
    .stall            (stall),
    .busy_valid       (busy_valid),
    .busy_quad        (busy_quad),
    .meta_read        (pipe_meta_read),
    .meta_read_addr   (pipe_meta_read_addr),
    .meta_read_data   (meta_read_data),
    .meta_write       (pipe_meta_write),
    .meta_write_addr  (pipe_meta_write_addr),
    .meta_write_data  (pipe_meta_write_data),
    .slot_enable      (pipe_slot_enable),
    .slot_write       (pipe_slot_write),
    .slot_addr        (pipe_slot_addr),
    .slot_write_data  (pipe_slot_write_data),
    .tile_read        (tile_read),
    .tile_read_addr   (tile_read_addr),
    .evict_load       (evict_load),
    .evict_slot       (evict_slot),
    .evict_coverage   (evict_coverage),
    .evict_additive   (evict_additive),
    .evict_quad       (evict_quad),
    .empty_event      (empty_event),
    .occluded_event   (occluded_event),
    .evict_event      (evict_event),
    .idle             (pipeline_idle)
  );

  // Eviction unit
  logic [127:0]     slot_read_data;
  logic [127:0]     tile_read_data;
  logic [7:0]       flag_addr;
  logic             flag_value;
  logic             lane_evict_load;
  logic [31:0]      lane_evict_source;
  logic [3:0]       lane_evict_coverage;
  logic             lane_evict_additive;
  logic [127:0]     lane_evict_tile;
  logic             result_valid;
  logic [WIDTH-1:0] result_color;
  logic [5:0]       result_tag;
  logic             tile_write;
  logic [7:0]       tile_write_addr;
  logic [127:0]     tile_write_data;
  logic             drain_fetch;
  logic [7:0]       drain_fetch_quad;

  assign flag_addr = drain_active ? drain_fetch_quad : tile_read_addr;

  fcu_bank_evict #(
    .BLEND_SAMPLES (BLEND_SAMPLES)
  ) u_evict (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .clear_color       (tile_clear_color),
    .flags_clear       (drain_done),
    .flag_addr         (flag_addr),
    .flag_value        (flag_value),
    .tile_read         (tile_read),
    .load              (evict_load),
    .load_slot         (evict_slot),
    .load_coverage     (evict_coverage),
    .load_additive     (evict_additive),
    .load_quad         (evict_quad),
    .slot_read_data    (slot_read_data),
    .tile_read_data    (tile_read_data),
    .lane_load         (lane_evict_load),
    .lane_source       (lane_evict_source),
    .lane_coverage     (lane_evict_coverage),
    .lane_additive     (lane_evict_additive),
    .lane_tile         (lane_evict_tile),
    .result_valid      (result_valid && result_tag[5]),
    .result_half       (result_tag[2]),
    .result_color      (result_color),
    .tile_write        (tile_write),
    .tile_write_addr   (tile_write_addr),
    .tile_write_data   (tile_write_data),
    .busy_valid        (busy_valid),
    .busy_quad         (busy_quad),
    .idle              (evict_idle)
  );

  // Drain, and the blender's operands for evictions too
  logic                        drain_meta_read;
  logic [6:0]                  drain_meta_read_addr;
  logic                        drain_meta_zero;
  logic [6:0]                  drain_meta_zero_addr;
  logic                        blend_valid;
  logic [WIDTH-1:0]            blend_destination;
  logic [31:0]                 blend_source;
  logic [18*BLEND_SAMPLES-1:0] blend_single;
  logic [18*BLEND_SAMPLES-1:0] blend_triple;
  logic [BLEND_SAMPLES-1:0]    blend_coverage;
  logic [5:0]                  blend_tag;

  fcu_bank_drain #(
    .BLEND_SAMPLES (BLEND_SAMPLES)
  ) u_drain (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .start             (drain_begin),
    .active            (drain_active),
    .done              (drain_done),
    .clear_color       (tile_clear_color),
    .fetch             (drain_fetch),
    .fetch_quad        (drain_fetch_quad),
    .meta_read         (drain_meta_read),
    .meta_read_addr    (drain_meta_read_addr),
    .meta_read_data    (meta_read_data),
    .slot_read_data    (slot_read_data),
    .tile_read_data    (tile_read_data),
    .flag_value        (flag_value),
    .meta_zero         (drain_meta_zero),
    .meta_zero_addr    (drain_meta_zero_addr),
    .evict_load        (lane_evict_load),
    .evict_source      (lane_evict_source),
    .evict_coverage    (lane_evict_coverage),
    .evict_additive    (lane_evict_additive),
    .evict_tile        (lane_evict_tile),
    .blend_valid       (blend_valid),
    .blend_destination (blend_destination),
    .blend_source      (blend_source),
    .blend_single      (blend_single),
    .blend_triple      (blend_triple),
    .blend_coverage    (blend_coverage),
    .blend_tag         (blend_tag),
    .result_valid      (result_valid && !result_tag[5]),
    .result_color      (result_color),
    .result_tag        (result_tag[4:0]),
    .credit            (in_drain_credit),
    .drain_valid       (drain_valid),
    .drain_color       (drain_color),
    .drain_last        (drain_last)
  );

  // Blender, shared by evictions and the drain, which never run together
  fcu_bank_blender #(
    .BLEND_SAMPLES (BLEND_SAMPLES),
    .TAG_WIDTH     (6)
  ) u_blender (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .in_valid       (blend_valid),
    .in_destination (blend_destination),
    .in_source      (blend_source),
    .in_single      (blend_single),
    .in_triple      (blend_triple),
    .in_coverage    (blend_coverage),
    .in_tag         (blend_tag),
    .out_valid      (result_valid),
    .out_color      (result_color),
    .out_tag        (result_tag)
  );

  // Metadata SRAM
  logic        meta_write;
  logic [6:0]  meta_write_addr;
  logic [63:0] meta_write_data;
  logic        meta_read;
  logic [6:0]  meta_read_addr;

  assign meta_write = clearing || drain_meta_zero || pipe_meta_write;
  assign meta_write_addr = clearing ? clear_addr : (drain_meta_zero ? drain_meta_zero_addr : pipe_meta_write_addr);
  assign meta_write_data = pipe_meta_write ? pipe_meta_write_data : 64'd0;
  assign meta_read = pipe_meta_read || drain_meta_read;
  assign meta_read_addr = drain_active ? drain_meta_read_addr : pipe_meta_read_addr;

  fcu_regfile_128x64 u_meta (
    .clk         (clk),
    .test_enable (scan_en),
    .wen   (meta_write),
    .waddr (meta_write_addr),
    .wdata (meta_write_data),
    .ren   (meta_read),
    .raddr (meta_read_addr),
    .rdata (meta_read_data)
  );

  // Slot color SRAMs
  logic [7:0] slot_addr;

  assign slot_addr = drain_active ? drain_fetch_quad : pipe_slot_addr;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    fcu_ram_256x32 u_color (
      .clk         (clk),
      .test_enable (scan_en),
      .ce    (pipe_slot_enable[slot] || drain_fetch),
      .we    (pipe_slot_write[slot]),
      .addr  (slot_addr),
      .wdata (pipe_slot_write_data),
      .rdata (slot_read_data[32*slot +: 32])
    );
  end

  // Tile color SRAM
  logic [7:0] tile_addr;

  always_comb begin
    if (drain_active)
      tile_addr = drain_fetch_quad;
    else if (tile_read)
      tile_addr = tile_read_addr;
    else
      tile_addr = tile_write_addr;
  end

  fcu_ram_256x128 u_tile (
    .clk         (clk),
    .test_enable (scan_en),
    .ce    (tile_read || tile_write || drain_fetch),
    .we    (tile_write),
    .addr  (tile_addr),
    .wdata (tile_write_data),
    .rdata (tile_read_data)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      frag_credit <= 1'b0;
      frag_stall <= 1'b0;
      event_empty <= 1'b0;
      event_occluded <= '0;
      event_evict <= 1'b0;
    end else begin
      frag_credit <= queue_pop || grant;
      frag_stall <= stall;
      event_empty <= empty_event;
      event_occluded <= occluded_event;
      event_evict <= evict_event;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Checks start once the reset has been low for eight cycles in a row. Gate-level runs
  // begin from random states, and the reset synchroniser and the registers behind it can
  // show a few low cycles from that start before the real reset arrives.
  logic [3:0] reset_low_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (bank_rst_n)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (!bank_rst_n && reset_low_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  // Shared resources are never claimed twice
  always @(posedge clk) begin
    if (bank_rst_n && checks_armed) begin
      assert (busy_valid[1] == (blend_valid && blend_tag[5]));
      assert (!(queue_pop && grant));
      assert (!(drain_active && (pipe_meta_write || pipe_slot_enable != 4'd0 || tile_read || tile_write)));
      assert (!(clearing && (pipe_meta_write || drain_meta_zero)));
    end
  end
`endif

endmodule
