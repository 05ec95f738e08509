// ============================================================================
// crossbar.sv -- lane to bank arbitration, credits and filter results
// ============================================================================
module crossbar
  import hrs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // lane heads
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][PROBE_W-1:0] lane_data,
  input  logic [LANES-1:0][2:0]         lane_bank,
  output logic [LANES-1:0]              lane_grant,

  // from bank_link inbound
  input  logic [BANKS-1:0]              link_probe_hold,
  input  logic [BANKS-1:0]              link_credit_return,
  input  logic [BANKS-1:0]              link_filter_valid,
  input  logic [BANKS-1:0]              link_filter_pass,
  input  logic [BANKS-1:0][TAG_W-1:0]   link_filter_tag,

  // crossbar output register, to bank_link outbound
  output logic [BANKS-1:0]              xbar_probe_valid,
  output logic [BANKS-1:0][PROBE_W-1:0] xbar_probe_data,

  // filter result register, to the collector
  output logic [BANKS-1:0]              result_valid,
  output logic [BANKS-1:0]              result_pass,
  output logic [BANKS-1:0][TAG_W-1:0]   result_tag
);

  localparam int CREDIT_W = $clog2(VQ_DEPTH + 1);

  logic [BANKS-1:0][LANES-1:0]    bank_request;
  logic [BANKS-1:0][LANES-1:0]    bank_choice;
  logic [BANKS-1:0][LANES-1:0]    bank_grant;
  logic [BANKS-1:0]               bank_open;
  logic [BANKS-1:0]               bank_take;
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0][PROBE_W-1:0]  selected;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The arbiter ignores credits and probe_hold, which only qualify its grant,
  // to keep the late hold input near the end of the path.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign bank_request[b][l] = lane_valid[l] && lane_bank[l] == 3'(b);
    end

    assign bank_open[b] = credit[b] != '0 && !link_probe_hold[b];
    assign bank_take[b] = bank_open[b] && bank_request[b] != '0;

    dp_round_robin #(
      .N (LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[b]),
      .advance (bank_take[b]),
      .grant   (bank_choice[b])
    );

    assign bank_grant[b] = bank_open[b] ? bank_choice[b] : '0;
  end

  // a lane targets one bank, so at most one grant reaches it
  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_grant = lane_grant | bank_grant[b];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {BANKS{CREDIT_W'(VQ_DEPTH)}};
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] + CREDIT_W'(result_valid[b] && !result_pass[b]) + CREDIT_W'(link_credit_return[b]) - CREDIT_W'(bank_take[b]);
      end
    end
  end

  // ==========================================================================
  // Output and filter result registers
  // ==========================================================================

  // one-hot grant, so the multiplexer is an AND-OR
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      selected[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        selected[b] = selected[b] | (lane_data[l] & {PROBE_W{bank_grant[b][l]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_probe_valid <= '0;
      xbar_probe_data <= '0;
      result_valid <= '0;
      result_pass <= '0;
      result_tag <= '0;
    end else begin
      xbar_probe_valid <= bank_take;
      xbar_probe_data <= selected;
      result_valid <= link_filter_valid;
      result_pass <= link_filter_pass;
      result_tag <= link_filter_tag;
    end
  end

endmodule
