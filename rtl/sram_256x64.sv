// ============================================================================
// sram_256x64.sv -- single-port 256x64 SRAM wrapper
// ============================================================================
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic chip_enable;

  // chip enable held low in shift
  assign chip_enable = ce & ~scan_mode;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
