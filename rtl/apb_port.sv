// ============================================================================
// apb_port.sv -- APB slave and request handshake to the core
// ============================================================================
module apb_port (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_in_n,
  input  logic        scan_mode,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request to the core
  output logic        apb_req,
  output logic        apb_req_write,
  output logic [15:0] apb_req_addr,
  output logic [31:0] apb_req_wdata,
  output logic        apb_core_running,
  input  logic        core_ack,
  input  logic [31:0] core_ack_rdata,
  input  logic        core_ack_error
);

  logic core_running;
  logic ack;
  logic transfer;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  // The core reset is caught here as well, so that even a pulse too short
  // for the core to answer ends a pending access.
  reset_sync u_core_reset_catch (
    .clk       (pclk),
    .rst_in_n  (core_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_running)
  );

  // The control engine waits after a core reset until this copy has shown
  // the reset, so that it never takes a request that was raised before the
  // port saw the reset. The copy has no reset of its own, since an APB reset
  // must not hide a core reset from the engine.
  always_ff @(posedge pclk) begin
    apb_core_running <= core_running;
  end

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack)
  );

  // --------------------------------------------------------------------------
  // Transfer and handshake
  // --------------------------------------------------------------------------
  // access phase not yet completed
  assign transfer = apb_psel && apb_penable && !apb_pready;

  // The request bus has no reset. The control engine reads it for up to
  // three clk edges after an APB reset has dropped apb_req, so the reset
  // must not change it under the engine. It is loaded only as apb_req rises.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (!apb_req) begin
        if (transfer && !core_running) begin
          // core in reset
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (transfer && !ack) begin
          apb_req       <= 1'b1;
          apb_req_write <= apb_pwrite;
          apb_req_addr  <= apb_paddr;
          apb_req_wdata <= apb_pwdata;
        end
      end else if (!transfer) begin
        // The access phase ended without completion, so the master was
        // reset. The request is dropped, and its acknowledge completes
        // nothing.
        apb_req <= 1'b0;
      end else if (!core_running) begin
        // core reset during the request
        apb_req     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (ack) begin
        apb_req     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= core_ack_error;
        apb_prdata  <= core_ack_rdata;
      end
    end
  end

endmodule
