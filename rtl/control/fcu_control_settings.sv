// Clear color and mode crossing from the hclk domain to the core. The bundle
// goes over as one 34-bit word with a four-phase request and acknowledge, and
// the held word loads only while the handshake is idle. The fabric side sends
// after every register write, after its own reset, and whenever it sees the
// core's settings_valid low, which is how a core reset gets its settings back.
module fcu_control_settings (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [31:0] fabric_clear_color,
  input  logic [1:0]  fabric_mode,
  input  logic        settings_written,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        settings_valid,
  output logic [31:0] clear_color,
  output logic        occlusion_enable,
  output logic        resolve_sample0
);

  logic        settings_request;
  logic        settings_pending;
  logic        fabric_ack;
  logic        fabric_valid;
  logic        settings_idle;
  logic        settings_send;
  logic [33:0] held_settings;
  logic        core_request;
  logic        settings_ack;
  logic        settings_take;

  // Fabric side. Its synchronizers have no reset, so the first cycles after
  // hresetn rises already see the core's real acknowledge and settings_valid.
  fcu_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (settings_ack),
    .q     (fabric_ack)
  );

  fcu_sync #(.WIDTH(1)) u_valid_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (settings_valid),
    .q     (fabric_valid)
  );

  // We load nothing while hresetn is low, because the core may still be
  // sampling the held word of a request that the reset has just dropped.
  assign settings_idle = !settings_request && !fabric_ack;
  assign settings_send = hresetn && settings_idle && (settings_pending || !fabric_valid);

  always_ff @(posedge hclk) begin
    if (settings_send) begin
      held_settings <= {fabric_mode, fabric_clear_color};
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settings_request <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      if (settings_send) begin
        settings_request <= 1'b1;
      end else if (fabric_ack) begin
        settings_request <= 1'b0;
      end
      if (settings_written) begin
        settings_pending <= 1'b1;
      end else if (settings_send) begin
        settings_pending <= 1'b0;
      end
    end
  end

  // Core side
  fcu_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (settings_request),
    .q     (core_request)
  );

  assign settings_take = core_request && !settings_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settings_ack <= 1'b0;
      settings_valid <= 1'b0;
      clear_color <= 32'd0;
      occlusion_enable <= 1'b0;
      resolve_sample0 <= 1'b0;
    end else begin
      settings_ack <= core_request;
      if (settings_take) begin
        settings_valid <= 1'b1;
        clear_color <= held_settings[31:0];
        occlusion_enable <= held_settings[32];
        resolve_sample0 <= held_settings[33];
      end
    end
  end

  // Handshake rules
  fabric_held_stable: assert property (@(posedge hclk) disable iff (!hresetn) $past(settings_idle) || held_settings == $past(held_settings));
  fabric_request_holds: assert property (@(posedge hclk) disable iff (!hresetn) !$past(settings_request && !fabric_ack) || settings_request);
  fabric_request_waits: assert property (@(posedge hclk) disable iff (!hresetn) !$past(!settings_request && fabric_ack) || !settings_request);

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

  core_held_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed) !core_request || held_settings == $past(held_settings));
`endif

endmodule
