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
  logic scan_mode_n;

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
  // Built from kit cells that synthesis keeps, so that scan_mode at 0 cuts
  // the arc from rst_in_n. Written as logic, it was merged with a consensus
  // term on rst_in_n that case analysis can't cut.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (last_n),
    .Y  (rst_out_n)
  );

endmodule
