// Self-checking top-level testbench of fcu
`timescale 1ns/1ps

module fcu_tb;
  import fcu_tb_model::*;

  // Clocks
  real   clk_period = 1.041666;
  real   hclk_period = 2.5;
  real   clk_skew;
  real   hclk_skew;
  logic  clk = 1'b0;
  logic  hclk = 1'b0;
  longint core_cycle = 0;
  realtime clk_drive_time = -1.0;
  realtime hclk_drive_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_skew = clk_period * 0.15;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts off phase so that its edges drift against clk
  initial begin
    hclk_skew = hclk_period * 0.12;
    #0.377;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // Design under test
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         frag_valid = 1'b0;
  logic         frag_ready;
  logic [127:0] frag_color = '0;
  logic [15:0]  frag_coverage = '0;
  logic [7:0]   frag_quad = '0;
  logic         frag_additive = 1'b0;
  logic         frag_tile_end = 1'b0;
  logic         wb_valid;
  logic         wb_ready = 1'b0;
  logic [127:0] wb_color;
  logic [7:0]   wb_quad;
  logic         wb_last;
  logic         ahb_sel = 1'b0;
  logic [7:0]   ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  fcu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_color    (frag_color),
    .frag_coverage (frag_coverage),
    .frag_quad     (frag_quad),
    .frag_additive (frag_additive),
    .frag_tile_end (frag_tile_end),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_color      (wb_color),
    .wb_quad       (wb_quad),
    .wb_last       (wb_last),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint max_cycles = 400000;
  longint last_progress_cycle = 0;
  logic   monitors_on = 1'b0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test=%s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%s] core cycle %0d, %0.3f ns: %s", test_name, core_cycle, $realtime, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%s] core cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (monitors_on && core_cycle - last_progress_cycle > 40000) begin
      fail("watchdog: no transfer on any port for 40000 cycles");
      finish_run();
    end
    if (core_cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Alignment to drive points
  task automatic core_wait(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(clk_skew);
    clk_drive_time = $realtime;
  endtask

  task automatic fabric_wait(input int cycles = 1);
    repeat (cycles) @(posedge hclk);
    #(hclk_skew);
    hclk_drive_time = $realtime;
  endtask

  task automatic core_align();
    if ($realtime != clk_drive_time)
      core_wait(1);
  endtask

  task automatic fabric_align();
    if ($realtime != hclk_drive_time)
      fabric_wait(1);
  endtask

  // Tile settings history
  // A settings change runs from its address phase (or reset assertion) to the end of its data phase
  // (or reset release). A tile takes the newest change that ended at least 64 cycles before its first
  // quad was accepted. A tile opened inside a change's window is a sequencing fault of the bench.
  logic [31:0] reg_clear_color = 32'h0;
  logic [1:0]  reg_mode = 2'b01;
  realtime     change_start [$];
  realtime     change_end [$];
  settings_t   change_value [$];
  realtime     change_pending_start = -1.0;
  settings_t   last_tile_settings;

  function automatic settings_t register_settings();
    settings_t value;
    value.clear_color = reg_clear_color;
    value.occlusion = reg_mode[0];
    value.resolve_sample0 = reg_mode[1];
    return value;
  endfunction

  function automatic void record_change(input realtime start, input realtime finish);
    change_start.push_back(start);
    change_end.push_back(finish);
    change_value.push_back(register_settings());
  endfunction

  function automatic settings_t settings_at(input realtime accept_time);
    settings_t value;
    value = SETTINGS_DEFAULT;
    for (int i = 0; i < change_end.size(); i++) begin
      if (accept_time - change_end[i] >= 64.0 * clk_period - 0.001)
        value = change_value[i];
      else if (change_start[i] <= accept_time)
        fail("bench sequencing: a tile opened within 64 cycles of a settings change");
    end
    if (change_pending_start >= 0.0 && change_pending_start <= accept_time)
      fail("bench sequencing: a tile opened during a settings write");
    return value;
  endfunction

  task automatic wait_settings_quiet();
    forever begin
      if (change_pending_start < 0.0 &&
          (change_end.size() == 0 || $realtime - change_end[change_end.size() - 1] > 200.0 * clk_period))
        break;
      core_wait(1);
    end
  endtask

  // Core reset tracking
  logic   core_reset_active = 1'b0;
  int     edges_since_reset_fall = 0;
  logic   driver_tile_start = 1'b1;

  always @(posedge clk)
    if (core_reset_active && !rst_n)
      edges_since_reset_fall <= edges_since_reset_fall + 1;

  // Fragment monitor and writeback checker
  longint first_offer_cycle = -1;
  longint last_beat_cycle = 0;
  longint last_tile_end_cycle = 0;
  longint first_beat_cycle = 0;
  longint tile_open_cycles [$];
  longint tile_end_cycles [$];
  longint tile_last_beat_cycles [$];
  longint accept_cycles [$];
  int     beats_checked = 0;
  int     quads_lost = 0;
  logic   check_vectors = 1'b0;
  beat_t  vector_beats [$];
  logic   wb_was_stalled = 1'b0;
  beat_t  wb_stalled_beat;

  function automatic string beat_text(input beat_t beat);
    return $sformatf("q=%0d last=%0d color=%h_%h_%h_%h", beat.quad, beat.last,
                     beat.color[127:96], beat.color[95:64], beat.color[63:32], beat.color[31:0]);
  endfunction

  function automatic void check_beat(input beat_t beat);
    beat_t expected;
    if (expected_beats.size() == 0) begin
      fail($sformatf("writeback beat with no tile pending: %s", beat_text(beat)));
    end else begin
      expected = expected_beats.pop_front();
      if (beat !== expected)
        fail($sformatf("writeback beat %s, expected %s", beat_text(beat), beat_text(expected)));
    end
    if (check_vectors) begin
      if (vector_beats.size() == 0) begin
        fail("writeback beat beyond the vector file's beats");
      end else begin
        expected = vector_beats.pop_front();
        if (beat !== expected)
          fail($sformatf("writeback beat %s, vector file expects %s", beat_text(beat), beat_text(expected)));
      end
    end
    if (beat.quad == 8'd0)
      first_beat_cycle = core_cycle + 1;
    if (beat.last)
      tile_last_beat_cycles.push_back(core_cycle + 1);
    beats_checked++;
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      quad_t quad;
      beat_t beat;

      // Accepted quad
      if (frag_valid && frag_ready) begin
        last_progress_cycle = core_cycle;
        quad = {frag_tile_end, frag_additive, frag_quad, frag_coverage, frag_color};
        if (core_reset_active) begin
          quads_lost++;
        end else begin
          if (!tile_open) begin
            last_tile_settings = settings_at($realtime + clk_period / 2.0);
            tile_open_cycles.push_back(core_cycle + 1);
          end
          accept_quad(quad, last_tile_settings);
          accept_cycles.push_back(core_cycle + 1);
          if (quad.tile_end) begin
            last_tile_end_cycle = core_cycle + 1;
            tile_end_cycles.push_back(core_cycle + 1);
          end
        end
      end

      // Accepted beat
      beat = {wb_last, wb_quad, wb_color};
      if (wb_was_stalled && !core_reset_active) begin
        if (!wb_valid)
          fail("wb_valid fell before its beat was accepted");
        else if (beat !== wb_stalled_beat)
          fail($sformatf("writeback payload changed while stalled: %s, was %s", beat_text(beat),
                         beat_text(wb_stalled_beat)));
      end
      if (wb_valid && wb_ready) begin
        last_progress_cycle = core_cycle;
        last_beat_cycle = core_cycle + 1;
        check_beat(beat);
      end
      wb_was_stalled = wb_valid && !wb_ready;
      wb_stalled_beat = beat;

      // Handshakes closed from the third edge of a core reset (DR-11, second review case 1)
      if (core_reset_active && !rst_n && edges_since_reset_fall >= 2) begin
        if (frag_ready)
          fail($sformatf("frag_ready high at edge %0d of a core reset", edges_since_reset_fall + 1));
        if (wb_valid)
          fail($sformatf("wb_valid high at edge %0d of a core reset", edges_since_reset_fall + 1));
      end
    end
  end

  // Writeback ready
  int   wb_ready_percent = 100;

  always @(posedge clk) begin
    #(clk_skew);
    wb_ready = ($urandom_range(99) < wb_ready_percent);
  end

  // Fragment driver
  int   gap_percent = 0;
  int   gap_max = 3;

  task automatic drive_idle_payload();
    frag_valid = 1'b0;
    frag_color = {$urandom, $urandom, $urandom, $urandom};
    frag_coverage = 16'($urandom);
    frag_quad = 8'($urandom);
    frag_additive = 1'($urandom);
    frag_tile_end = 1'($urandom);
  endtask

  task automatic send_quad(input quad_t quad);
    logic taken;
    core_align();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      drive_idle_payload();
      core_wait($urandom_range(gap_max, 1));
    end
    if (driver_tile_start)
      wait_settings_quiet();
    {frag_tile_end, frag_additive, frag_quad, frag_coverage, frag_color} = quad;
    frag_valid = 1'b1;
    if (first_offer_cycle < 0)
      first_offer_cycle = core_cycle;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      taken = frag_ready;
      core_wait(1);
    end
    driver_tile_start = quad.tile_end;
    drive_idle_payload();
  endtask

  // Quad builders
  function automatic logic [31:0] random_color(input logic [7:0] alpha);
    logic [31:0] color;
    color[31:24] = alpha;
    for (int c = 0; c < 3; c++)
      color[8*c +: 8] = 8'($urandom_range(int'(alpha), 0));
    return color;
  endfunction

  function automatic logic [7:0] translucent_alpha();
    return 8'($urandom_range(240, 16));
  endfunction

  function automatic logic [7:0] any_alpha();
    return ($urandom_range(3) == 0) ? 8'hFF : 8'($urandom_range(255, 0));
  endfunction

  localparam int TRANSLUCENT = 0;
  localparam int OPAQUE = 1;
  localparam int ANY_ALPHA = 2;

  function automatic quad_t make_quad(input int q, input logic [15:0] coverage, input int kind,
                                      input logic additive, input logic tile_end);
    quad_t quad;
    quad.tile_end = tile_end;
    quad.additive = additive;
    quad.quad = 8'(q);
    quad.coverage = coverage;
    for (int p = 0; p < 4; p++) begin
      logic [7:0] alpha;
      alpha = (kind == OPAQUE) ? 8'hFF : (kind == TRANSLUCENT) ? translucent_alpha() : any_alpha();
      quad.color[32*p +: 32] = random_color(alpha);
    end
    return quad;
  endfunction

  function automatic logic [15:0] random_coverage();
    int pick;
    pick = $urandom_range(9);
    if (pick < 4)
      return 16'hFFFF;
    return 16'($urandom);
  endfunction

  task automatic send_layer(input logic [15:0] coverage, input int kind, input logic additive,
                            input logic tile_end);
    for (int q = 0; q < 256; q++)
      send_quad(make_quad(q, coverage, kind, additive, tile_end && q == 255));
  endtask

  task automatic send_empty_tile();
    send_quad(make_quad($urandom_range(255), 16'h0, ANY_ALPHA, 1'b0, 1'b1));
  endtask

  // AHB-Lite master
  typedef struct packed {
    logic        sel;
    logic        write;
    logic [7:0]  addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_op_t;

  ahb_op_t     ahb_ops [$];
  logic [31:0] ahb_results [$];
  realtime     ahb_result_times [$];
  logic        ahb_aborted;
  logic        ahb_data_sel = 1'b0;
  realtime     fabric_reset_fall = -1.0;
  int          fabric_reset_edges = 0;

  assign ahb_ready = ahb_data_sel ? ahb_readyout : 1'b1;

  always @(posedge hclk) begin
    if (!hresetn)
      ahb_data_sel <= 1'b0;
    else if (ahb_ready)
      ahb_data_sel <= ahb_sel && ahb_trans[1];
  end

  always @(posedge hclk)
    if (!hresetn)
      fabric_reset_edges <= fabric_reset_edges + 1;
    else
      fabric_reset_edges <= 0;

  always @(negedge hclk) begin
    if (monitors_on && hresetn && ahb_resp !== 1'b0)
      fail("ahb_resp is not OKAY");
    if (monitors_on && !hresetn && fabric_reset_edges >= 1 && ahb_readyout !== 1'b1)
      fail("ahb_readyout low during a fabric reset");
  end

  function automatic logic [31:0] lane_mask(input logic [7:0] addr, input logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * addr[1:0]);
      3'd1: return 32'hFFFF << (8 * addr[1:0]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Register file of the model, applied when a write's data phase ends
  function automatic void model_register_write(input ahb_op_t op, input realtime start);
    logic [31:0] mask;
    logic [31:0] value;
    mask = lane_mask(op.addr, op.size);
    value = op.wdata & mask;
    case ({op.addr[7:2], 2'b00})
      8'h00: begin
        reg_clear_color = (reg_clear_color & ~mask) | value;
        record_change(start, $realtime);
      end
      8'h04: begin
        reg_mode = (reg_mode & ~mask[1:0]) | value[1:0];
        record_change(start, $realtime);
      end
      8'h08: count_empty = value;
      8'h0C: count_occluded = value;
      8'h10: count_evictions = value;
      default: ;
    endcase
  endfunction

  task automatic ahb_execute();
    int      address_index;
    int      data_index;
    logic    ready;
    logic    in_reset;
    logic [31:0] read_data;
    realtime starts [$];
    longint  waited;

    fabric_align();
    ahb_results.delete();
    ahb_result_times.delete();
    ahb_aborted = 1'b0;
    address_index = 0;
    data_index = -1;
    waited = 0;
    while (address_index < ahb_ops.size() || data_index >= 0) begin
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        break;
      end

      // Address phase
      if (address_index < ahb_ops.size()) begin
        ahb_sel = ahb_ops[address_index].sel;
        ahb_trans = 2'b10;
        ahb_addr = ahb_ops[address_index].addr;
        ahb_write = ahb_ops[address_index].write;
        ahb_size = ahb_ops[address_index].size;
        if (starts.size() == address_index) begin
          starts.push_back($realtime);
          if (ahb_ops[address_index].sel && ahb_ops[address_index].write && ahb_ops[address_index].addr < 8'h08 &&
              change_pending_start < 0.0)
            change_pending_start = $realtime;
        end
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_addr = 8'($urandom);
        ahb_write = 1'($urandom);
      end

      // Transfer at the coming edge
      @(negedge hclk);
      ready = ahb_ready;
      in_reset = !hresetn;
      read_data = ahb_rdata;
      fabric_wait(1);
      if (in_reset) begin
        ahb_aborted = 1'b1;
        break;
      end

      if (ready) begin
        waited = 0;
        last_progress_cycle = core_cycle;
        if (data_index >= 0) begin
          if (!ahb_ops[data_index].write) begin
            ahb_results.push_back(read_data);
            ahb_result_times.push_back($realtime - hclk_skew);
          end else if (ahb_ops[data_index].sel)
            model_register_write(ahb_ops[data_index], starts[data_index]);
        end
        data_index = (address_index < ahb_ops.size()) ? address_index : -1;
        if (address_index < ahb_ops.size())
          address_index++;
        if (data_index >= 0 && ahb_ops[data_index].write)
          ahb_wdata = ahb_ops[data_index].wdata;
        else
          ahb_wdata = $urandom;
      end else begin
        waited++;
        if (waited > 4000) begin
          fail("AHB data phase held for 4000 hclk cycles");
          finish_run();
        end
      end
    end

    change_pending_start = -1.0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_ops.delete();
  endtask

  function automatic ahb_op_t ahb_op(input logic write, input logic [7:0] addr, input logic [2:0] size,
                                     input logic [31:0] wdata);
    ahb_op_t op;
    op.sel = 1'b1;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    return op;
  endfunction

  task automatic register_write(input logic [7:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_ops.push_back(ahb_op(1'b1, addr, size, data));
    ahb_execute();
  endtask

  task automatic register_read(input logic [7:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_ops.push_back(ahb_op(1'b0, addr, size, 32'h0));
    ahb_execute();
    data = (ahb_results.size() > 0) ? ahb_results[0] : 32'hx;
  endtask

  task automatic register_expect(input logic [7:0] addr, input logic [31:0] expected, input string what,
                            input logic [2:0] size = 3'd2);
    logic [31:0] data;
    logic [31:0] mask;
    register_read(addr, data, size);
    mask = lane_mask(addr, size);
    if (ahb_aborted)
      fail($sformatf("%s: read of 0x%02h aborted by a fabric reset", what, addr));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%02h gave %h, expected %h", what, addr, data & mask, expected & mask));
  endtask

  task automatic check_result(input int index, input logic [31:0] expected, input string what);
    if (index >= ahb_results.size())
      fail($sformatf("%s: no read data", what));
    else if (ahb_results[index] !== expected)
      fail($sformatf("%s: read %h, expected %h", what, ahb_results[index], expected));
  endtask

  task automatic write_settings(input logic [31:0] clear_color, input logic [1:0] mode);
    ahb_ops.push_back(ahb_op(1'b1, 8'h00, 3'd2, clear_color));
    ahb_ops.push_back(ahb_op(1'b1, 8'h04, 3'd2, {30'h0, mode}));
    ahb_execute();
  endtask

  // Idle and counter checks
  task automatic wait_idle();
    core_align();
    drive_idle_payload();
    if (tile_open)
      fail("bench sequencing: waiting for idle with a tile still open");
    while (expected_beats.size() != 0)
      core_wait(1);
    core_wait(80);
  endtask

  task automatic check_counters(input string where);
    wait_idle();
    register_expect(8'h08, count_empty, {where, ": DISCARD_EMPTY"});
    register_expect(8'h0C, count_occluded, {where, ": DISCARD_OCCLUDED"});
    register_expect(8'h10, count_evictions, {where, ": EVICTIONS"});
    register_expect(8'h14, 32'h0, {where, ": STATUS at idle"});
  endtask

  // Resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fabric_wait(20);
    hresetn = 1'b1;
    core_wait(30);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    reset_core();
    monitors_on = 1'b1;
    last_progress_cycle = core_cycle;
  endtask

  // rst_n falls the given time ahead of a clk edge and rises in mid-cycle
  task automatic core_reset_pulse(input int low_cycles, input real lead_ns);
    @(posedge clk);
    #(clk_period - lead_ns);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    edges_since_reset_fall = 0;
    note($sformatf("core reset asserted for %0d cycles", low_cycles));
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
    reset_core();
    wb_was_stalled = 1'b0;
    driver_tile_start = 1'b1;
    core_reset_active = 1'b0;
    last_progress_cycle = core_cycle;
  endtask

  task automatic fabric_reset_assert();
    fabric_align();
    hresetn = 1'b0;
    fabric_reset_fall = $realtime;
    if (change_pending_start >= 0.0 && change_pending_start < fabric_reset_fall)
      fabric_reset_fall = change_pending_start;
    note("fabric reset asserted");
  endtask

  // Released at a drive point, so the caller's next transfer is in the first cycle after it
  task automatic fabric_reset_release();
    fabric_align();
    hresetn = 1'b1;
    reg_clear_color = 32'h0;
    reg_mode = 2'b01;
    record_change(fabric_reset_fall, $realtime);
    last_progress_cycle = core_cycle;
  endtask

  // Workload: four tiles of six layers (DR-1, DR-5)
  task automatic test_workload();
    int quads;
    longint cycles;
    wb_ready_percent = 100;

    // The measurement starts at the first offer, so we offer only once the port is ready
    core_align();
    while (frag_ready !== 1'b1)
      core_wait(1);
    for (int tile = 0; tile < 4; tile++) begin
      send_layer(16'hFFFF, OPAQUE, 1'b0, 1'b0);
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
      send_layer(16'hFFFF, TRANSLUCENT, 1'b1, 1'b0);
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
      send_layer(16'h3333, OPAQUE, 1'b0, 1'b1);
    end
    quads = quads_accepted;
    wait_idle();
    cycles = last_beat_cycle - first_offer_cycle;
    note($sformatf("%0d quads in %0d cycles, %0d beats checked", quads, cycles, beats_checked));
    for (int tile = 0; tile < 4; tile++) begin
      string spans;
      spans = "";
      for (int layer = 0; layer < 6; layer++) begin
        int first;
        first = 1536 * tile + 256 * layer;
        spans = {spans, $sformatf(" %0d", accept_cycles[first + 255] - accept_cycles[first] + 1)};
      end
      note($sformatf("tile %0d: quads accepted over %0d cycles (layers%s), last beat %0d cycles after its tile end",
                     tile, tile_end_cycles[tile] - tile_open_cycles[tile] + 1, spans,
                     tile_last_beat_cycles[tile] - tile_end_cycles[tile]));
    end
    $display("FIGURE quads_per_kcycle %0d", (longint'(quads) * 1000) / cycles);
    if (count_evictions != 32'd8192 || count_occluded != 32'd0)
      fail("workload model: expected 8192 evictions and no occlusion");
    check_counters("workload");
  endtask

  // Small overlapping primitives around one corner of the tile
  task automatic send_small_triangles(input int count, input logic tile_end);
    int origin_x;
    int origin_y;
    origin_x = $urandom_range(11);
    origin_y = $urandom_range(11);
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      int width;
      int height;
      int kind;
      logic additive;
      x = origin_x + $urandom_range(3);
      y = origin_y + $urandom_range(3);
      width = $urandom_range(2, 1);
      height = $urandom_range(2, 1);
      kind = ($urandom_range(3) == 0) ? OPAQUE : TRANSLUCENT;
      additive = ($urandom_range(6) == 0);
      for (int dy = 0; dy < height; dy++)
        for (int dx = 0; dx < width; dx++) begin
          logic last;
          last = tile_end && i == count - 1 && dy == height - 1 && dx == width - 1;
          send_quad(make_quad(16 * ((y + dy) % 16) + (x + dx) % 16, random_coverage(), kind, additive, last));
        end
    end
  endtask

  // Full pixel, then spaced evictions
  // Gaps of 0 to 9 idle cycles let each eviction of the pixel meet the one ahead of it in every step
  // up to its tile color write-back, both when it arrives and after it has been held. The quad FIFO
  // must be empty at the start, or it would close the gaps.
  task automatic send_eviction_train(input int q, input int gap);
    repeat (4)
      send_quad(make_quad(q, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
    repeat (6) begin
      send_quad(make_quad(q, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
      if (gap > 0) begin
        drive_idle_payload();
        core_wait(gap);
      end
    end
    drive_idle_payload();
    core_wait(32);
  endtask

  // Same pixel and same word back to back (DR-2)
  task automatic test_same_word();
    write_settings(32'h40302010, 2'b01);

    // Quads 4, 20 and 5 in consecutive cycles until every pixel has evicted twice
    repeat (6) begin
      send_quad(make_quad(4, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
      send_quad(make_quad(20, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
      send_quad(make_quad(5, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
    end
    send_quad(make_quad(4, 16'h3333, OPAQUE, 1'b0, 1'b0));
    send_quad(make_quad(5, 16'hCCCC, OPAQUE, 1'b0, 1'b0));
    send_quad(make_quad(4, 16'hFFFF, TRANSLUCENT, 1'b1, 1'b0));
    send_quad(make_quad(5, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));

    // Evicting even and odd pairs of one word
    for (int layer = 0; layer < 8; layer++)
      for (int k = 16; k < 24; k++) begin
        send_quad(make_quad(2 * k, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
        send_quad(make_quad(2 * k + 1, 16'hFFFF, TRANSLUCENT, layer == 6, 1'b0));
      end

    // One pixel every cycle, with occlusion between evictions
    repeat (10)
      send_quad(make_quad(100, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
    send_quad(make_quad(100, 16'hFFFF, OPAQUE, 1'b0, 1'b0));
    repeat (3)
      send_quad(make_quad(100, 16'hFFFF, TRANSLUCENT, 1'b1, 1'b0));
    send_quad(make_quad(100, 16'h5A5A, OPAQUE, 1'b0, 1'b0));
    repeat (6)
      send_quad(make_quad(101, random_coverage(), ANY_ALPHA, 1'b0, 1'b0));
    send_quad(make_quad(255, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b1));

    // Same-pixel evictions at every distance
    wait_idle();
    for (int gap = 0; gap < 10; gap++)
      send_eviction_train(17 * gap, gap);
    send_quad(make_quad(0, 16'h0, ANY_ALPHA, 1'b0, 1'b1));

    // Random small triangles under each mode
    send_small_triangles(400, 1'b1);
    write_settings(32'hFF102030, 2'b00);
    send_small_triangles(400, 1'b1);
    write_settings(32'h80808080, 2'b11);
    send_small_triangles(400, 1'b1);
    gap_percent = 20;
    write_settings(32'h00FF00FF, 2'b01);
    send_small_triangles(300, 1'b1);
    gap_percent = 0;
    check_counters("same_word");
  endtask

  // Four translucent layers then an opaque one, and the counter wrap (DR-4)
  task automatic test_occlusion();
    write_settings(32'h20406080, 2'b01);
    wait_idle();
    register_write(8'h0C, 32'hFFFF_F800);
    register_expect(8'h0C, 32'hFFFF_F800, "DISCARD_OCCLUDED load");
    register_write(8'h10, 32'hFFFF_FFF0);

    repeat (4)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFFF, OPAQUE, 1'b0, 1'b1);
    wait_idle();
    if (count_occluded != 32'h0000_0800)
      fail("occlusion model: expected DISCARD_OCCLUDED to wrap to 0x800");
    register_expect(8'h0C, 32'h0000_0800, "DR-4: DISCARD_OCCLUDED after 4096 freed slots and the wrap");

    // Evictions count past 0xFFFFFFFF
    repeat (5)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'h0000, ANY_ALPHA, 1'b0, 1'b1);
    wait_idle();
    register_expect(8'h10, 32'h0000_03F0, "EVICTIONS after the wrap");

    // Occlusion clearing off
    write_settings(32'h20406080, 2'b00);
    repeat (4)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFFF, OPAQUE, 1'b0, 1'b1);
    check_counters("occlusion off");

    // Partial coverage clearing
    write_settings(32'h11111111, 2'b01);
    send_layer(16'h3333, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hCCCC, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'h1111, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'h3333, OPAQUE, 1'b0, 1'b0);
    send_layer(16'hFFFF, OPAQUE, 1'b1, 1'b0);
    send_layer(16'hCCCC, OPAQUE, 1'b0, 1'b0);
    send_layer(16'h6666, ANY_ALPHA, 1'b0, 1'b1);
    check_counters("partial occlusion");
  endtask

  // Zero coverage and empty tiles
  task automatic test_empty();
    write_settings(32'h11223344, 2'b01);
    send_empty_tile();
    wait_idle();
    if (count_empty != 32'd4)
      fail("empty tile model: expected 4 empty fragments");

    for (int i = 0; i < 600; i++) begin
      logic [15:0] coverage;
      int pick;
      pick = $urandom_range(9);
      coverage = (pick < 3) ? 16'h0 : (pick < 6) ? (16'($urandom) & {{4{1'($urandom)}}, {4{1'($urandom)}},
                 {4{1'($urandom)}}, {4{1'($urandom)}}}) : random_coverage();
      send_quad(make_quad($urandom_range(255), coverage, ANY_ALPHA, $urandom_range(4) == 0, 1'b0));
    end
    send_quad(make_quad(7, 16'h0, ANY_ALPHA, 1'b0, 1'b1));

    // Empty tiles back to back with a slow writer
    wb_ready_percent = 50;
    repeat (3)
      send_empty_tile();
    wait_idle();
    wb_ready_percent = 100;

    write_settings(32'hA0B0C0D0, 2'b11);
    for (int i = 0; i < 200; i++)
      send_quad(make_quad($urandom_range(255), ($urandom_range(2) == 0) ? 16'h0 : 16'($urandom), ANY_ALPHA, 1'b0, 1'b0));
    send_empty_tile();
    check_counters("empty");
  endtask

  // A full FIFO and a long stop of the writer with both buffers busy
  task automatic test_backpressure();
    logic done;
    logic fifo_full_seen;
    logic [31:0] status;
    done = 1'b0;
    fifo_full_seen = 1'b0;
    wb_ready_percent = 0;
    fork
      begin
        repeat (2)
          send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
        repeat (4)
          send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
        send_layer(16'hFFFF, OPAQUE, 1'b0, 1'b1);
        send_layer(16'hF0F0, ANY_ALPHA, 1'b1, 1'b1);
        done = 1'b1;
      end
      begin
        int blocked;
        longint start;
        blocked = 0;
        start = core_cycle;
        while (blocked < 2000 && core_cycle - start < 30000) begin
          core_wait(1);
          blocked = (frag_valid && !frag_ready) ? blocked + 1 : 0;
        end
        if (blocked < 2000) begin
          fail("backpressure: frag_ready never stayed low with the writer stopped");
        end else begin
          fifo_full_seen = 1'b1;
          note($sformatf("FIFO full with the writer stopped after %0d cycles", core_cycle - start));
        end
        register_read(8'h14, status);
        if (status[1] !== 1'b1)
          fail($sformatf("backpressure: STATUS %h does not show a writeback running", status));
        core_wait(3000);
        if (beats_checked != 0)
          fail("backpressure: beats accepted with wb_ready low");
        wb_ready_percent = 30;
        core_wait(3000);
        wb_ready_percent = 90;
        while (!done)
          core_wait(1);
        wb_ready_percent = 100;
      end
    join
    check_counters("backpressure");
  endtask

  // Drains with an empty bank, and a drain rate check (DR-1, DR-3)
  // The blender takes BLEND_SAMPLES samples a cycle, so a slot of four samples drains in
  // 4 / BLEND_SAMPLES cycles. Builds at another width name it with +blend_samples.
  int blend_samples = 4;

  task automatic check_drain_time(input int slots, input string what);
    longint cycles;
    wait_idle();
    cycles = first_beat_cycle - last_tile_end_cycle;
    note($sformatf("%s: first beat %0d cycles after tile end, %0d slots per bank", what, cycles, slots));
    if (cycles > slots * 4 / blend_samples + 128)
      fail($sformatf("%s: drain took %0d cycles for %0d slots per bank", what, cycles, slots));
  endtask

  task automatic test_drain_skew();
    write_settings(32'h30303030, 2'b01);
    repeat (3)
      send_layer(16'hFFF0, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFF0, TRANSLUCENT, 1'b0, 1'b1);
    check_drain_time(1024, "DR-1: bank 0 empty, banks 1 to 3 four slots per pixel");

    repeat (3)
      send_layer(16'h0FFF, TRANSLUCENT, 1'b1, 1'b0);
    send_layer(16'h0FFF, TRANSLUCENT, 1'b0, 1'b1);
    check_drain_time(1024, "DR-1: bank 3 empty, banks 0 to 2 four slots per pixel");

    // Alternating four-slot and one-slot pixels
    for (int layer = 0; layer < 4; layer++)
      for (int q = 0; q < 256; q++)
        if (layer == 0 || q % 2 == 0)
          send_quad(make_quad(q, 16'hFFFF, TRANSLUCENT, 1'b0, layer == 3 && q == 254));
    check_drain_time(640, "DR-3: alternating four-slot and one-slot pixels");

    // Next tile straight after the drain
    // The drain ends in full pixels, and the next tile's quads wait in the FIFO, so they reach the
    // banks as soon as the drain lets them and must find quads 254 and 255 empty again.
    for (int layer = 0; layer < 4; layer++)
      for (int q = 252; q < 256; q++)
        send_quad(make_quad(q, 16'hFFFF, TRANSLUCENT, 1'b0, layer == 3 && q == 255));
    for (int layer = 0; layer < 2; layer++)
      for (int q = 255; q >= 248; q--)
        send_quad(make_quad(q, random_coverage(), ANY_ALPHA, layer == 1, 1'b0));
    send_quad(make_quad(254, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b1));
    wait_idle();

    // Every bank holds one pixel only
    write_settings(32'h05050505, 2'b10);
    send_quad(make_quad(17, 16'h000F, TRANSLUCENT, 1'b0, 1'b0));
    send_quad(make_quad(60, 16'h00F0, TRANSLUCENT, 1'b0, 1'b0));
    send_quad(make_quad(200, 16'h0F00, TRANSLUCENT, 1'b0, 1'b0));
    send_quad(make_quad(255, 16'hF000, TRANSLUCENT, 1'b0, 1'b1));
    check_counters("drain_skew");
  endtask

  // Eviction stalls in the last cycles before a tile end
  // The last six quads cover only the pixels in pixels_hit, so the other banks take empty fragments
  // and run ahead of the stalling ones.
  task automatic send_stall_tile(input logic [5:0] evicting, input logic [15:0] end_coverage, input int same_pixel,
                                 input logic [15:0] pixels_hit = 16'hFFFF);
    for (int layer = 0; layer < 4; layer++)
      for (int q = 0; q < 8; q++)
        send_quad(make_quad(q, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
    for (int position = 5; position >= 0; position--) begin
      int q;
      logic [15:0] coverage;
      q = evicting[position] ? (same_pixel ? 3 : position) : 16 + position;
      coverage = (position == 0) ? end_coverage : 16'hFFFF;
      send_quad(make_quad(q, coverage & pixels_hit, TRANSLUCENT, 1'b0, position == 0));
    end
  endtask

  task automatic test_tile_end_stall();
    int stalling_banks [2] = '{0, 3};

    write_settings(32'h10203040, 2'b01);
    for (int distance = 0; distance < 6; distance++)
      send_stall_tile(6'(1 << distance), 16'hFFFF, 0);
    send_stall_tile(6'b111111, 16'hFFFF, 0);
    send_stall_tile(6'b111110, 16'h0000, 0);
    send_stall_tile(6'b111111, 16'hFFFF, 1);
    wb_ready_percent = 60;
    send_stall_tile(6'b111111, 16'hFFFF, 1);
    send_stall_tile(6'b101010, 16'hFFFF, 0);
    wb_ready_percent = 100;

    // Stalls in bank 0 only, then bank 3
    // The stalling bank takes its tile-end fragment into the input register last, several cycles
    // after the other three.
    foreach (stalling_banks[i]) begin
      logic [15:0] pixels;
      pixels = 16'hF << (4 * stalling_banks[i]);
      send_stall_tile(6'b111111, 16'hFFFF, 1, pixels);
      send_stall_tile(6'b000011, 16'hFFFF, 1, pixels);
      send_stall_tile(6'b101010, 16'hFFFF, 0, pixels);
    end
    check_counters("tile_end_stall");
  endtask

  // Core reset alone (DR-6, DR-11, DR-12, second review case 1)
  task automatic test_core_reset();
    logic [31:0] data;
    int base_quads;
    int base_beats;
    int cycles;

    write_settings(32'h80402010, 2'b00);
    register_write(8'h08, 32'h0000_0055);
    wait_idle();
    wait_settings_quiet();

    base_quads = quads_accepted;
    fork
      begin
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
        send_layer(16'hFFFF, OPAQUE, 1'b0, 1'b0);
        send_layer(16'h6666, ANY_ALPHA, 1'b1, 1'b1);
        send_layer(16'hF00F, ANY_ALPHA, 1'b0, 1'b1);
      end
      begin
        while (quads_accepted < base_quads + 300 || !frag_valid)
          core_wait(1);

        // A counter read in flight as rst_n falls, then one in mid-reset
        ahb_ops.push_back(ahb_op(1'b0, 8'h08, 3'd2, 32'h0));
        fork
          core_reset_pulse(60, 0.05);
          begin
            ahb_execute();
            if (ahb_results.size() != 1 || (ahb_results[0] !== 32'h55 && ahb_results[0] !== 32'h0))
              fail("DR-12: DISCARD_EMPTY read across the core reset gave neither its count nor 0");
            while (rst_n && !core_reset_active)
              fabric_wait(1);
            while (edges_since_reset_fall < 24)
              fabric_wait(1);
            if (!core_reset_active)
              fail("bench sequencing: the read in flight outlasted the core reset");
            register_read(8'h10, data);
            if (data !== 32'h0)
              fail($sformatf("counter read during a core reset gave %h", data));
          end
        join
      end
    join
    note($sformatf("%0d quads taken in the first edges of the core reset", quads_lost));
    wait_idle();

    // Settings survive: an empty tile resolves to the programmed clear color
    send_empty_tile();
    wait_idle();
    if (last_tile_settings !== settings_t'({32'h80402010, 1'b0, 1'b0}))
      fail("DR-6: bench expected the programmed settings after the core reset");
    repeat (4)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFFF, OPAQUE, 1'b0, 1'b1);
    check_counters("DR-6: after the core reset");
    if (count_occluded != 0)
      fail("DR-6: occlusion clearing must stay off after the core reset");

    // Core reset while tiles are written back
    base_beats = beats_checked;
    wb_ready_percent = 50;
    fork
      begin
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
        send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
      end
      begin
        while (beats_checked < base_beats + 40 || !wb_valid)
          core_wait(1);
        core_reset_pulse(20, 0.3);
        register_expect(8'h10, 32'h0, "counter read in the first cycle after a core reset");
      end
    join
    wb_ready_percent = 100;
    wait_idle();

    // Core reset during a settings transfer
    register_write(8'h00, 32'h0A0B0C0D);
    #(1.3);
    core_reset_pulse(24, 0.6);
    send_layer(16'h9999, TRANSLUCENT, 1'b0, 1'b1);
    wait_idle();
    if (last_tile_settings.clear_color !== 32'h0A0B0C0D)
      fail("DR-12: bench expected the clear color written during the core reset");

    // Core reset inside a fabric reset
    // The core's settings-valid flag stays clear until the fabric has left reset and sent its
    // defaults, so frag_ready stays low long after the banks have cleared their metadata.
    write_settings(32'hC0A08060, 2'b10);
    wait_settings_quiet();
    fabric_reset_assert();
    core_reset_pulse(20, 0.4);
    core_align();
    for (cycles = 0; cycles < 600; cycles++) begin
      if (frag_ready !== 1'b0) begin
        fail($sformatf("frag_ready high %0d cycles after a core reset, with the fabric still in reset", cycles));
        break;
      end
      core_wait(1);
    end
    fabric_reset_release();
    core_align();
    cycles = 0;
    while (frag_ready !== 1'b1 && cycles < 256) begin
      core_wait(1);
      cycles++;
    end
    if (frag_ready !== 1'b1)
      fail("frag_ready still low 256 cycles after the fabric reset ended");
    send_small_triangles(100, 1'b1);
    wait_idle();
    if (last_tile_settings !== SETTINGS_DEFAULT)
      fail("bench expected the default settings after the core and fabric resets");

    // Traffic continues
    send_small_triangles(200, 1'b1);
    check_counters("core_reset");
  endtask

  // Fabric reset alone (DR-7, DR-12)
  task automatic test_fabric_reset();
    logic [31:0] data;
    int base_quads;

    write_settings(32'h33445566, 2'b10);
    wait_settings_quiet();

    // Mid-traffic: the open tile keeps its settings
    base_quads = quads_accepted;
    fork
      begin
        send_layer(16'h1248, ANY_ALPHA, 1'b0, 1'b0);
        send_layer(16'hFFFF, TRANSLUCENT, 1'b1, 1'b0);
        send_layer(16'h8421, ANY_ALPHA, 1'b0, 1'b1);
      end
      begin
        while (quads_accepted < base_quads + 200)
          core_wait(1);
        fabric_reset_assert();
        fabric_wait(20);
        fabric_reset_release();
        ahb_ops.push_back(ahb_op(1'b1, 8'h00, 3'd2, 32'h0F1E2D3C));
        ahb_ops.push_back(ahb_op(1'b0, 8'h00, 3'd2, 32'h0));
        ahb_ops.push_back(ahb_op(1'b0, 8'h04, 3'd2, 32'h0));
        ahb_ops.push_back(ahb_op(1'b0, 8'h10, 3'd2, 32'h0));
        ahb_execute();
        check_result(0, 32'h0F1E2D3C, "DR-7: read-back of a write in the first cycle after hresetn");
        check_result(1, 32'h0000_0001, "MODE default after a fabric reset");
        if (ahb_results.size() != 3)
          fail("DR-7: counter read after the fabric reset did not complete");
      end
    join
    if (last_tile_settings !== settings_t'({32'h33445566, 1'b0, 1'b1}))
      fail("bench expected the open tile to keep its settings across the fabric reset");
    send_layer(16'h4321, ANY_ALPHA, 1'b0, 1'b1);
    wait_idle();
    if (last_tile_settings !== settings_t'({32'h0F1E2D3C, 1'b1, 1'b0}))
      fail("bench expected the settings written after the fabric reset");

    // Reset during a settings transfer, then a counter read in the first cycle
    repeat (5)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
    wait_idle();
    register_write(8'h04, 32'h0000_0002);
    fabric_wait(1);
    fabric_reset_assert();
    fabric_wait(18);
    fabric_reset_release();
    ahb_ops.push_back(ahb_op(1'b0, 8'h10, 3'd2, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, 8'h04, 3'd2, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, 8'h00, 3'd2, 32'h0));
    ahb_execute();
    check_result(0, count_evictions, "DR-7: EVICTIONS read in the first cycle after hresetn");
    check_result(1, 32'h0000_0001, "DR-12: MODE after a reset during its transfer");
    check_result(2, 32'h0, "CLEAR_COLOR after a fabric reset");
    send_layer(16'h3C3C, ANY_ALPHA, 1'b0, 1'b1);
    wait_idle();
    if (last_tile_settings !== SETTINGS_DEFAULT)
      fail("DR-12: bench expected default settings after the fabric reset");

    // Reset during a counter read
    fork
      register_read(8'h10, data);
      begin
        fabric_wait(2);
        fabric_reset_assert();
      end
    join
    fabric_wait(16);
    fabric_reset_release();
    register_expect(8'h10, count_evictions, "EVICTIONS after a reset during its read");
    register_expect(8'h08, count_empty, "DISCARD_EMPTY after a reset during a read");

    // Traffic continues
    write_settings(32'h01020304, 2'b11);
    send_small_triangles(200, 1'b1);
    check_counters("fabric_reset");
  endtask

  // Register access (DR-9, DR-10, second review case 2)
  task automatic test_ahb();
    logic [31:0] status;
    wait_idle();
    register_expect(8'h00, 32'h0, "CLEAR_COLOR reset value");
    register_expect(8'h04, 32'h1, "MODE reset value");
    register_expect(8'h08, 32'h0, "DISCARD_EMPTY reset value");
    register_expect(8'h0C, 32'h0, "DISCARD_OCCLUDED reset value");
    register_expect(8'h10, 32'h0, "EVICTIONS reset value");
    register_expect(8'h14, 32'h0, "STATUS at idle");

    // Sizes and byte lanes
    register_write(8'h00, 32'h01020304);
    register_write(8'h01, 32'h0000AA00, 3'd0);
    register_expect(8'h00, 32'h0102AA04, "CLEAR_COLOR byte write");
    register_write(8'h02, 32'hBEEF0000, 3'd1);
    register_expect(8'h00, 32'hBEEFAA04, "CLEAR_COLOR halfword write");
    register_write(8'h03, 32'h7F000000, 3'd0);
    for (int lane = 0; lane < 4; lane++)
      register_expect(8'(lane), 32'h7FEFAA04, "CLEAR_COLOR byte read", 3'd0);
    register_expect(8'h00, 32'h7FEFAA04, "CLEAR_COLOR halfword read", 3'd1);
    register_expect(8'h02, 32'h7FEFAA04, "CLEAR_COLOR halfword read", 3'd1);
    register_write(8'h04, 32'hFFFF_FFFF);
    register_expect(8'h04, 32'h3, "MODE unused bits");
    register_write(8'h05, 32'h0000_FF00, 3'd0);
    register_expect(8'h04, 32'h3, "MODE byte write to unused lane");
    register_write(8'h04, 32'h0000_0000, 3'd0);
    register_expect(8'h04, 32'h0, "MODE byte write");
    register_write(8'h04, 32'h0000_0001, 3'd1);

    // Counter loads by lane
    register_write(8'h09, 32'h0000_AB00, 3'd0);
    register_expect(8'h08, 32'h0000_AB00, "DISCARD_EMPTY byte load");
    register_write(8'h0E, 32'h1234_0000, 3'd1);
    register_expect(8'h0C, 32'h1234_0000, "DISCARD_OCCLUDED halfword load");
    register_write(8'h10, 32'hCAFE_F00D);
    register_expect(8'h10, 32'hCAFE_F00D, "EVICTIONS word load");
    register_expect(8'h11, 32'hCAFE_F00D, "EVICTIONS byte read", 3'd0);
    register_expect(8'h12, 32'hCAFE_F00D, "EVICTIONS halfword read", 3'd1);

    // Read-only and unmapped addresses
    register_write(8'h14, 32'hFFFF_FFFF);
    register_expect(8'h14, 32'h0, "STATUS ignores writes");
    for (int i = 0; i < 6; i++) begin
      logic [7:0] addr;
      addr = (i == 0) ? 8'h18 : (i == 1) ? 8'h1C : (i == 2) ? 8'h20 : (i == 3) ? 8'h40 : (i == 4) ? 8'h80 : 8'hFC;
      register_write(addr, 32'hFFFF_FFFF);
      register_expect(addr, 32'h0, $sformatf("unmapped 0x%02h", addr));
      register_write(addr + 8'd1, 32'h0000_FF00, 3'd0);
    end
    register_expect(8'h00, 32'h7FEFAA04, "CLEAR_COLOR after unmapped writes");
    register_expect(8'h04, 32'h1, "MODE after unmapped writes");
    register_expect(8'h08, 32'h0000_AB00, "DISCARD_EMPTY after unmapped writes");

    // Unselected and idle transfers change nothing
    begin
      ahb_op_t op;
      op = ahb_op(1'b1, 8'h00, 3'd2, 32'h5555_5555);
      op.sel = 1'b0;
      ahb_ops.push_back(op);
      ahb_execute();
    end
    register_expect(8'h00, 32'h7FEFAA04, "CLEAR_COLOR after an unselected write");

    // Back to back write and read of one register
    ahb_ops.push_back(ahb_op(1'b1, 8'h00, 3'd2, 32'h0A0B0C0D));
    ahb_ops.push_back(ahb_op(1'b0, 8'h00, 3'd2, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, 8'h08, 3'd2, 32'h0000_0077));
    ahb_ops.push_back(ahb_op(1'b0, 8'h08, 3'd2, 32'h0));
    ahb_execute();
    check_result(0, 32'h0A0B0C0D, "CLEAR_COLOR read right after its write");
    check_result(1, 32'h0000_0077, "DISCARD_EMPTY read right after its load");

    // STATUS with a tile open, then with its writeback held
    wait_idle();
    for (int i = 0; i < 10; i++)
      send_quad(make_quad(i, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b0));
    core_wait(200);
    register_expect(8'h14, 32'h1, "STATUS with a tile open");
    wb_ready_percent = 0;
    send_quad(make_quad(10, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b1));
    core_wait(2000);
    register_read(8'h14, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h with a writeback held", status));
    wb_ready_percent = 100;
    wait_idle();
    register_expect(8'h14, 32'h0, "STATUS after the writeback");

    // DR-9: clear after a MODE write, then read
    register_write(8'h10, 32'h0);
    repeat (5)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
    wait_idle();
    register_expect(8'h10, count_evictions, "EVICTIONS before the clear");
    ahb_ops.push_back(ahb_op(1'b1, 8'h04, 3'd2, 32'h0000_0001));
    ahb_ops.push_back(ahb_op(1'b1, 8'h10, 3'd2, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, 8'h10, 3'd2, 32'h0));
    ahb_execute();
    check_result(0, 32'h0, "DR-9: EVICTIONS read after MODE write and clear");

    // DR-10: settings written as a tile ends
    write_settings(32'h10101010, 2'b01);
    repeat (3)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'h7777, TRANSLUCENT, 1'b0, 1'b1);
    write_settings(32'hE0C0A080, 2'b11);
    send_layer(16'h3333, ANY_ALPHA, 1'b0, 1'b1);
    wait_idle();
    if (last_tile_settings !== settings_t'({32'hE0C0A080, 1'b1, 1'b1}))
      fail("DR-10: bench expected the new settings for the second tile");

    // Second review case 2: tiles waiting in the FIFO keep the settings of their first quad
    repeat (3)
      send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b0);
    send_layer(16'hFFFF, TRANSLUCENT, 1'b0, 1'b1);
    for (int tile = 0; tile < 3; tile++)
      for (int i = 0; i < 12; i++)
        send_quad(make_quad($urandom_range(255), 16'h8421, ANY_ALPHA, 1'b0, i == 11));
    if (expected_beats.size() < 4 * 256)
      fail("bench sequencing: the short tiles were not waiting behind the long drain");
    write_settings(32'h00C0FFEE, 2'b00);
    if (expected_beats.size() < 3 * 256)
      fail("bench sequencing: the settings write ended after the short tiles had drained");
    send_layer(16'h8421, ANY_ALPHA, 1'b0, 1'b1);
    wait_idle();
    if (last_tile_settings !== settings_t'({32'h00C0FFEE, 1'b0, 1'b0}))
      fail("second review case 2: bench expected the new settings for the later tile");
    check_counters("ahb");
  endtask

  // Long random traffic
  task automatic test_random();
    for (int tile = 0; tile < 40; tile++) begin
      int quads;
      int pattern;
      if ($urandom_range(2) == 0) begin
        wait_idle();
        write_settings($urandom, 2'($urandom));
      end
      if ($urandom_range(5) == 0)
        check_counters($sformatf("random tile %0d", tile));
      gap_percent = $urandom_range(2) * 15;
      wb_ready_percent = (tile % 3 == 0) ? 100 : $urandom_range(100, 20);
      quads = ($urandom_range(7) == 0) ? $urandom_range(4, 1) : $urandom_range(1500, 50);
      pattern = $urandom_range(2);
      for (int i = 0; i < quads; i++) begin
        int q;
        logic [15:0] coverage;
        q = (pattern == 0) ? $urandom_range(255) : (pattern == 1) ? $urandom_range(40, 20) : i % 256;
        coverage = ($urandom_range(19) == 0) ? 16'h0 : random_coverage();
        send_quad(make_quad(q, coverage, ANY_ALPHA, $urandom_range(4) == 0, i == quads - 1));
      end
    end
    gap_percent = 0;
    wb_ready_percent = 100;
    check_counters("random");
  endtask

  // Vectors of the Python reference model
  logic [191:0] vectors [0:16383];

  task automatic test_model_vectors();
    int count;
    int beats_before;
    int reads;
    quad_t quad;
    for (int i = 0; i < 16384; i++)
      vectors[i] = {8'hEE, 184'h0};
    $readmemh("tests/cases/model_vectors.hex", vectors);
    if (vectors[0][191:184] == 8'hEE) begin
      fail("tests/cases/model_vectors.hex is missing or empty");
      return;
    end

    count = 0;
    while (count < 16384 && vectors[count][191:184] != 8'h00) begin
      if (vectors[count][191:184] == 8'h02)
        vector_beats.push_back(vectors[count][136:0]);
      else if (vectors[count][191:184] > 8'h04)
        fail($sformatf("vector %0d has an unknown type %h", count, vectors[count][191:184]));
      count++;
    end
    if (count == 16384)
      fail("vector file has no end record");
    note($sformatf("%0d vector records, %0d beats", count, vector_beats.size()));
    check_vectors = 1'b1;

    beats_before = 0;
    reads = 0;
    for (int i = 0; i < count; i++) begin
      case (vectors[i][191:184])
        8'h01: begin
          quad = vectors[i][153:0];
          send_quad(quad);
        end
        8'h02: beats_before++;
        8'h03: begin
          core_align();
          while (beats_checked < beats_before)
            core_wait(1);
          core_wait(40);
          register_write(vectors[i][39:32], vectors[i][31:0]);
        end
        8'h04: begin
          core_align();
          while (beats_checked < beats_before || expected_beats.size() != 0)
            core_wait(1);
          core_wait(40);
          register_expect(vectors[i][39:32], vectors[i][31:0], $sformatf("vector %0d read", i));
          reads++;
        end
        default: ;
      endcase
    end
    wait_idle();
    if (vector_beats.size() != 0)
      fail($sformatf("%0d beats of the vector file never arrived", vector_beats.size()));
    note($sformatf("%0d beats and %0d register reads compared with the vector file", beats_checked, reads));
  endtask

  // Fragment port state at every clk edge, for STATUS bit 2
  // EITHER marks an edge that a core reset may or may not have reached yet, and RESET an edge
  // in a core reset with a quad offered, which must read as open.
  localparam int PORT_OPEN = 0;
  localparam int PORT_HELD = 1;
  localparam int PORT_EITHER = 2;
  localparam int PORT_RESET = 3;

  logic    port_history_on = 1'b0;
  logic    port_held_next = 1'b0;
  int      reset_low_edges = 0;
  int      reset_high_edges = 0;
  realtime port_edge_time [$];
  int      port_edge_state [$];

  always @(negedge clk)
    port_held_next = frag_valid && !frag_ready;

  // The core enters and leaves reset two or three edges after the first edge that samples
  // rst_n low or high, so the third edge may go either way.
  always @(posedge clk) begin
    int state;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end
    if (reset_low_edges == 3 || reset_high_edges == 3)
      state = PORT_EITHER;
    else if (reset_low_edges > 3 || (rst_n && reset_high_edges < 3))
      state = port_held_next ? PORT_RESET : PORT_OPEN;
    else
      state = port_held_next ? PORT_HELD : PORT_OPEN;
    if (port_history_on) begin
      port_edge_time.push_back($realtime);
      port_edge_state.push_back(state);
    end
  end

  // A read shows the port's state at a clk edge from two to four hclk cycles before the end
  // of its data phase. Returns the bit that the read must show, or PORT_EITHER where the
  // window holds both states.
  int stall_window_reset_only;

  function automatic int stall_expected(input realtime read_end);
    logic seen_open;
    logic seen_held;
    logic seen_reset;
    seen_open = 1'b0;
    seen_held = 1'b0;
    seen_reset = 1'b0;
    for (int i = port_edge_time.size() - 1; i >= 0; i--) begin
      if (port_edge_time[i] <= read_end - 4.0 * hclk_period)
        break;
      if (port_edge_time[i] <= read_end - 2.0 * hclk_period) begin
        case (port_edge_state[i])
          PORT_OPEN: seen_open = 1'b1;
          PORT_HELD: seen_held = 1'b1;
          PORT_RESET: seen_reset = 1'b1;
          default: begin
            seen_open = 1'b1;
            seen_held = 1'b1;
          end
        endcase
      end
    end
    stall_window_reset_only = seen_reset && !seen_open && !seen_held;
    if (seen_held && !seen_open && !seen_reset)
      return 1;
    if (!seen_held && (seen_open || seen_reset))
      return 0;
    return PORT_EITHER;
  endfunction

  // STATUS reads, back to back, checked against the port's history
  logic        status_polling = 1'b0;
  logic        status_poller_running = 1'b0;
  logic        stall_writeback_held = 1'b0;
  realtime     stall_read_time [$];
  logic [31:0] stall_read_data [$];
  int          stall_read_expected [$];
  int          stall_reads_in_reset = 0;

  function automatic void check_stall_read(input realtime read_end, input logic [31:0] data);
    int expected;
    expected = stall_expected(read_end);
    stall_read_time.push_back(read_end);
    stall_read_data.push_back(data);
    stall_read_expected.push_back(expected);
    if (data[31:3] !== '0)
      fail($sformatf("STATUS %h at %0.3f ns: bits 31:3 must read 0", data, read_end));
    if (expected == 1 && data[2] !== 1'b1)
      fail($sformatf("STATUS %h at %0.3f ns: bit 2 = 0 with the port held back from 4 to 2 hclk cycles before",
                     data, read_end));
    if (expected == 0 && data[2] !== 1'b0)
      fail($sformatf("STATUS %h at %0.3f ns: bit 2 = 1 with the port open or in reset from 4 to 2 hclk cycles before",
                     data, read_end));
    if (expected == 1 && stall_writeback_held && (data & 32'h6) !== 32'h6)
      fail($sformatf("STATUS %h at %0.3f ns under mask 0x6: bits 2 and 1 must be set with the port and writer held",
                     data, read_end));
    if (expected == 0 && stall_window_reset_only)
      stall_reads_in_reset++;
  endfunction

  task automatic poll_status();
    status_poller_running = 1'b1;
    while (status_polling) begin
      if (!hresetn) begin
        fabric_wait(1);
      end else begin
        repeat (32)
          ahb_ops.push_back(ahb_op(1'b0, 8'h14, 3'd2, 32'h0));
        ahb_execute();
        foreach (ahb_results[i])
          check_stall_read(ahb_result_times[i], ahb_results[i]);
      end
    end
    status_poller_running = 1'b0;
  endtask

  // Last edge at which the port changed to the given state, up to a time
  function automatic realtime port_change_before(input realtime limit, input int state);
    realtime found;
    found = -1.0;
    for (int i = 1; i < port_edge_time.size() && port_edge_time[i] <= limit; i++)
      if (port_edge_state[i] == state && port_edge_state[i - 1] != state)
        found = port_edge_time[i];
    return found;
  endfunction

  // First read after a time that shows the given bit 2, in hclk cycles from that time
  function automatic real read_latency(input realtime from, input logic bit2);
    foreach (stall_read_time[i])
      if (stall_read_time[i] > from && stall_read_data[i][2] === bit2)
        return (stall_read_time[i] - from) / hclk_period;
    return -1.0;
  endfunction

  // Whole tiles go in with the writer stopped until a quad has been held back for 1000 cycles.
  // That is longer than a drain of these one-layer tiles, so both buffers are full by then and
  // the stall lasts until the writer is let go. The held quad stays offered until it is taken,
  // and a tile-end quad follows once the port has been open for 64 cycles, so that the stall
  // ends cleanly.
  logic    stall_confirmed;
  realtime stall_end_time;

  task automatic send_until_stall(input logic [15:0] coverage);
    int sent;
    sent = 0;
    while (!stall_confirmed && sent < 8 * 256) begin
      send_quad(make_quad(sent % 256, coverage, TRANSLUCENT, 1'b0, sent % 256 == 255));
      sent++;
    end
    stall_end_time = port_change_before($realtime, PORT_OPEN);
    core_align();
    while (!stall_confirmed || !frag_ready)
      core_wait(1);
    core_wait(64);
    send_quad(make_quad(255, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b1));
  endtask

  task automatic wait_stall_confirmed();
    int held;
    longint start;
    held = 0;
    start = core_cycle;
    core_align();
    while (held < 1000 && core_cycle - start < 30000) begin
      core_wait(1);
      held = (frag_valid && !frag_ready) ? held + 1 : 0;
    end
    if (held < 1000)
      fail("the port was never held back for 1000 cycles with the writer stopped");
    stall_confirmed = 1'b1;
  endtask

  // Fragment port held back (STATUS bit 2)
  task automatic test_frag_stall_status();
    realtime stall_start;
    realtime stall_end;
    realtime release_time;
    real rise;
    real fall;
    int reads_after_fabric_reset;
    int reads_after_core_reset;

    wait_idle();
    register_expect(8'h14, 32'h0, "STATUS at idle before the stall");
    port_history_on = 1'b1;
    status_polling = 1'b1;
    fork
      poll_status();
    join_none

    // Stall with the writer stopped, then a fabric reset in it
    stall_confirmed = 1'b0;
    wb_ready_percent = 0;
    fork
      send_until_stall(16'hFFFF);
      begin
        wait_stall_confirmed();
        stall_writeback_held = 1'b1;
        fabric_wait(80);
        stall_start = port_change_before($realtime, PORT_HELD);
        rise = read_latency(stall_start, 1'b1);
        note($sformatf("port held back from %0.3f ns, STATUS bit 2 = 1 in the read %0.2f hclk cycles later",
                       stall_start, rise));
        if (rise < 0.0 || rise > 4.0)
          fail($sformatf("STATUS bit 2 rose %0.2f hclk cycles after the port was held back, bound 4", rise));
        fabric_reset_assert();
        fabric_wait(16);
        fabric_reset_release();
        release_time = $realtime;
        fabric_wait(40);
        reads_after_fabric_reset = 0;
        foreach (stall_read_time[i])
          if (stall_read_time[i] > release_time && stall_read_time[i] < release_time + 3.0 * hclk_period &&
              stall_read_data[i][2] === 1'b1)
            reads_after_fabric_reset++;
        if (reads_after_fabric_reset == 0)
          fail("no read in the first hclk cycles after the fabric reset showed the held port");
        stall_writeback_held = 1'b0;
        wb_ready_percent = 100;
      end
    join
    wait_idle();
    fabric_wait(40);
    stall_end = stall_end_time;
    fall = read_latency(stall_end, 1'b0);
    note($sformatf("port open again from %0.3f ns, STATUS bit 2 = 0 in the read %0.2f hclk cycles later",
                   stall_end, fall));
    if (fall < 0.0 || fall > 4.0)
      fail($sformatf("STATUS bit 2 fell %0.2f hclk cycles after the port opened, bound 4", fall));

    // Core reset with a quad held at the port: bit 2 reads 0 in reset even though the quad
    // stays offered, and 1 after the release until frag_ready rises.
    stall_confirmed = 1'b0;
    wb_ready_percent = 0;
    fork
      send_until_stall(16'h0F0F);
      begin
        wait_stall_confirmed();
        core_reset_pulse(40, 0.3);
        release_time = $realtime;
        wb_ready_percent = 100;
      end
    join
    wait_idle();
    fabric_wait(40);
    reads_after_core_reset = 0;
    foreach (stall_read_time[i])
      if (stall_read_time[i] > release_time && stall_read_expected[i] == 1 && stall_read_data[i][2] === 1'b1)
        reads_after_core_reset++;
    note($sformatf("%0d reads in the core reset with a quad offered, %0d with it held after the release",
                   stall_reads_in_reset, reads_after_core_reset));
    if (stall_reads_in_reset < 4)
      fail("bench sequencing: too few reads inside the core reset");
    if (reads_after_core_reset == 0)
      fail("no read showed the quad held back after the core reset");

    status_polling = 1'b0;
    while (status_poller_running)
      fabric_wait(1);
    port_history_on = 1'b0;
    note($sformatf("%0d STATUS reads checked against the port", stall_read_time.size()));
    check_counters("frag_stall_status");
  endtask

  // Run selection
  // DR-8 (bank outline) and case 3 of the second review (hresetn input budget) are floorplan and
  // timing checks, so no run covers them. A run can name several tests, separated by commas,
  // which follow one another after one reset. Sign-off takes twelve runs at most.
  string run_tests [$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blend_samples=%d", blend_samples));
    void'($urandom(seed));
    last_tile_settings = SETTINGS_DEFAULT;
    tiles_opened = 0;
    tiles_closed = 0;
    quads_accepted = 0;
    reset_core();
    power_on_reset();

    for (int i = 0, first = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    foreach (run_tests[i]) begin
      test_name = run_tests[i];
      case (test_name)
        "workload": test_workload();
        "same_word": test_same_word();
        "occlusion": test_occlusion();
        "empty": test_empty();
        "backpressure": test_backpressure();
        "drain_skew": test_drain_skew();
        "tile_end_stall": test_tile_end_stall();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "ahb": test_ahb();
        "random": test_random();
        "model_vectors": test_model_vectors();
        "frag_stall_status": test_frag_stall_status();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    wait_idle();
    note($sformatf("%0d tiles, %0d quads, %0d beats checked", tiles_closed, quads_accepted, beats_checked));
    finish_run();
  end

endmodule
