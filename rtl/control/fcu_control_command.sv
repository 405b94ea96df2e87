// Ordered counter command channel between the hclk domain and the core. One
// four-phase request and acknowledge carries a held command (load or read,
// counter index, load value), so loads and reads execute in the order the bus
// issued them. A read copies the counter into a held core register, which the
// fabric side samples once it sees the acknowledge.
module fcu_control_command (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        command_start,
  input  logic        command_read,
  input  logic [1:0]  command_index,
  input  logic [31:0] command_value,
  output logic        command_idle,
  output logic        read_capture,
  output logic [31:0] read_value,
  output logic        core_alive,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [31:0] discard_empty,
  input  logic [31:0] discard_occluded,
  input  logic [31:0] evictions,
  output logic [2:0]  counter_load,
  output logic [31:0] load_value
);

  logic        command_request;
  logic        fabric_ack;
  logic        command_load;
  logic        held_read;
  logic [1:0]  held_index;
  logic [31:0] held_value;
  logic        core_request;
  logic        command_ack;
  logic        command_execute;
  logic        core_running;
  logic [31:0] counter_copy;

  // Fabric side. Its synchronizers have no reset, so a counter access right
  // after hresetn rises sees whether the core is up and whether its
  // acknowledge is still high.
  fcu_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (command_ack),
    .q     (fabric_ack)
  );

  fcu_sync #(.WIDTH(1)) u_alive_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_alive)
  );

  // We load nothing while hresetn is low, because the core may still be
  // sampling the held command of a request that the reset has just dropped.
  assign command_idle = !command_request && !fabric_ack;
  assign command_load = hresetn && command_start && command_idle;

  always_ff @(posedge hclk) begin
    if (command_load) begin
      held_read <= command_read;
      held_index <= command_index;
      held_value <= command_value;
    end
  end

  // We drop the request as soon as the core is seen in reset. That takes at
  // most about 11 ns (one clk cycle, three hclk cycles through the
  // synchronizer and one more), well inside the 16-cycle minimum core reset,
  // so the core samples a low request when it leaves reset and no stale
  // command executes.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_request <= 1'b0;
    end else if (command_load) begin
      command_request <= 1'b1;
    end else if (fabric_ack || !core_alive) begin
      command_request <= 1'b0;
    end
  end

  assign read_capture = command_request && fabric_ack && held_read;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_value <= 32'd0;
    end else if (!core_alive) begin
      read_value <= 32'd0;
    end else if (read_capture) begin
      read_value <= counter_copy;
    end
  end

  // Core side
  fcu_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (command_request),
    .q     (core_request)
  );

  assign command_execute = core_request && !command_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_ack <= 1'b0;
      core_running <= 1'b0;
    end else begin
      command_ack <= core_request;
      core_running <= 1'b1;
    end
  end

  assign counter_load = (command_execute && !held_read) ? 3'd1 << held_index : 3'd0;

  assign load_value = held_value;

  always_ff @(posedge clk) begin
    if (command_execute && held_read) begin
      case (held_index)
        2'd0:    counter_copy <= discard_empty;
        2'd1:    counter_copy <= discard_occluded;
        default: counter_copy <= evictions;
      endcase
    end
  end

  // Handshake rules
  start_when_idle: assert property (@(posedge hclk) disable iff (!hresetn) !command_start || command_idle);
  fabric_held_stable: assert property (@(posedge hclk) disable iff (!hresetn) $past(command_idle) || {held_read, held_index, held_value} == $past({held_read, held_index, held_value}));
  fabric_request_holds: assert property (@(posedge hclk) disable iff (!hresetn) !$past(command_request && !fabric_ack && core_alive) || command_request);
  fabric_request_waits: assert property (@(posedge hclk) disable iff (!hresetn) !$past(!command_request && fabric_ack) || !command_request);
  core_copy_stable: assert property (@(posedge hclk) disable iff (!hresetn) !fabric_ack || !command_request || counter_copy == $past(counter_copy));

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

  core_held_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed) !core_request || {held_read, held_index, held_value} == $past({held_read, held_index, held_value}));
`endif

endmodule
