// ============================================================================
// apb_master.svh -- APB accesses for the check harnesses
// ============================================================================
// Included inside a harness that declares pclk and the apb_* signals.

localparam int APB_TIMEOUT = 2000;

// Signals change on the falling edge of pclk. The access completes on the
// rising edge that follows a falling edge with apb_pready high.
task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic timed_out);
  int waited;

  @(negedge pclk);
  apb_psel    = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite  = write;
  apb_paddr   = address;
  apb_pwdata  = wdata;
  @(negedge pclk);
  apb_penable = 1'b1;

  waited    = 0;
  timed_out = 1'b0;
  while (apb_pready !== 1'b1 && !timed_out) begin
    @(negedge pclk);
    waited++;
    timed_out = waited > APB_TIMEOUT;
  end
  rdata = apb_prdata;
  error = apb_pslverr;

  @(negedge pclk);
  apb_psel    = 1'b0;
  apb_penable = 1'b0;
  apb_paddr   = 'x;
  apb_pwdata  = 'x;
endtask
