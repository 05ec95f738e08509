module bloom_bank (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire c0_1;
 wire c0_2;
 wire c1_1;
 wire c1_1n;
 wire c1_2;
 wire c2_1;
 wire c2_2;
 wire c3_1;
 wire c3_2;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));

 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(c0_1));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(low), .SE(scan_en), .SI(c0_1), .QN(c0_2));
 SDFHx1_ASAP7_75t_R c0_f2 (.CLK(clk), .D(low), .SE(scan_en), .SI(c0_2), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(c1_1));
 INVx1_ASAP7_75t_R c1_inv (.A(c1_1), .Y(c1_1n));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(low), .SE(scan_en), .SI(c1_1n), .QN(c1_2));
 SDFHx1_ASAP7_75t_R c1_f2 (.CLK(clk), .D(low), .SE(scan_en), .SI(c1_2), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(c2_1));
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(clk), .D(low), .SE(low), .SI(c2_1), .QN(c2_2));
 SDFHx1_ASAP7_75t_R c2_f2 (.CLK(clk), .D(low), .SE(scan_en), .SI(c2_2), .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_R c3_f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(c3_1));
 SDFHx1_ASAP7_75t_R c3_f1 (.CLK(clk), .D(low), .SE(scan_en), .SI(c3_1), .QN(c3_2));
 BUFx2_ASAP7_75t_L c3_buf (.A(c3_2), .Y(scan_out[3]));
endmodule
