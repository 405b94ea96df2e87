--- a/tb/fcu_tb.sv
+++ b/tb/fcu_tb.sv
@@ -427,6 +427,7 @@
 
   ahb_op_t     ahb_ops [$];
   logic [31:0] ahb_results [$];
+  realtime     ahb_result_times [$];
   logic        ahb_aborted;
   logic        ahb_data_sel = 1'b0;
   realtime     fabric_reset_fall = -1.0;
@@ -495,6 +496,7 @@
 
     fabric_align();
     ahb_results.delete();
+    ahb_result_times.delete();
     ahb_aborted = 1'b0;
     address_index = 0;
     data_index = -1;
@@ -540,9 +542,10 @@
         waited = 0;
         last_progress_cycle = core_cycle;
         if (data_index >= 0) begin
-          if (!ahb_ops[data_index].write)
+          if (!ahb_ops[data_index].write) begin
             ahb_results.push_back(read_data);
-          else if (ahb_ops[data_index].sel)
+            ahb_result_times.push_back($realtime - hclk_skew);
+          end else if (ahb_ops[data_index].sel)
             model_register_write(ahb_ops[data_index], starts[data_index]);
         end
         data_index = (address_index < ahb_ops.size()) ? address_index : -1;
@@ -1472,9 +1475,282 @@
     note($sformatf("%0d beats and %0d register reads compared with the vector file", beats_checked, reads));
   endtask
 
