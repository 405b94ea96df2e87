// The tile sequencer holds distribution from the tile-end quad until the
// join has written the tile's last resolved quad. It starts the drain once
// every bank has run five cycles without a stall after the credit of its
// tile-end fragment, which is when that fragment has committed, and once a
// resolved-tile buffer is free.
module fcu_tile_sequencer (
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       pop,
  input  logic       pop_tile_end,
  input  logic [3:0] end_credit,
  input  logic [3:0] bank_frag_stall,

  input  logic       buffer_free,
  input  logic       tile_drained,

  output logic       tile_pending,
  output logic       drain_allocate,
  output logic [3:0] bank_drain_start,
  output logic       status_tile_open
);

  localparam int COMMIT_CYCLES = 5;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_COMMIT,
    SEQ_BUFFER,
    SEQ_DRAIN
  } sequencer_state_t;

  sequencer_state_t state;

  logic [3:0]      stall_in;
  logic [3:0]      end_seen;
  logic [3:0][2:0] settle_count;
  logic [3:0]      settled;
  logic            all_settled;

  // Commit count per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        stall_in[bank] <= 1'b0;
      else
        stall_in[bank] <= bank_frag_stall[bank];
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n || drain_allocate)
        end_seen[bank] <= 1'b0;
      else if (end_credit[bank])
        end_seen[bank] <= 1'b1;
    end

    assign settled[bank] = settle_count[bank] == 3'(COMMIT_CYCLES);

    always_ff @(posedge clk) begin
      if (!core_rst_n || drain_allocate)
        settle_count[bank] <= '0;
      else if (end_seen[bank] && !stall_in[bank] && !settled[bank])
        settle_count[bank] <= settle_count[bank] + 3'd1;
    end

  end

  assign all_settled = &settled;

  // Tile state
  assign drain_allocate = buffer_free & ((state == SEQ_BUFFER) | ((state == SEQ_COMMIT) & all_settled));
  assign tile_pending = state != SEQ_IDLE;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE:
          if (pop_tile_end)
            state <= SEQ_COMMIT;
        SEQ_COMMIT:
          if (drain_allocate)
            state <= SEQ_DRAIN;
          else if (all_settled)
            state <= SEQ_BUFFER;
        SEQ_BUFFER:
          if (drain_allocate)
            state <= SEQ_DRAIN;
        SEQ_DRAIN:
          if (tile_drained)
            state <= SEQ_IDLE;
        default:
          state <= SEQ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bank_drain_start <= '0;
    else
      bank_drain_start <= {4{drain_allocate}};
  end

  // A tile is open from its first distributed quad until its drain starts.
  always_ff @(posedge clk) begin
    if (!core_rst_n || drain_allocate)
      status_tile_open <= 1'b0;
    else if (pop)
      status_tile_open <= 1'b1;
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
      a_drain_end: assert (!tile_drained || state == SEQ_DRAIN)
        else $error("tile drained outside a drain");
      a_end_credit: assert (!(|end_credit) || state == SEQ_COMMIT)
        else $error("tile-end credit outside the commit wait");
    end
  end
`endif

endmodule
