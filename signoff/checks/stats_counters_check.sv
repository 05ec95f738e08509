// ============================================================================
// stats_counters_check.sv -- filter statistics counters against a shadow count
// ============================================================================
module stats_counters_check
  import hrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [BANKS-1:0]            link_filter_valid,
  input  logic [BANKS-1:0]            link_filter_pass,
  input  logic [BANKS-1:0]            link_hit_valid,
  input  logic [BANKS-1:0][HIT_W-1:0] link_hit_data,
  input  logic                        stats_write,
  input  logic [1:0]                  stats_index,
  input  logic [31:0]                 stats_wdata
);

  localparam int PROBE_COUNT          = 0;
  localparam int PASS_COUNT           = 1;
  localparam int FALSE_POSITIVE_COUNT = 2;

  // ==========================================================================
  // Unit under proof
  // ==========================================================================
  logic [2:0][31:0] stats_value;

  filter_stats u_stats (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_filter_valid (link_filter_valid),
    .link_filter_pass  (link_filter_pass),
    .link_hit_valid    (link_hit_valid),
    .link_hit_data     (link_hit_data),
    .stats_write       (stats_write),
    .stats_index       (stats_index),
    .stats_wdata       (stats_wdata),
    .stats_value       (stats_value)
  );

  // ==========================================================================
  // Events at the link register
  // ==========================================================================
  // hit record fields
  logic [BANKS-1:0] record_done;
  logic [BANKS-1:0] record_without_id;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_record
    assign record_done[bank]       = link_hit_data[bank][31];
    assign record_without_id[bank] = link_hit_data[bank][30:29] == 2'd0;
  end

  // probes whose earlier record carried an ID
  logic [BANKS-1:0] probe_had_id;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n)
        probe_had_id[bank] <= 1'b0;
      else if (link_hit_valid[bank] && record_done[bank])
        probe_had_id[bank] <= 1'b0;
      else if (link_hit_valid[bank] && !record_without_id[bank])
        probe_had_id[bank] <= 1'b1;
    end
  end

  // events of this cycle over all banks
  logic [BANKS-1:0] false_positive;
  logic [2:0][3:0]  cycle_events;

  assign false_positive = link_hit_valid & record_done & record_without_id & ~probe_had_id;

  assign cycle_events[PROBE_COUNT]          = 4'($countones(link_filter_valid));
  assign cycle_events[PASS_COUNT]           = 4'($countones(link_filter_valid & link_filter_pass));
  assign cycle_events[FALSE_POSITIVE_COUNT] = 4'($countones(false_positive));

  // ==========================================================================
  // Shadow counters
  // ==========================================================================
  // The count of each edge reaches the read register at the next edge
  // (specification, section 10.2).
  logic [2:0][3:0]  staged_events;
  logic             write_pending;
  logic [1:0]       write_counter;
  logic [31:0]      write_value;
  logic [2:0][31:0] expected;
  logic [2:0][31:0] expected_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_events <= '0;
      write_pending <= 1'b0;
      write_counter <= '0;
      write_value   <= '0;
      expected      <= '0;
      expected_read <= '0;
    end else begin
      expected_read <= expected;
      staged_events <= cycle_events;
      write_pending <= stats_write;
      write_counter <= stats_index;
      write_value   <= stats_wdata;
      for (int counter = 0; counter < 3; counter++) begin
        if (write_pending && write_counter == counter)
          expected[counter] <= write_value + 32'(staged_events[counter]);
        else
          expected[counter] <= expected[counter] + 32'(staged_events[counter]);
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen) begin
      probe_count:          assert (stats_value[PROBE_COUNT] == expected_read[PROBE_COUNT]);
      pass_count:           assert (stats_value[PASS_COUNT] == expected_read[PASS_COUNT]);
      false_positive_count: assert (stats_value[FALSE_POSITIVE_COUNT] == expected_read[FALSE_POSITIVE_COUNT]);
    end
  end

  // a write meeting eight events, and eight events from 0xFFFFFFFE
  always_comb begin
    if (reset_seen && rst_n) begin
      write_meets_events: cover (write_pending && write_counter == 2'd0 && staged_events[PROBE_COUNT] == 4'd8);
      wrap:               cover (!write_pending && expected[PROBE_COUNT] == 32'hFFFF_FFFE
                                 && staged_events[PROBE_COUNT] == 4'd8);
    end
  end

endmodule
