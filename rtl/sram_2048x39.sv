// ============================================================================
// sram_2048x39.sv -- trie SRAM wrapper
// ============================================================================
module sram_2048x39 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // chip enable held low in scan
  logic macro_ce;

  assign macro_ce = ce & ~scan_mode;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
