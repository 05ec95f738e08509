// ============================================================================
// probe_latency_bad_link.sv -- bank_link with two inbound filter registers
// ============================================================================
module bank_link
  import hrs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               xbar_probe_valid,
  input  logic [PROBE_W-1:0] xbar_probe_data,
  input  logic               ctl_valid,
  input  logic [2:0]         ctl_op,
  input  logic [10:0]        ctl_addr,
  input  logic [31:0]        ctl_wdata,
  input  logic               collector_hit_credit,
  output logic               link_filter_valid,
  output logic               link_filter_pass,
  output logic [TAG_W-1:0]   link_filter_tag,
  output logic               link_credit_return,
  output logic               link_probe_hold,
  output logic               link_hit_valid,
  output logic [HIT_W-1:0]   link_hit_data,
  output logic               link_ctl_done,
  output logic [31:0]        link_ctl_rdata,
  output logic               bank_probe_valid,
  output logic [PROBE_W-1:0] bank_probe_data,
  output logic               bank_ctl_valid,
  output logic [2:0]         bank_ctl_op,
  output logic [10:0]        bank_ctl_addr,
  output logic [31:0]        bank_ctl_wdata,
  output logic               bank_hit_credit,
  input  logic               bank_filter_valid,
  input  logic               bank_filter_pass,
  input  logic [TAG_W-1:0]   bank_filter_tag,
  input  logic               bank_credit_return,
  input  logic               bank_probe_hold,
  input  logic               bank_hit_valid,
  input  logic [HIT_W-1:0]   bank_hit_data,
  input  logic               bank_ctl_done,
  input  logic [31:0]        bank_ctl_rdata
);

  // The fault: the filter result takes one register too many on its way
  // back, so every bank answers in 9 cycles.
  logic             early_valid;
  logic             early_pass;
  logic [TAG_W-1:0] early_tag;

  // outbound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_probe_valid <= 1'b0;
      bank_probe_data  <= '0;
      bank_ctl_valid   <= 1'b0;
      bank_ctl_op      <= '0;
      bank_ctl_addr    <= '0;
      bank_ctl_wdata   <= '0;
      bank_hit_credit  <= 1'b0;
    end else begin
      bank_probe_valid <= xbar_probe_valid;
      bank_probe_data  <= xbar_probe_data;
      bank_ctl_valid   <= ctl_valid;
      bank_ctl_op      <= ctl_op;
      bank_ctl_addr    <= ctl_addr;
      bank_ctl_wdata   <= ctl_wdata;
      bank_hit_credit  <= collector_hit_credit;
    end
  end

  // inbound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid        <= 1'b0;
      early_pass         <= 1'b0;
      early_tag          <= '0;
      link_filter_valid  <= 1'b0;
      link_filter_pass   <= 1'b0;
      link_filter_tag    <= '0;
      link_credit_return <= 1'b0;
      link_probe_hold    <= 1'b0;
      link_hit_valid     <= 1'b0;
      link_hit_data      <= '0;
      link_ctl_done      <= 1'b0;
      link_ctl_rdata     <= '0;
    end else begin
      early_valid        <= bank_filter_valid;
      early_pass         <= bank_filter_pass;
      early_tag          <= bank_filter_tag;
      link_filter_valid  <= early_valid;
      link_filter_pass   <= early_pass;
      link_filter_tag    <= early_tag;
      link_credit_return <= bank_credit_return;
      link_probe_hold    <= bank_probe_hold;
      link_hit_valid     <= bank_hit_valid;
      link_hit_data      <= bank_hit_data;
      link_ctl_done      <= bank_ctl_done;
      link_ctl_rdata     <= bank_ctl_rdata;
    end
  end

endmodule
