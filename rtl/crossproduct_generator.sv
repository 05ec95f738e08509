// ============================================================================
// crossproduct_generator.sv -- tag allocation, label pairs and probe lanes
// ============================================================================
module crossproduct_generator
  import hrs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // lookup results
  input  logic                          lookup_valid,
  output logic                          lookup_ready,
  input  logic [3:0][LABEL_W-1:0]       lookup_src_label,
  input  logic [3:0]                    lookup_src_label_valid,
  input  logic [3:0][LABEL_W-1:0]       lookup_dst_label,
  input  logic [3:0]                    lookup_dst_label_valid,
  input  logic [15:0]                   lookup_src_port,
  input  logic [15:0]                   lookup_dst_port,
  input  logic [7:0]                    lookup_protocol,
  input  logic [15:0]                   lookup_handle,

  // tag allocation
  output logic                          alloc_valid,
  output logic [TAG_W-1:0]              alloc_tag,
  output logic [4:0]                    alloc_count,
  output logic [15:0]                   alloc_handle,
  input  logic                          release_valid,

  // lanes
  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][PROBE_W-1:0] lane_data,
  output logic [LANES-1:0][2:0]         lane_bank,
  input  logic [LANES-1:0]              lane_grant
);

  // lane entry: probe without the lane number, packet half, bank
  localparam int ENTRY_W = PROBE_W - PAIR_W + 1 + 3;

  logic                          second_half;
  logic [TAG_W-1:0]              next_tag;
  logic [TAG_W:0]                in_flight;
  logic                          tag_free;
  logic                          lanes_open;
  logic                          lanes_open_next;
  logic                          start;
  logic                          finish;
  logic [LANES-1:0]              lane_write;
  logic [LANES-1:0]              lane_full;
  logic [LANES-1:0]              lane_almost_full;
  logic [LANES-1:0][ENTRY_W-1:0] lane_entry;
  logic [LANES-1:0][ENTRY_W-1:0] lane_head;
  logic [2:0]                    src_count;
  logic [2:0]                    dst_count;

  // ==========================================================================
  // Packet halves
  // ==========================================================================

  // The first half is written, and the tag allocated, without taking the
  // lookup. The second half is written as the lookup is taken, with
  // lookup_ready from a register that rises only when every lane is sure to
  // have a free entry in that cycle.
  assign tag_free = in_flight != (TAG_W + 1)'(TAGS);
  assign lanes_open = lane_full == '0;
  assign start = lookup_valid && !second_half && lanes_open && tag_free;
  assign finish = lookup_valid && lookup_ready;

  // Pops are left out, so that the room test stays off the grant path.
  assign lanes_open_next = (lane_full | (lane_almost_full & lane_write)) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      lookup_ready <= 1'b0;
      next_tag <= '0;
      in_flight <= '0;
    end else begin
      if (start) begin
        second_half <= 1'b1;
      end else if (finish) begin
        second_half <= 1'b0;
      end
      lookup_ready <= (start || (second_half && !finish)) && lanes_open_next;
      next_tag <= next_tag + TAG_W'(finish);
      in_flight <= in_flight + (TAG_W + 1)'(start) - (TAG_W + 1)'(release_valid);
    end
  end

  // ==========================================================================
  // Tag allocation
  // ==========================================================================

  // label counts
  always_comb begin
    src_count = '0;
    dst_count = '0;
    for (int g = 0; g < 4; g++) begin
      src_count = src_count + 3'(lookup_src_label_valid[g]);
      dst_count = dst_count + 3'(lookup_dst_label_valid[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_tag <= '0;
      alloc_count <= '0;
      alloc_handle <= '0;
    end else begin
      alloc_valid <= start;
      alloc_tag <= next_tag;
      alloc_count <= 5'(src_count) * 5'(dst_count);
      alloc_handle <= lookup_handle;
    end
  end

  // ==========================================================================
  // Pairs and lanes
  // ==========================================================================

  // Lane l takes pair l in the first half and pair 8+l in the second, which is
  // source group {half, l/4} with destination group l mod 4.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]         src_group;
    logic [LABEL_W-1:0] src_label;
    logic [LABEL_W-1:0] dst_label;
    logic               pair_valid;
    logic [2:0]         bank;

    assign src_group = {second_half, 1'(l / 4)};
    assign src_label = lookup_src_label[src_group];
    assign dst_label = lookup_dst_label[l % 4];
    assign pair_valid = lookup_src_label_valid[src_group] && lookup_dst_label_valid[l % 4];
    assign bank = src_label[2:0] + dst_label[2:0];

    assign lane_write[l] = (start || finish) && pair_valid;
    assign lane_entry[l] = {src_label, dst_label, lookup_src_port, lookup_dst_port, lookup_protocol, next_tag, second_half, bank};

    dp_lane_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (LANE_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (lane_write[l]),
      .write_data  (lane_entry[l]),
      .full        (lane_full[l]),
      .almost_full (lane_almost_full[l]),
      .head_valid  (lane_valid[l]),
      .head_data   (lane_head[l]),
      .pop         (lane_grant[l])
    );

    // lane head, cycle 0 of the probe pipeline
    assign lane_data[l] = {lane_head[l][ENTRY_W-1:4], lane_head[l][3], 3'(l)};
    assign lane_bank[l] = lane_head[l][2:0];
  end

endmodule
