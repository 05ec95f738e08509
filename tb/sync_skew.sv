// ============================================================================
// sync_skew.sv -- synchronizers that resolve one edge late, in the simulator
// ============================================================================
// A synchronizer's first flop that samples its input just after the input
// changed may resolve to the old value, so that the change passes one edge
// late, and a reset catcher whose pin rose just before an edge may stay
// cleared for one edge more. The two synchronizers of one side resolve
// independently. With +sync_skew=PERCENT, every such change is held back by
// one edge with that chance: a change that the flop takes less than 1 ns
// after its input changed, or, for a catcher, less than 1 ns after its pin
// rose. The design's flop is forced to its old value for that cycle and
// released at the falling edge, so it takes its input again at the next
// rising edge. Bound into the top testbench, which names the flops by their
// path under dut; without the plusargument nothing is forced.
`timescale 1ns / 1ps

module sync_skew;

  int  percent = 0;
  real window  = 1.0;

  initial begin
    void'($value$plusargs("sync_skew=%d", percent));
    if (percent > 0)
      $display("sync_skew: %0d%% of the changes within %0.1f ns of an edge pass one edge late", percent,
               window);
  end

  // NAME, the clock, the signal whose change is timed, the flop, and 1 when
  // only a rise of the flop is held back (a catcher released by its pin)
`define SYNC_SKEW(NAME, CLOCK, INPUT, FLOP, RISE_ONLY) \
  real  NAME``_changed = -1.0e9; \
  logic NAME``_last; \
  bit   NAME``_held    = 1'b0; \
  int   NAME``_count   = 0; \
  always @(INPUT) NAME``_changed = $realtime; \
  always @(posedge CLOCK) begin \
    real edge_time; \
    edge_time   = $realtime; \
    NAME``_last = FLOP; \
    #0.001; \
    if (percent > 0 && !NAME``_held && FLOP !== NAME``_last && (!(RISE_ONLY) || FLOP === 1'b1) && \
        edge_time - NAME``_changed < window && ($urandom % 100) < percent) begin \
      force FLOP = NAME``_last; \
      NAME``_held = 1'b1; \
      NAME``_count++; \
      @(negedge CLOCK); \
      release FLOP; \
    end else begin \
      NAME``_held = 1'b0; \
    end \
  end

  // core side: request and the APB port's copy of its reset catcher
  `SYNC_SKEW(request, classifier_tb.clk, classifier_tb.dut.u_apb.apb_req,
             classifier_tb.dut.u_control.u_request_sync.first, 0)
  `SYNC_SKEW(port_copy, classifier_tb.clk, classifier_tb.dut.u_apb.apb_core_running,
             classifier_tb.dut.u_control.u_port_sync.first, 0)
  // APB side: acknowledge
  `SYNC_SKEW(ack, classifier_tb.pclk, classifier_tb.dut.u_control.core_ack,
             classifier_tb.dut.u_apb.u_ack_sync.first, 0)
  // catchers released by their pins
  `SYNC_SKEW(core_catch, classifier_tb.clk, classifier_tb.rst_n,
             classifier_tb.dut.u_core_reset.catch_n, 1)
  `SYNC_SKEW(port_catch, classifier_tb.pclk, classifier_tb.rst_n,
             classifier_tb.dut.u_apb.u_core_reset_catch.catch_n, 1)
  `SYNC_SKEW(apb_catch, classifier_tb.pclk, classifier_tb.presetn,
             classifier_tb.dut.u_apb_reset.catch_n, 1)

`undef SYNC_SKEW

  final begin
    if (percent > 0)
      $display("sync_skew: held back request %0d, port copy %0d, ack %0d, core catcher %0d, port catcher %0d, APB catcher %0d",
               request_count, port_copy_count, ack_count, core_catch_count, port_catch_count, apb_catch_count);
  end

endmodule

bind classifier_tb sync_skew u_sync_skew ();
