// ============================================================================
// crossing_checks.sv -- held data under the APB request and acknowledge
// ============================================================================
`timescale 1ns / 1ps

module crossing_hold #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             reset_n,
  input logic             level,
  input logic [WIDTH-1:0] data
);

  // The request synchronizer resets high, so a level that is high straight
  // out of reset is not judged until it has been seen low.
  logic seen_low = 1'b0;

  always @(posedge clock) begin
    if (!reset_n)
      seen_low <= 1'b0;
    else if (!level)
      seen_low <= 1'b1;
  end

  held : assert property (@(posedge clock) disable iff (!reset_n) seen_low && level |-> $stable(data))
    else $error("%m: %s changed from %h to %h while its synchronized level was high", NAME, $past(data), data);

endmodule

// request bus under the core's synchronized request
bind control_engine crossing_hold #(
  .NAME  ("apb_req_write/addr/wdata"),
  .WIDTH (49)
) u_request_hold (
  .clock   (clk),
  .reset_n (rst_n),
  .level   (request),
  .data    ({apb_req_write, apb_req_addr, apb_req_wdata})
);

// answer under the port's synchronized acknowledge
bind apb_port crossing_hold #(
  .NAME  ("core_ack_rdata/error"),
  .WIDTH (33)
) u_answer_hold (
  .clock   (pclk),
  .reset_n (rst_n),
  .level   (ack),
  .data    ({core_ack_error, core_ack_rdata})
);
