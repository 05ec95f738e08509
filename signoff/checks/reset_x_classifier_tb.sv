// ============================================================================
// reset_x_classifier_tb.sv -- top control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_classifier_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 5;
  localparam int SETTLE_EDGES      = 4;
  localparam int RUN_CYCLES        = 3000;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         hdr_valid   = 1'b0;
  logic [119:0] hdr_data    = 'x;
  logic         res_ready   = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [8:0]   scan_in     = 'x;
  wire          hdr_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          res_last;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [8:0]   scan_out;

  classifier dut (.*);

  // 0.941 ns and 10 ns
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end
  always #5 pclk = ~pclk;

  `include "apb_master.svh"

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Each output is checked on every falling edge of clk once its reset has
  // had SETTLE_EDGES rising edges of its own clock.
  int core_edges  = -1;
  int apb_edges   = -1;
  int core_checks = 0;
  int apb_checks  = 0;
  int unknown     = 0;

  always @(posedge clk) if (core_edges >= 0) core_edges++;
  always @(posedge pclk) if (apb_edges >= 0) apb_edges++;

  task automatic report(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) $display("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      core_checks++;
      report("hdr_ready", hdr_ready);
      report("res_valid", res_valid);
      report("res_last", res_last);
    end
    if (apb_edges >= SETTLE_EDGES) begin
      apb_checks++;
      report("apb_pready", apb_pready);
      report("apb_pslverr", apb_pslverr);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] rdata;
  logic        error;
  logic        timed_out;
  int          timeouts     = 0;
  int          ready_cycles = 0;

  always @(negedge clk) if (hdr_ready === 1'b1) ready_cycles++;

  initial begin
    // every register starts unknown, with both resets asserted
    core_edges = 0;
    apb_edges  = 0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // one read and one write while the tables clear
    repeat (100) @(negedge clk);
    apb_access(1'b0, 16'h0004, 32'h0, rdata, error, timed_out);
    timeouts += timed_out;
    apb_access(1'b1, 16'h0000, 32'h1, rdata, error, timed_out);
    timeouts += timed_out;

    repeat (RUN_CYCLES) @(negedge clk);

    if (unknown == 0 && timeouts == 0 && core_checks > 0 && apb_checks > 0) begin
      $display("check_reset_x classifier: PASS (%0d cycles of the core outputs and %0d of the APB outputs checked, 0 unknown, hdr_ready high for %0d cycles)",
               core_checks, apb_checks, ready_cycles);
    end else begin
      $display("check_reset_x classifier: FAIL (%0d unknown in %0d cycles of the core outputs and %0d of the APB outputs, %0d APB timeouts)",
               unknown, core_checks, apb_checks, timeouts);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