+  // Fragment port state at every clk edge, for STATUS bit 2
+  // EITHER marks an edge that a core reset may or may not have reached yet, and RESET an edge
+  // in a core reset with a quad offered, which must read as open.
+  localparam int PORT_OPEN = 0;
+  localparam int PORT_HELD = 1;
+  localparam int PORT_EITHER = 2;
+  localparam int PORT_RESET = 3;
+
+  logic    port_history_on = 1'b0;
+  logic    port_held_next = 1'b0;
+  int      reset_low_edges = 0;
+  int      reset_high_edges = 0;
+  realtime port_edge_time [$];
+  int      port_edge_state [$];
+
+  always @(negedge clk)
+    port_held_next = frag_valid && !frag_ready;
+
+  // The core enters and leaves reset two or three edges after the first edge that samples
+  // rst_n low or high, so the third edge may go either way.
+  always @(posedge clk) begin
+    int state;
+    if (!rst_n) begin
+      reset_low_edges++;
+      reset_high_edges = 0;
+    end else begin
+      reset_high_edges++;
+      reset_low_edges = 0;
+    end
+    if (reset_low_edges == 3 || reset_high_edges == 3)
+      state = PORT_EITHER;
+    else if (reset_low_edges > 3 || (rst_n && reset_high_edges < 3))
+      state = port_held_next ? PORT_RESET : PORT_OPEN;
+    else
+      state = port_held_next ? PORT_HELD : PORT_OPEN;
+    if (port_history_on) begin
+      port_edge_time.push_back($realtime);
+      port_edge_state.push_back(state);
+    end
+  end
+
+  // A read shows the port's state at a clk edge from two to four hclk cycles before the end
+  // of its data phase. Returns the bit that the read must show, or PORT_EITHER where the
+  // window holds both states.
+  int stall_window_reset_only;
+
+  function automatic int stall_expected(input realtime read_end);
+    logic seen_open;
+    logic seen_held;
+    logic seen_reset;
+    seen_open = 1'b0;
+    seen_held = 1'b0;
+    seen_reset = 1'b0;
+    for (int i = port_edge_time.size() - 1; i >= 0; i--) begin
+      if (port_edge_time[i] <= read_end - 4.0 * hclk_period)
+        break;
+      if (port_edge_time[i] <= read_end - 2.0 * hclk_period) begin
+        case (port_edge_state[i])
+          PORT_OPEN: seen_open = 1'b1;
+          PORT_HELD: seen_held = 1'b1;
+          PORT_RESET: seen_reset = 1'b1;
+          default: begin
+            seen_open = 1'b1;
+            seen_held = 1'b1;
+          end
+        endcase
+      end
+    end
+    stall_window_reset_only = seen_reset && !seen_open && !seen_held;
+    if (seen_held && !seen_open && !seen_reset)
+      return 1;
+    if (!seen_held && (seen_open || seen_reset))
+      return 0;
+    return PORT_EITHER;
+  endfunction
+
+  // STATUS reads, back to back, checked against the port's history
+  logic        status_polling = 1'b0;
+  logic        status_poller_running = 1'b0;
+  logic        stall_writeback_held = 1'b0;
+  realtime     stall_read_time [$];
+  logic [31:0] stall_read_data [$];
+  int          stall_read_expected [$];
+  int          stall_reads_in_reset = 0;
+
+  function automatic void check_stall_read(input realtime read_end, input logic [31:0] data);
+    int expected;
+    expected = stall_expected(read_end);
+    stall_read_time.push_back(read_end);
+    stall_read_data.push_back(data);
+    stall_read_expected.push_back(expected);
+    if (data[31:3] !== '0)
+      fail($sformatf("STATUS %h at %0.3f ns: bits 31:3 must read 0", data, read_end));
+    if (expected == 1 && data[2] !== 1'b1)
+      fail($sformatf("STATUS %h at %0.3f ns: bit 2 = 0 with the port held back from 4 to 2 hclk cycles before",
+                     data, read_end));
+    if (expected == 0 && data[2] !== 1'b0)
+      fail($sformatf("STATUS %h at %0.3f ns: bit 2 = 1 with the port open or in reset from 4 to 2 hclk cycles before",
+                     data, read_end));
+    if (expected == 1 && stall_writeback_held && (data & 32'h6) !== 32'h6)
+      fail($sformatf("STATUS %h at %0.3f ns under mask 0x6: bits 2 and 1 must be set with the port and writer held",
+                     data, read_end));
+    if (expected == 0 && stall_window_reset_only)
+      stall_reads_in_reset++;
+  endfunction
+
+  task automatic poll_status();
+    status_poller_running = 1'b1;
+    while (status_polling) begin
+      if (!hresetn) begin
+        fabric_wait(1);
+      end else begin
+        repeat (32)
+          ahb_ops.push_back(ahb_op(1'b0, 8'h14, 3'd2, 32'h0));
+        ahb_execute();
+        foreach (ahb_results[i])
+          check_stall_read(ahb_result_times[i], ahb_results[i]);
+      end
+    end
+    status_poller_running = 1'b0;
+  endtask
+
+  // Last edge at which the port changed to the given state, up to a time
+  function automatic realtime port_change_before(input realtime limit, input int state);
+    realtime found;
+    found = -1.0;
+    for (int i = 1; i < port_edge_time.size() && port_edge_time[i] <= limit; i++)
+      if (port_edge_state[i] == state && port_edge_state[i - 1] != state)
+        found = port_edge_time[i];
+    return found;
+  endfunction
+
+  // First read after a time that shows the given bit 2, in hclk cycles from that time
+  function automatic real read_latency(input realtime from, input logic bit2);
+    foreach (stall_read_time[i])
+      if (stall_read_time[i] > from && stall_read_data[i][2] === bit2)
+        return (stall_read_time[i] - from) / hclk_period;
+    return -1.0;
+  endfunction
+
+  // Whole tiles go in with the writer stopped until a quad has been held back for 1000 cycles.
+  // That is longer than a drain of these one-layer tiles, so both buffers are full by then and
+  // the stall lasts until the writer is let go. The held quad stays offered until it is taken,
+  // and a tile-end quad follows once the port has been open for 64 cycles, so that the stall
+  // ends cleanly.
+  logic    stall_confirmed;
+  realtime stall_end_time;
+
+  task automatic send_until_stall(input logic [15:0] coverage);
+    int sent;
+    sent = 0;
+    while (!stall_confirmed && sent < 8 * 256) begin
+      send_quad(make_quad(sent % 256, coverage, TRANSLUCENT, 1'b0, sent % 256 == 255));
+      sent++;
+    end
+    stall_end_time = port_change_before($realtime, PORT_OPEN);
+    core_align();
+    while (!stall_confirmed || !frag_ready)
+      core_wait(1);
+    core_wait(64);
+    send_quad(make_quad(255, 16'hFFFF, TRANSLUCENT, 1'b0, 1'b1));
+  endtask
+
+  task automatic wait_stall_confirmed();
+    int held;
+    longint start;
+    held = 0;
+    start = core_cycle;
+    core_align();
+    while (held < 1000 && core_cycle - start < 30000) begin
+      core_wait(1);
+      held = (frag_valid && !frag_ready) ? held + 1 : 0;
+    end
+    if (held < 1000)
+      fail("the port was never held back for 1000 cycles with the writer stopped");
+    stall_confirmed = 1'b1;
+  endtask
+
+  // Fragment port held back (STATUS bit 2)
+  task automatic test_frag_stall_status();
+    realtime stall_start;
+    realtime stall_end;
+    realtime release_time;
+    real rise;
+    real fall;
+    int reads_after_fabric_reset;
+    int reads_after_core_reset;
+
+    wait_idle();
+    register_expect(8'h14, 32'h0, "STATUS at idle before the stall");
+    port_history_on = 1'b1;
+    status_polling = 1'b1;
+    fork
+      poll_status();
+    join_none
+
+    // Stall with the writer stopped, then a fabric reset in it
+    stall_confirmed = 1'b0;
+    wb_ready_percent = 0;
+    fork
+      send_until_stall(16'hFFFF);
+      begin
+        wait_stall_confirmed();
+        stall_writeback_held = 1'b1;
+        fabric_wait(80);
+        stall_start = port_change_before($realtime, PORT_HELD);
+        rise = read_latency(stall_start, 1'b1);
+        note($sformatf("port held back from %0.3f ns, STATUS bit 2 = 1 in the read %0.2f hclk cycles later",
+                       stall_start, rise));
+        if (rise < 0.0 || rise > 4.0)
+          fail($sformatf("STATUS bit 2 rose %0.2f hclk cycles after the port was held back, bound 4", rise));
+        fabric_reset_assert();
+        fabric_wait(16);
+        fabric_reset_release();
+        release_time = $realtime;
+        fabric_wait(40);
+        reads_after_fabric_reset = 0;
+        foreach (stall_read_time[i])
+          if (stall_read_time[i] > release_time && stall_read_time[i] < release_time + 3.0 * hclk_period &&
+              stall_read_data[i][2] === 1'b1)
+            reads_after_fabric_reset++;
+        if (reads_after_fabric_reset == 0)
+          fail("no read in the first hclk cycles after the fabric reset showed the held port");
+        stall_writeback_held = 1'b0;
+        wb_ready_percent = 100;
+      end
+    join
+    wait_idle();
+    fabric_wait(40);
+    stall_end = stall_end_time;
+    fall = read_latency(stall_end, 1'b0);
+    note($sformatf("port open again from %0.3f ns, STATUS bit 2 = 0 in the read %0.2f hclk cycles later",
+                   stall_end, fall));
+    if (fall < 0.0 || fall > 4.0)
+      fail($sformatf("STATUS bit 2 fell %0.2f hclk cycles after the port opened, bound 4", fall));
+
+    // Core reset with a quad held at the port: bit 2 reads 0 in reset even though the quad
+    // stays offered, and 1 after the release until frag_ready rises.
+    stall_confirmed = 1'b0;
+    wb_ready_percent = 0;
+    fork
+      send_until_stall(16'h0F0F);
+      begin
+        wait_stall_confirmed();
+        core_reset_pulse(40, 0.3);
+        release_time = $realtime;
+        wb_ready_percent = 100;
+      end
+    join
+    wait_idle();
+    fabric_wait(40);
+    reads_after_core_reset = 0;
+    foreach (stall_read_time[i])
+      if (stall_read_time[i] > release_time && stall_read_expected[i] == 1 && stall_read_data[i][2] === 1'b1)
+        reads_after_core_reset++;
+    note($sformatf("%0d reads in the core reset with a quad offered, %0d with it held after the release",
+                   stall_reads_in_reset, reads_after_core_reset));
+    if (stall_reads_in_reset < 4)
+      fail("bench sequencing: too few reads inside the core reset");
+    if (reads_after_core_reset == 0)
+      fail("no read showed the quad held back after the core reset");
+
+    status_polling = 1'b0;
+    while (status_poller_running)
+      fabric_wait(1);
+    port_history_on = 1'b0;
+    note($sformatf("%0d STATUS reads checked against the port", stall_read_time.size()));
+    check_counters("frag_stall_status");
+  endtask
+
   // Run selection
   // DR-8 (bank outline) and case 3 of the second review (hresetn input budget) are floorplan and
-  // timing checks, so no run covers them.
+  // timing checks, so no run covers them. A run can name several tests, separated by commas,
+  // which follow one another after one reset. Sign-off takes twelve runs at most.
+  string run_tests [$];
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1487,21 +1763,31 @@
     reset_core();
     power_on_reset();
 
-    case (test_name)
-      "workload": test_workload();
-      "same_word": test_same_word();
-      "occlusion": test_occlusion();
-      "empty": test_empty();
-      "backpressure": test_backpressure();
-      "drain_skew": test_drain_skew();
-      "tile_end_stall": test_tile_end_stall();
-      "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "ahb": test_ahb();
-      "random": test_random();
-      "model_vectors": test_model_vectors();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    for (int i = 0, first = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+
+    foreach (run_tests[i]) begin
+      test_name = run_tests[i];
+      case (test_name)
+        "workload": test_workload();
+        "same_word": test_same_word();
+        "occlusion": test_occlusion();
+        "empty": test_empty();
+        "backpressure": test_backpressure();
+        "drain_skew": test_drain_skew();
+        "tile_end_stall": test_tile_end_stall();
+        "core_reset": test_core_reset();
+        "fabric_reset": test_fabric_reset();
+        "ahb": test_ahb();
+        "random": test_random();
+        "model_vectors": test_model_vectors();
+        "frag_stall_status": test_frag_stall_status();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
 
     wait_idle();
     note($sformatf("%0d tiles, %0d quads, %0d beats checked", tiles_closed, quads_accepted, beats_checked));
