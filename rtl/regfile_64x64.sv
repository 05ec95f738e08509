// ============================================================================
// regfile_64x64.sv -- hit store register file wrapper
// ============================================================================
module regfile_64x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // enables held low in scan
  logic macro_read_enable;
  logic macro_write_enable;

  assign macro_read_enable  = read_enable & ~scan_mode;
  assign macro_write_enable = write_enable & ~scan_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
