// ============================================================================
// scan_shift_tb.sv -- shift a pseudo-random pattern through every chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_params.svh"

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;
  logic [31:0]       state [CHAINS];
  integer            file;

  // both clocks at 10 ns in shift mode
  always #5 clock = ~clock;

  `include "scan_dut.svh"

  // One row a cycle: scan_out as sampled before the new bits are driven, then
  // the bits that the next rising edge takes in.
  initial begin
    file = $fopen(LOG, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = {1'b0, state[chain][31:1]} ^ (state[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      $fwrite(file, "%b %b\n", sampled, scan_in);
    end

    $fclose(file);
    $finish;
  end

endmodule
