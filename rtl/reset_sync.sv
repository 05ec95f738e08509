// ============================================================================
// reset_sync.sv -- reset synchronizer with scan bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic catch_n;
  logic middle_n;
  logic last_n;

  // asynchronous catch
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      catch_n <= 1'b0;
    end else begin
      catch_n <= 1'b1;
    end
  end

  // Both later stages are plain flops, so the output is asserted and
  // released on clock edges only.
  always_ff @(posedge clk) begin
    middle_n <= catch_n;
    last_n   <= middle_n;
  end

  // scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : last_n;

endmodule
