// ============================================================================
// dp_round_robin.sv -- round-robin arbiter, one grant a cycle
// ============================================================================
module dp_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked_request;

  // requests below each position
  function automatic logic [N-1:0] below(input logic [N-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      below[i] = seen;
      seen = seen | bits[i];
    end
  endfunction

  // first request at or above the mask, else the first of all
  assign masked_request = request & priority_mask;
  assign grant = (masked_request != '0) ? (masked_request & ~below(masked_request)) : (request & ~below(request));

  // priority moves past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= below(grant);
    end
  end

endmodule
