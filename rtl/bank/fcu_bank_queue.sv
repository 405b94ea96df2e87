// Four-entry fragment queue in front of the input register
//
// An arriving fragment that finds the queue empty is offered to the input register in the same
// cycle. Its credit then returns one cycle sooner, which lets four credits carry one fragment per
// cycle around the loop through the top. The entry is written anyway and simply skipped when the
// bypass took it.
module fcu_bank_queue #(
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= push_data;
  end

  assign not_empty = count != 3'd0 || push;
  assign head = count == 3'd0 ? push_data : entry[read_ptr];

`ifndef SYNTHESIS
  // Checks start once the reset has been low for eight cycles in a row. Gate-level runs
  // begin from random states, and the reset synchroniser and the registers behind it can
  // show a few low cycles from that start before the real reset arrives.
  logic [3:0] reset_low_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (!rst_n && reset_low_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  // Credit protocol checks
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && count == 3'd4));
      assert (!(pop && count == 3'd0 && !push));
    end
  end
`endif

endmodule
