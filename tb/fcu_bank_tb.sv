// Self-checking testbench of one fcu_bank, driven at its own ports against credits
`timescale 1ns/1ps

module fcu_bank_tb;
  import fcu_tb_model::*;

  // Clock
  real    clk_period = 1.041666;
  real    drive_skew;
  logic   clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    drive_skew = clk_period * 0.15;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Design under test
  logic         rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic [7:0]   frag_quad = '0;
  logic [31:0]  frag_color = '0;
  logic [3:0]   frag_coverage = '0;
  logic         frag_additive = 1'b0;
  logic         frag_tile_end = 1'b0;
  logic         frag_credit;
  logic         frag_stall;
  logic         drain_start = 1'b0;
  logic         drain_valid;
  logic [127:0] drain_color;
  logic         drain_last;
  logic         drain_credit = 1'b0;
  logic [31:0]  clear_color = '0;
  logic         occlusion_enable = 1'b1;
  logic         event_empty;
  logic [2:0]   event_occluded;
  logic         event_evict;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  fcu_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .frag_valid       (frag_valid),
    .frag_quad        (frag_quad),
    .frag_color       (frag_color),
    .frag_coverage    (frag_coverage),
    .frag_additive    (frag_additive),
    .frag_tile_end    (frag_tile_end),
    .frag_credit      (frag_credit),
    .frag_stall       (frag_stall),
    .drain_start      (drain_start),
    .drain_valid      (drain_valid),
    .drain_color      (drain_color),
    .drain_last       (drain_last),
    .drain_credit     (drain_credit),
    .clear_color      (clear_color),
    .occlusion_enable (occlusion_enable),
    .event_empty      (event_empty),
    .event_occluded   (event_occluded),
    .event_evict      (event_evict),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run state
  string  test_name = "random";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint max_cycles = 200000;
  longint last_progress = 0;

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
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Plan of fragments to send, in order. The first fragment of a tile carries the tile's settings,
  // and an early tile may start while the previous one still waits for its drain.
  typedef struct packed {
    logic        tile_end;
    logic        additive;
    logic [3:0]  coverage;
    logic [31:0] color;
    logic [7:0]  quad;
  } fragment_t;

  typedef struct packed {
    fragment_t   fragment;
    logic        first;
    logic        early;
    logic        occlusion;
    logic [31:0] clear_color;
    logic [7:0]  gap;
  } plan_t;

  plan_t plan [$];

  // Fragments sent and not yet let go from cycle 0, oldest first
  typedef struct packed {
    logic [7:0]  quad;
    logic        tile_end;
    logic        evict;
    logic        empty;
    logic [2:0]  freed;
    longint      credit;
  } sent_t;

  // Evictions whose tile color is not yet written, and the counter events still to come
  typedef struct packed {
    logic [7:0]  quad;
    longint      advance;
    longint      write;
  } flight_t;

  typedef struct packed {
    logic        empty;
    logic [2:0]  freed;
    logic        evict;
    longint      advance;
  } event_t;

  sent_t        sent [$];
  flight_t      flights [$];
  event_t       expected_events [$];
  logic [127:0] expected_drain [$];

  // Spot checks of drained pixels against figures worked out by hand
  int           spot_tile [$];
  int           spot_quad [$];
  logic [127:0] spot_color [$];

  // Port and sequencing state
  int     credits = 0;
  int     grants_seen = 0;
  longint release_cycle = -1;
  longint ignore_until = 0;
  logic   tile_closed = 1'b0;
  longint tile_end_credit = -1;
  int     quiet_cycles = 0;
  longint drain_start_due = -1;
  int     drains_started = 0;
  int     drain_index = 0;
  int     join_count = 0;
  int     tiles_ended = 0;
  int     tiles_drained = 0;
  int     drained_serial = 0;
  int     gap_left = 0;
  logic   settings_due = 1'b0;
  logic [32:0] settings_due_value;
  longint settings_apply_cycle = -1;
  longint event_latency = -1;

  // Knobs
  int     join_percent = 100;
  int     drain_delay_max = 0;

  // Statistics
  int     fragments_sent = 0;
  int     evictions_seen = 0;
  int     hazard_stalls = 0;
  int     late_writes = 0;
  int     pixels_drained = 0;
  int     waiting_at_drain = 0;

  // Reference model, one fragment at the time it is sent
  function automatic void model_fragment(input fragment_t fragment, input logic [32:0] settings, output sent_t record);
    int pixel;
    logic [31:0] occluded_before;
    logic [31:0] evictions_before;
    settings_t tile;

    if (!tile_open) begin
      tile.clear_color = settings[31:0];
      tile.occlusion = settings[32];
      tile.resolve_sample0 = 1'b0;
      open_tile(tile);
    end

    pixel = int'(fragment.quad);
    record.quad = fragment.quad;
    record.tile_end = fragment.tile_end;
    record.credit = -1;
    record.empty = fragment.coverage == 4'd0;
    record.evict = 1'b0;
    record.freed = 3'd0;
    if (!record.empty) begin
      occluded_before = count_occluded;
      evictions_before = count_evictions;
      update_slots(pixel, fragment.coverage, is_opaque(fragment.color, fragment.additive));
      record.freed = 3'(count_occluded - occluded_before);
      record.evict = count_evictions != evictions_before;
      for (int s = 0; s < 4; s++)
        if (fragment.coverage[s])
          pixel_color[pixel][32*s +: 32] = blend_sample(fragment.color, pixel_color[pixel][32*s +: 32],
                                                        fragment.additive);
    end

    if (fragment.tile_end) begin
      for (int q = 0; q < 256; q++)
        expected_drain.push_back(pixel_color[q]);
      tile_open = 1'b0;
    end
  endfunction

  // Credits
  // After its reset the bank grants four credits in consecutive cycles. Every later pulse moves the
  // oldest queued fragment into the input register, and none may move between a tile-end fragment
  // and the drain_last of its tile.
  function automatic void check_credit();
    if (frag_credit !== 1'b0 && frag_credit !== 1'b1) begin
      fail("frag_credit is unknown");
      return;
    end
    if (grants_seen > 0 && grants_seen < 4 && !frag_credit) begin
      fail($sformatf("only %0d credit grants in a row after reset", grants_seen));
      credits = 4;
      grants_seen = 4;
    end
    if (grants_seen < 4 && release_cycle >= 0 && cycle - release_cycle > 256) begin
      fail("no credit grants within 256 cycles of the reset release");
      finish_run();
    end
    if (!frag_credit)
      return;

    last_progress = cycle;
    if (grants_seen < 4) begin
      grants_seen++;
      credits++;
      if (grants_seen == 1)
        note($sformatf("first credit grant %0d cycles after the reset release", cycle - release_cycle));
      return;
    end

    begin
      int index;
      index = -1;
      for (int i = 0; i < sent.size(); i++)
        if (sent[i].credit < 0) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail("frag_credit with no fragment in the queue");
      end else begin
        if (tile_closed)
          fail("a fragment left the queue between a tile-end fragment and the drain_last of its tile");
        sent[index].credit = cycle;
        if (sent[index].tile_end) begin
          tile_closed = 1'b1;
          tile_end_credit = cycle;
          quiet_cycles = 0;
        end
      end
    end
    credits++;
    if (credits > 4)
      fail("frag_credit beyond the four queue entries");
  endfunction

  // Cycle 0 and the stall pulses
  // Stall pulses have the latency of the credit pulses, so bank cycle t shows at the ports in cycle
  // t + 1, and a fragment whose credit pulses in cycle t is in cycle 0 from bank cycle t on.
  function automatic void model_pipeline();
    longint t;
    logic   tile_read;
    logic   evict_stall;
    logic   hazard;
    logic   held;
    logic   expected;

    t = cycle - 1;
    tile_read = 1'b0;
    evict_stall = 1'b0;
    hazard = 1'b0;
    held = 1'b0;

    foreach (flights[i])
      if (flights[i].advance + 3 == t)
        tile_read = 1'b1;
    foreach (flights[i])
      if (flights[i].write < 0 && t >= flights[i].advance + 7 && !tile_read) begin
        flights[i].write = t;
        if (t > flights[i].advance + 7)
          late_writes++;
      end
    foreach (flights[i])
      if (flights[i].advance == t - 1)
        evict_stall = 1'b1;

    if (sent.size() > 0 && sent[0].credit >= 0 && sent[0].credit <= t) begin
      foreach (flights[i])
        if (flights[i].quad == sent[0].quad && t >= flights[i].advance + 2 &&
            (flights[i].write < 0 || flights[i].write >= t))
          hazard = 1'b1;
      held = evict_stall || hazard;
      if (hazard)
        hazard_stalls++;
      if (!held) begin
        event_t next_event;
        next_event.empty = sent[0].empty;
        next_event.freed = sent[0].freed;
        next_event.evict = sent[0].evict;
        next_event.advance = t;
        if (sent[0].empty || sent[0].freed != 3'd0 || sent[0].evict)
          expected_events.push_back(next_event);
        if (sent[0].evict) begin
          flight_t flight;
          flight.quad = sent[0].quad;
          flight.advance = t;
          flight.write = -1;
          flights.push_back(flight);
          evictions_seen++;
        end
        void'(sent.pop_front());
      end
    end

    expected = evict_stall || held;
    if (frag_stall !== expected)
      fail($sformatf("frag_stall is %b, expected %b (%0s)", frag_stall, expected,
                     hazard ? "eviction hazard" : evict_stall ? "eviction" : "no hold"));

    while (flights.size() > 0 && flights[0].write >= 0 && flights[0].write < t)
      void'(flights.pop_front());
  endfunction

  // Counter events, one update per fragment in the order in which fragments leave cycle 0
  function automatic void check_events();
    logic any;
    any = event_empty !== 1'b0 || event_occluded !== 3'd0 || event_evict !== 1'b0;
    if (event_latency >= 0)
      while (expected_events.size() > 0 && expected_events[0].advance + event_latency < cycle) begin
        fail($sformatf("no event for the fragment let go in bank cycle %0d", expected_events[0].advance));
        void'(expected_events.pop_front());
      end
    if (!any)
      return;
    if (expected_events.size() == 0) begin
      fail($sformatf("unexpected event: empty %b, occluded %0d, evict %b", event_empty, event_occluded,
                     event_evict));
      return;
    end
    begin
      event_t expected;
      expected = expected_events.pop_front();
      if ({event_empty, event_occluded, event_evict} !== {expected.empty, expected.freed, expected.evict})
        fail($sformatf("event empty %b, occluded %0d, evict %b, expected %b, %0d, %b", event_empty,
                       event_occluded, event_evict, expected.empty, expected.freed, expected.evict));
      if (event_latency < 0) begin
        event_latency = cycle - expected.advance;
        note($sformatf("events come %0d cycles after a fragment leaves cycle 0", event_latency));
        if (event_latency < 1 || event_latency > 8)
          fail("event latency outside 1 to 8 cycles");
      end else if (cycle - expected.advance != event_latency) begin
        fail($sformatf("event %0d cycles after its fragment left cycle 0, not %0d", cycle - expected.advance,
                       event_latency));
      end
    end
  endfunction

  // Drained pixels, in q order against the join's three entries
  function automatic void check_drain();
    logic [127:0] expected;
    if (drain_valid !== 1'b0 && drain_valid !== 1'b1) begin
      fail("drain_valid is unknown");
      return;
    end
    if (!drain_valid)
      return;
    last_progress = cycle;
    if (drains_started == tiles_drained) begin
      fail("drain_valid with no drain started");
      return;
    end
    if (drain_index == 0 && expected_events.size() != 0)
      fail($sformatf("%0d counter events still missing when the drain began", expected_events.size()));
    if (expected_drain.size() == 0) begin
      fail("drained pixel with no tile to drain");
      return;
    end
    expected = expected_drain.pop_front();
    if (drain_color !== expected)
      fail($sformatf("drained q=%0d %h_%h_%h_%h, expected %h_%h_%h_%h", drain_index, drain_color[127:96],
                     drain_color[95:64], drain_color[63:32], drain_color[31:0], expected[127:96],
                     expected[95:64], expected[63:32], expected[31:0]));
    for (int i = 0; i < spot_tile.size(); i++)
      if (spot_tile[i] == drained_serial && spot_quad[i] == drain_index && drain_color !== spot_color[i])
        fail($sformatf("drained q=%0d %h, worked example gives %h", drain_index, drain_color, spot_color[i]));
    if (drain_last !== (drain_index == 255))
      fail($sformatf("drain_last is %b at q=%0d", drain_last, drain_index));
    if (join_count == 3)
      fail("drain_valid without a drain credit");
    else
      join_count++;
    pixels_drained++;
    drain_index++;
    if (drain_index == 256) begin
      drain_index = 0;
      tiles_drained++;
      drained_serial++;
      tile_closed = 1'b0;
      if (settings_due && settings_apply_cycle < 0)
        settings_apply_cycle = cycle + $urandom_range(1);
      if (sent.size() > 0)
        waiting_at_drain++;
    end
  endfunction

  // The drain may start once five cycles without a stall have followed the tile-end credit
  function automatic void count_quiet();
    if (tile_end_credit < 0 || drain_start_due >= 0 || cycle <= tile_end_credit)
      return;
    if (!frag_stall)
      quiet_cycles++;
    if (quiet_cycles == 5)
      drain_start_due = cycle + 1 + $urandom_range(drain_delay_max);
  endfunction

  function automatic void observe();
    if (cycle < ignore_until)
      return;
    if (scan_out !== 4'd0)
      fail("scan_out is not 0");
    check_credit();
    model_pipeline();
    check_events();
    check_drain();
    count_quiet();
  endfunction

  // Drivers
  function automatic void apply_settings(input logic [32:0] settings);
    clear_color = settings[31:0];
    occlusion_enable = settings[32];
  endfunction

  function automatic void send_head();
    plan_t  head;
    sent_t  record;
    head = plan.pop_front();
    {frag_tile_end, frag_additive, frag_coverage, frag_color, frag_quad} = head.fragment;
    frag_valid = 1'b1;
    credits--;
    fragments_sent++;
    last_progress = cycle;
    model_fragment(head.fragment, {head.occlusion, head.clear_color}, record);
    sent.push_back(record);
    if (head.fragment.tile_end)
      tiles_ended++;
    if (plan.size() > 0)
      gap_left = plan[0].gap;
  endfunction

  function automatic void drive_fragment();
    plan_t head;
    if (plan.size() == 0 || credits == 0)
      return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    head = plan[0];
    if (head.first) begin
      if (tiles_ended == tiles_drained && !settings_due) begin
        apply_settings({head.occlusion, head.clear_color});
      end else if (head.early && tiles_ended - tiles_drained == 1 && !settings_due) begin
        settings_due = 1'b1;
        settings_due_value = {head.occlusion, head.clear_color};
        settings_apply_cycle = -1;
      end else begin
        return;
      end
    end
    send_head();
  endfunction

  task automatic drive();
    frag_valid = 1'b0;
    {frag_tile_end, frag_additive, frag_coverage, frag_color, frag_quad} = 46'({$urandom, $urandom});
    drain_start = 1'b0;
    drain_credit = 1'b0;
    scan_in = 4'($urandom);
    if (!rst_n)
      return;

    if (settings_due && settings_apply_cycle >= 0 && cycle >= settings_apply_cycle) begin
      apply_settings(settings_due_value);
      settings_due = 1'b0;
      settings_apply_cycle = -1;
    end

    drive_fragment();

    if (drain_start_due >= 0 && cycle >= drain_start_due) begin
      drain_start = 1'b1;
      drains_started++;
      drain_start_due = -1;
      tile_end_credit = -1;
      if (sent.size() > 0)
        note($sformatf("drain_start with %0d fragments of the next tile sent", sent.size()));
    end

    if (join_count > 0 && $urandom_range(99) < join_percent) begin
      join_count--;
      drain_credit = 1'b1;
    end
  endtask

  // One cycle: outputs are read and inputs driven a little after the rising edge
  task automatic step();
    @(posedge clk);
    #(drive_skew);
    cycle++;
    observe();
    drive();
    if (cycle - last_progress > 5000) begin
      fail("watchdog: no credit, fragment or drained pixel for 5000 cycles");
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  endtask

  function automatic logic idle();
    return plan.size() == 0 && sent.size() == 0 && tiles_ended == tiles_drained && join_count == 0 &&
           drain_start_due < 0;
  endfunction

  task automatic run_until_idle();
    while (!idle())
      step();
    repeat (40)
      step();
    if (credits != 4)
      fail($sformatf("%0d credits held at idle, expected 4", credits));
    if (expected_events.size() != 0)
      fail($sformatf("%0d counter events never came", expected_events.size()));
    if (expected_drain.size() != 0)
      fail($sformatf("%0d pixels never drained", expected_drain.size()));
  endtask

  // Reset
  // The bank registers rst_n once more, so its outputs may still carry old traffic for two cycles
  // and must be quiet from the third. Whatever was sent or planned for the open tiles is dropped.
  task automatic reset_bank(input int low_cycles);
    rst_n = 1'b0;
    ignore_until = cycle + 2;
    note($sformatf("reset for %0d cycles with %0d fragments in flight, drain at q=%0d", low_cycles,
                   sent.size(), drain_index));
    credits = 0;
    grants_seen = 0;
    release_cycle = -1;
    tile_closed = 1'b0;
    tile_end_credit = -1;
    drain_start_due = -1;
    drains_started = 0;
    drain_index = 0;
    join_count = 0;
    tiles_ended = 0;
    tiles_drained = 0;
    settings_due = 1'b0;
    settings_apply_cycle = -1;
    sent.delete();
    flights.delete();
    expected_events.delete();
    expected_drain.delete();
    reset_core();
    while (plan.size() > 0 && !plan[0].first)
      void'(plan.pop_front());
    gap_left = 0;
    frag_valid = 1'b0;
    drain_start = 1'b0;
    drain_credit = 1'b0;
    repeat (low_cycles)
      step();
    rst_n = 1'b1;
    release_cycle = cycle;
    last_progress = cycle;
  endtask

  // Plan builders
  logic [31:0] tile_clear = 32'h0;
  logic        tile_occlusion = 1'b1;
  logic        tile_early = 1'b0;
  logic        tile_first = 1'b1;

  function automatic void begin_tile(input logic [31:0] clear, input logic occlusion, input logic early);
    tile_clear = clear;
    tile_occlusion = occlusion;
    tile_early = early;
    tile_first = 1'b1;
  endfunction

  function automatic void add(input int q, input logic [31:0] color, input logic [3:0] coverage,
                              input logic additive = 1'b0, input logic tile_end = 1'b0, input int gap = 0);
    plan_t entry;
    entry.fragment.tile_end = tile_end;
    entry.fragment.additive = additive;
    entry.fragment.coverage = coverage;
    entry.fragment.color = color;
    entry.fragment.quad = 8'(q);
    entry.first = tile_first;
    entry.early = tile_early;
    entry.occlusion = tile_occlusion;
    entry.clear_color = tile_clear;
    entry.gap = 8'(gap);
    plan.push_back(entry);
    if (plan.size() == 1)
      gap_left = gap;
    tile_first = tile_end;
  endfunction

  function automatic void spot(input int tile, input int q, input logic [127:0] color);
    spot_tile.push_back(tile);
    spot_quad.push_back(q);
    spot_color.push_back(color);
  endfunction

  function automatic logic [31:0] random_color(input logic [7:0] alpha);
    logic [31:0] color;
    color[31:24] = alpha;
    for (int c = 0; c < 3; c++)
      color[8*c +: 8] = ($urandom_range(9) == 0) ? 8'($urandom) : 8'($urandom_range(int'(alpha), 0));
    return color;
  endfunction

  function automatic logic [31:0] any_color();
    int pick;
    pick = $urandom_range(3);
    return random_color(pick == 0 ? 8'hFF : 8'($urandom));
  endfunction

  function automatic logic [3:0] any_coverage();
    int pick;
    pick = $urandom_range(9);
    if (pick < 4)
      return 4'hF;
    if (pick == 4)
      return 4'h0;
    return 4'($urandom_range(15, 1));
  endfunction

  function automatic logic [31:0] any_clear();
    return ($urandom_range(3) == 0) ? 32'h0 : $urandom;
  endfunction

  // Four slots of one pixel, so that its next fragment evicts
  function automatic void fill_pixel(input int q);
    repeat (4)
      add(q, random_color(8'($urandom_range(200, 40))), 4'hF);
  endfunction

  // Worked examples of the specification, with the drained pixels written out
  task automatic test_examples();
    begin_tile(32'hFF3264C8, 1'b1, 1'b0);
    add(10, 32'h80002040, 4'b0011);
    add(11, 32'h10FA3C64, 4'b1000, 1'b1);
    add(12, 32'h80002040, 4'b0011);
    add(12, 32'h80002040, 4'b1100);
    add(12, 32'hFF0000FF, 4'b0111);
    add(13, 32'h80002040, 4'b0011);
    repeat (3)
      add(13, 32'h40404040, 4'b1111);
    add(13, 32'h20000020, 4'b1111);
    add(13, 32'h20000020, 4'b1111, 1'b0, 1'b0, 3);
    add(14, 32'h80002040, 4'b0000);
    add(255, 32'hFF0000FF, 4'b0000, 1'b0, 1'b1);
    spot(0, 10, {32'hFF3264C8, 32'hFF3264C8, 32'hFF1952A4, 32'hFF1952A4});
    spot(0, 11, {32'hFFFFA0FF, 32'hFF3264C8, 32'hFF3264C8, 32'hFF3264C8});
    spot(0, 12, {32'hFF1952A4, 32'hFF0000FF, 32'hFF0000FF, 32'hFF0000FF});
    spot(0, 14, {4{32'hFF3264C8}});

    // A tile of one zero-coverage fragment drains the clear color everywhere
    begin_tile(32'h12345678, 1'b1, 1'b0);
    add(77, 32'hFFFFFFFF, 4'b0000, 1'b0, 1'b1);
    spot(1, 0, {4{32'h12345678}});
    spot(1, 255, {4{32'h12345678}});

    // With occlusion clearing off an opaque fragment evicts instead of clearing
    begin_tile(32'h00000000, 1'b0, 1'b0);
    fill_pixel(20);
    add(20, 32'hFF00FF00, 4'b1111);
    add(21, 32'hFF00FF00, 4'b1111);
    add(21, 32'h80808080, 4'b0110, 1'b1);
    add(21, 32'hFF0000FF, 4'b1111, 1'b0, 1'b1);
    run_until_idle();
  endtask

  // Eviction trains on one pixel with 0 to 9 idle cycles between them, so that a following
  // fragment meets the eviction ahead of it at every step up to its write-back
  task automatic test_hazard();
    begin_tile(32'hFF202020, 1'b1, 1'b0);
    for (int gap = 0; gap < 10; gap++) begin
      int q;
      q = 16 * gap + 1;
      fill_pixel(q);
      for (int i = 0; i < 3; i++)
        add(q, random_color(8'($urandom_range(200, 40))), 4'hF, 1'b0, 1'b0, i == 0 ? 12 : gap);
    end

    // Two pixels of one metadata word evicting back to back hold for the eviction only
    fill_pixel(200);
    fill_pixel(201);
    add(200, random_color(8'h80), 4'hF, 1'b0, 1'b0, 12);
    add(201, random_color(8'h80), 4'hF);
    add(200, random_color(8'h80), 4'hF);
    add(201, random_color(8'h80), 4'hF);

    // An eviction four cycles behind reads the tile color in the write-back cycle of the first,
    // which moves that write-back, and the hold of the next fragment of its pixel, one cycle later
    fill_pixel(210);
    fill_pixel(211);
    add(210, random_color(8'h60), 4'hF, 1'b0, 1'b0, 12);
    add(212, random_color(8'h60), 4'b0101);
    add(213, random_color(8'h60), 4'b0101);
    add(211, random_color(8'h60), 4'hF);
    add(210, random_color(8'h60), 4'hF);
    add(210, 32'h0, 4'h0);

    // A zero-coverage or occluding fragment of the pixel is held like any other
    fill_pixel(220);
    add(220, random_color(8'h90), 4'hF, 1'b0, 1'b0, 12);
    add(220, random_color(8'h90), 4'h0);
    add(220, random_color(8'hFF), 4'b0011);
    add(220, random_color(8'h90), 4'hF, 1'b1);
    add(255, 32'h0, 4'h0, 1'b0, 1'b1);

    // Same trains with the join slow and the drain started late
    begin_tile(32'h00000000, 1'b0, 1'b0);
    for (int gap = 0; gap < 10; gap++) begin
      int q;
      q = 16 * gap + 7;
      fill_pixel(q);
      for (int i = 0; i < 2; i++)
        add(q, random_color(8'($urandom_range(255, 0))), any_coverage() | 4'b0001, 1'($urandom),
            1'b0, i == 0 ? 12 : gap);
    end
    add(7, 32'h0, 4'h0, 1'b0, 1'b1);
    run_until_idle();
    note($sformatf("%0d evictions, %0d cycles held for the eviction hazard, %0d write-backs moved to cycle 8",
                   evictions_seen, hazard_stalls, late_writes));
  endtask

  // Fragments of the next tile wait in the queue from before drain_start until the drain ends. Their
  // first two clear or keep a slot by the new occlusion setting, which must be in place at once.
  task automatic test_waiting();
    for (int tile = 0; tile < 8; tile++) begin
      begin_tile(any_clear(), tile % 2 == 0, tile > 0);
      if (tile % 4 == 3) begin
        add($urandom_range(255), any_color(), 4'h0, 1'b0, 1'b1);
        continue;
      end
      add(0, random_color(8'h80), 4'b0011);
      add(0, random_color(8'hFF), 4'b0111);
      for (int i = 1; i < 4; i++) begin
        add(2 * i, random_color(8'hFF), 4'($urandom_range(15, 1)));
        add(2 * i + 1, any_color(), any_coverage(), 1'($urandom_range(4) == 0));
      end
      fill_pixel(254);
      add(254, any_color(), 4'hF);
      add(255, any_color(), 4'hF, 1'b0, 1'b1);
    end
    run_until_idle();
    note($sformatf("%0d drains began with fragments of the next tile waiting", waiting_at_drain));
  endtask

  // Random tiles of a few pixels, so that evictions and hazards are frequent
  task automatic plan_random_tile(input int length, input logic early);
    int pool [$];
    int pool_size;
    begin_tile(any_clear(), 1'($urandom_range(3) != 0), early);
    pool_size = $urandom_range(12, 1);
    for (int i = 0; i < pool_size; i++) begin
      int q;
      q = $urandom_range(255);
      pool.push_back(q);
      if ($urandom_range(1))
        pool.push_back(q ^ 1);
    end
    for (int i = 0; i < length; i++) begin
      int q;
      int gap;
      q = ($urandom_range(19) == 0) ? $urandom_range(255) : pool[$urandom_range(pool.size() - 1)];
      gap = ($urandom_range(9) < 7) ? 0 : ($urandom_range(9) == 0) ? $urandom_range(12, 5) : $urandom_range(4, 1);
      add(q, any_color(), any_coverage(), 1'($urandom_range(6) == 0), i == length - 1, gap);
    end
  endtask

  task automatic test_random();
    for (int tile = 0; tile < 24; tile++) begin
      join_percent = ($urandom_range(3) == 0) ? $urandom_range(60, 5) : 100;
      drain_delay_max = $urandom_range(1) ? 0 : $urandom_range(20);
      plan_random_tile($urandom_range(160, 1), $urandom_range(2) == 0);
      while (plan.size() > 0)
        step();
    end
    run_until_idle();
    note($sformatf("%0d evictions, %0d cycles held for the eviction hazard, %0d drains with fragments waiting",
                   evictions_seen, hazard_stalls, waiting_at_drain));
  endtask

  // The drain against a slow and bursty join, over pixels of every slot count
  task automatic test_drain_credit();
    for (int tile = 0; tile < 3; tile++) begin
      begin_tile(any_clear(), 1'b1, 1'b0);
      for (int q = 0; q < 256; q++) begin
        int slots;
        slots = (q + tile) % 5;
        for (int k = 0; k < slots; k++)
          add(q, random_color(8'($urandom_range(230, 10))), any_coverage() | 4'b1000, 1'($urandom_range(5) == 0));
      end
      add(128, any_color(), 4'hF, 1'b0, 1'b1);
    end
    for (int tile = 0; tile < 3; tile++) begin
      join_percent = (tile == 0) ? 3 : (tile == 1) ? 40 : 100;
      drain_delay_max = 5;
      while (tiles_drained < tile + 1 || drain_index != 0)
        step();
    end
    join_percent = 100;
    run_until_idle();
  endtask

  // Tile ends next to evictions, with the drain started at the earliest cycle the rule allows
  task automatic test_tile_end();
    drain_delay_max = 0;
    for (int variant = 0; variant < 6; variant++) begin
      int q;
      q = 40 + variant;
      begin_tile(any_clear(), 1'b1, variant % 2 == 1);
      fill_pixel(q);
      fill_pixel(0);
      case (variant)
        0: add(q, any_color(), 4'hF, 1'b0, 1'b1);
        1: begin
          add(q, any_color(), 4'hF);
          add(q, any_color(), 4'hF, 1'b0, 1'b1);
        end
        2: begin
          add(q, any_color(), 4'hF);
          add(q, any_color(), 4'h0, 1'b0, 1'b1);
        end
        3: begin
          add(0, any_color(), 4'hF);
          add(q, any_color(), 4'hF, 1'b0, 1'b1);
        end
        4: begin
          add(0, any_color(), 4'hF);
          add(q, any_color(), 4'hF);
          add(0, any_color(), 4'hF, 1'b0, 1'b1);
        end
        default: begin
          add(q, any_color(), 4'hF);
          add(q + 1, any_color(), 4'h1, 1'b0, 1'b1, 3);
        end
      endcase
    end
    run_until_idle();
  endtask

  // Resets in mid-traffic, each followed by a fragment in the cycle of the first credit grant
  task automatic test_reset();
    plan_random_tile(60, 1'b0);
    while (fragments_sent < 30)
      step();
    reset_bank($urandom_range(40, 16));
    plan_random_tile(40, 1'b0);
    run_until_idle();

    // During the drain
    plan_random_tile(50, 1'b0);
    join_percent = 50;
    while (drain_index < 100)
      step();
    reset_bank($urandom_range(40, 16));
    join_percent = 100;
    plan_random_tile(30, 1'b0);
    run_until_idle();

    // After the tile-end credit, before drain_start
    plan_random_tile(30, 1'b0);
    drain_delay_max = 30;
    while (tile_end_credit < 0)
      step();
    repeat ($urandom_range(4))
      step();
    reset_bank(16);
    drain_delay_max = 0;
    plan_random_tile(30, 1'b0);
    run_until_idle();

    // With fragments of the next tile waiting in the queue
    plan_random_tile(20, 1'b0);
    plan_random_tile(10, 1'b1);
    while (!(tile_closed && sent.size() > 1))
      step();
    reset_bank(16);
    plan_random_tile(30, 1'b0);
    run_until_idle();

    // During the metadata clear that follows a reset
    reset_bank(16);
    repeat ($urandom_range(120, 10))
      step();
    reset_bank(16);
    plan_random_tile(60, 1'b0);
    run_until_idle();
  endtask

  // One tile of the specification's sustained workload at this pixel position
  task automatic test_layers();
    begin_tile(32'h0, 1'b1, 1'b0);
    for (int layer = 0; layer < 6; layer++)
      for (int q = 0; q < 256; q++) begin
        logic [31:0] color;
        logic [3:0] coverage;
        logic additive;
        color = (layer == 0 || layer == 5) ? random_color(8'hFF) : random_color(8'($urandom_range(240, 16)));
        coverage = (layer == 5) ? 4'b0011 : 4'b1111;
        additive = layer == 2;
        add(q, color, coverage, additive, layer == 5 && q == 255);
      end
    run_until_idle();
    if (evictions_seen != 512)
      fail($sformatf("%0d evictions in the workload tile, expected 512", evictions_seen));
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_core();

    repeat (2)
      @(posedge clk);
    #(drive_skew);
    reset_bank(20);

    case (test_name)
      "examples": test_examples();
      "hazard": test_hazard();
      "waiting": test_waiting();
      "random": test_random();
      "drain_credit": test_drain_credit();
      "tile_end": test_tile_end();
      "reset": test_reset();
      "layers": test_layers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d fragments, %0d evictions, %0d pixels drained", fragments_sent, evictions_seen,
                   pixels_drained));
    finish_run();
  end

endmodule
