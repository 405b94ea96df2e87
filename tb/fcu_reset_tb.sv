// Counter loads just before a core reset, at the ports of fcu.
// The interface (Resets, Core reset) says the counters read 0 after a core reset. Each of 15
// counter loads is followed by a core reset of the minimum 16 cycles, which falls 0 to 14 core
// cycles after the load's data phase, so across the sweep it meets the load's request in each
// flop of the core's request synchronizer, at its execution and after it. The counter must read
// 0 once frag_ready has risen again: a load executed again after the reset reads back its value.
`timescale 1ns/1ps

module fcu_reset_tb;

  // Clocks, as the top bench has them: hclk starts off phase and drifts against clk
  real  clk_period = 1.041666;
  real  hclk_period = 2.5;
  real  lead_ns = 0.3;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.377;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Design under test, with the fragment port idle and the writeback port always ready
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         frag_ready;
  logic         wb_valid;
  logic [127:0] wb_color;
  logic [7:0]   wb_quad;
  logic         wb_last;
  logic         ahb_sel = 1'b0;
  logic [7:0]   ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic [19:0]  scan_out;

  fcu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .frag_valid    (1'b0),
    .frag_ready    (frag_ready),
    .frag_color    (128'h0),
    .frag_coverage (16'h0),
    .frag_quad     (8'h0),
    .frag_additive (1'b0),
    .frag_tile_end (1'b0),
    .wb_valid      (wb_valid),
    .wb_ready      (1'b1),
    .wb_color      (wb_color),
    .wb_quad       (wb_quad),
    .wb_last       (wb_last),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (3'd2),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_readyout),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .scan_en       (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Watchdog
  initial begin
    #200000.0;
    fail("watchdog: run exceeded 200 us");
    finish_run();
  end

  // One AHB transfer: address phase, then the data phase until ahb_readyout is high. Inputs
  // change at 12% of the hclk period after an edge, outputs are read at the falling edge.
  task automatic ahb_transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    logic ready;
    int   waited;
    @(posedge hclk);
    #(hclk_period * 0.12);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    @(posedge hclk);
    #(hclk_period * 0.12);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    waited = 0;
    do begin
      @(negedge hclk);
      ready = ahb_readyout;
      rdata = ahb_rdata;
      @(posedge hclk);
      #(hclk_period * 0.12);
      waited++;
      if (waited > 4000) begin
        fail("AHB data phase held for 4000 hclk cycles");
        finish_run();
      end
    end while (!ready);
  endtask

  task automatic wait_frag_ready(input string where);
    int cycles = 0;
    while (frag_ready !== 1'b1 && cycles < 1024) begin
      @(posedge clk);
      cycles++;
    end
    if (frag_ready !== 1'b1)
      fail($sformatf("frag_ready still low 1024 cycles after %s", where));
    repeat (8) @(posedge clk);
  endtask

  // rst_n falls lead_ns ahead of a clk edge and rises in mid-cycle, as in the top bench
  task automatic core_reset_pulse(input int low_cycles);
    @(posedge clk);
    #(clk_period - lead_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  addr;
    logic [31:0] value;
    int          cleared = 0;

    void'($value$plusargs("lead_ns=%f", lead_ns));

    // Power-on reset of both domains
    repeat (20) @(posedge hclk);
    #(hclk_period * 0.12);
    hresetn = 1'b1;
    repeat (30) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    wait_frag_ready("the power-on reset");

    // The channel works: each counter reads back a load, with no reset between
    for (int i = 0; i < 3; i++) begin
      addr = 8'h08 + 8'(4 * i);
      value = 32'h5A5A_0000 + 32'(i);
      ahb_transfer(1'b1, addr, value, data);
      ahb_transfer(1'b0, addr, 32'h0, data);
      if (data !== value)
        fail($sformatf("counter 0x%02h read %h after a load of %h, with no reset", addr, data, value));
    end

    // A core reset clears the counters
    core_reset_pulse(16);
    wait_frag_ready("a core reset");
    for (int i = 0; i < 3; i++) begin
      addr = 8'h08 + 8'(4 * i);
      ahb_transfer(1'b0, addr, 32'h0, data);
      if (data !== 32'h0)
        fail($sformatf("counter 0x%02h read %h after a core reset", addr, data));
    end

    // Counter loads just before a core reset
    for (int k = 0; k < 15; k++) begin
      addr = 8'h08 + 8'(4 * (k % 3));
      value = 32'hC0DE_0100 + 32'(k);
      ahb_transfer(1'b1, addr, value, data);
      repeat (k) @(posedge clk);
      core_reset_pulse(16);
      wait_frag_ready("a core reset");
      ahb_transfer(1'b0, addr, 32'h0, data);
      if (data !== 32'h0)
        fail($sformatf("counter 0x%02h loaded with %h %0d core cycles before a core reset read %h after it",
                       addr, value, k, data));
      else
        cleared++;
    end
    $display("%0d of 15 counters loaded just before a core reset read 0 after it (rst_n %0.2f ns ahead of its edge)",
             cleared, lead_ns);
    finish_run();
  end

endmodule
