// ============================================================================
// reset_x_bad_bank.sv -- partition stand-in with probe_hold left unreset
// ============================================================================
module bloom_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        probe_valid,
  input  logic [74:0] probe_data,
  output logic        probe_hold,
  output logic        filter_valid,
  output logic        filter_pass,
  output logic [4:0]  filter_tag,
  output logic        credit_return,
  output logic        hit_valid,
  output logic [31:0] hit_data,
  input  logic        hit_credit,
  input  logic        ctl_valid,
  input  logic [2:0]  ctl_op,
  input  logic [10:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_done,
  output logic [31:0] ctl_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // port registers, all reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid  <= 1'b0;
      filter_pass   <= 1'b0;
      filter_tag    <= '0;
      credit_return <= 1'b0;
      hit_valid     <= 1'b0;
      hit_data      <= '0;
      ctl_done      <= 1'b0;
      ctl_rdata     <= '0;
    end else begin
      filter_valid  <= probe_valid;
      filter_pass   <= 1'b0;
      filter_tag    <= probe_data[8:4];
      credit_return <= 1'b0;
      hit_valid     <= 1'b0;
      ctl_done      <= ctl_valid;
    end
  end

  // The fault: probe_hold has no reset and is only ever set by a counter
  // command, so it stays unknown from power-up.
  always_ff @(posedge clk) begin
    if (ctl_valid && ctl_op == 3'd4) begin
      probe_hold <= 1'b1;
    end
  end

  assign scan_out = '0;

endmodule
