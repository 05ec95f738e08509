// ============================================================================
// truncated.v -- partition netlist cut short
// ============================================================================
module bloom_bank (clk,
    credit_return,
    ctl_done,
    ctl_valid,
    filter_pass,
    filter_valid,
    hit_credit,
    hit_valid,
    probe_hold,
    probe_valid,
    rst_n,
    scan_en,
    scan_mode,
    ctl_addr,
    ctl_op,
    ctl_rdata,
    ctl_wdata,
    filter_tag,
    hit_data,
    probe_data,
    scan_in,
    scan_out);
 input clk;
 output credit_return;
 output ctl_done;
 input ctl_valid;
 output filter_pass;
 output filter_valid;
 input hit_credit;
 output hit_valid;
 output probe_hold;
 input probe_valid;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [10:0] ctl_addr;
 input [2:0] ctl_op;
 output [31:0] ctl_rdata;
 input [31:0] ctl_wdata;
 output [4:0] filter_tag;
 output [31:0] hit_data;
 input [74:0] probe_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire _00001_;
 wire _00002_;
 wire _00003_;

 DFFHQNx1_ASAP7_75t_R \u_filter.probe_valid_q$_SDFF_PP0_  (.CLK(clk),
    .D(_00001_),
