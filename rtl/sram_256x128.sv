// ============================================================================
// sram_256x128.sv -- single-port 256x128 SRAM wrapper
// ============================================================================
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic chip_enable;

  // chip enable held low in shift
  assign chip_enable = ce & ~scan_mode;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
