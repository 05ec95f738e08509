// ============================================================================
// top_header_port.sv -- header input, lookup pipeline control, result register
// ============================================================================
module top_header_port
  import hrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // header port
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [HDR_W-1:0]        hdr_data,

  // admission and trie ownership from control
  input  logic                    stage_enable,
  input  logic                    table_busy,

  // last beat of a packet taken at the result port
  input  logic                    packet_done,

  // trie pipelines
  output logic                    advance,
  output logic                    request_valid,
  output logic [31:0]             request_src_address,
  output logic [31:0]             request_dst_address,
  input  logic [3:0]              src_label_valid,
  input  logic [3:0][10:0]        src_label_number,
  input  logic [3:0]              dst_label_valid,
  input  logic [3:0][10:0]        dst_label_number,

  // lookup result to the crossproduct generator
  output logic                    lookup_valid,
  input  logic                    lookup_ready,
  output logic [3:0][LABEL_W-1:0] lookup_src_label,
  output logic [3:0]              lookup_src_label_valid,
  output logic [3:0][LABEL_W-1:0] lookup_dst_label,
  output logic [3:0]              lookup_dst_label_valid,
  output logic [15:0]             lookup_src_port,
  output logic [15:0]             lookup_dst_port,
  output logic [7:0]              lookup_protocol,
  output logic [15:0]             lookup_handle
);

  localparam int TRIE_LEVELS = 4;
  localparam int COUNT_W     = $clog2(TAGS + 1);

  typedef struct packed {
    logic [15:0] handle;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  protocol;
  } payload_t;

  typedef struct packed {
    logic             valid;
    logic [3:0]       src_label_valid;
    logic [3:0][10:0] src_label_number;
    logic [3:0]       dst_label_valid;
    logic [3:0][10:0] dst_label_number;
    payload_t         payload;
  } result_t;

  // --------------------------------------------------------------------------
  // Header input buffer
  // --------------------------------------------------------------------------
  // Two entries, so that hdr_ready can come from a register and still take
  // one header a cycle.
  logic               head_valid;
  logic [HDR_W-1:0]   head;
  logic               second_valid;
  logic [HDR_W-1:0]   second;
  logic               push;
  logic               pop;
  logic               head_free;
  logic               second_valid_next;
  logic [COUNT_W-1:0] in_flight;
  logic [COUNT_W-1:0] in_flight_next;

  assign push              = hdr_valid & hdr_ready;
  assign pop               = head_valid & advance;
  assign head_free         = ~head_valid | pop;
  assign second_valid_next = head_free ? (second_valid & push) : (second_valid | push);

  // packets from header transfer to last result beat, at most one per tag
  assign in_flight_next = in_flight + COUNT_W'(push) - COUNT_W'(packet_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head         <= '0;
      second_valid <= 1'b0;
      second       <= '0;
      in_flight    <= '0;
      hdr_ready    <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= second_valid | push;
        head       <= second_valid ? second : hdr_data;
      end
      if (push && !(head_free && !second_valid)) begin
        second <= hdr_data;
      end
      second_valid <= second_valid_next;
      in_flight    <= in_flight_next;
      hdr_ready    <= stage_enable && !second_valid_next && (in_flight_next < COUNT_W'(TAGS));
    end
  end

  assign request_valid       = head_valid;
  assign request_src_address = head[103:72];
  assign request_dst_address = head[71:40];

  // --------------------------------------------------------------------------
  // Pipeline step
  // --------------------------------------------------------------------------
  // Every level steps together, unless control owns a trie SRAM or the
  // result is held. The step reaches about 1,200 enables, so it is formed
  // from registers only: the control strobes, the result register and the
  // generator's registered lookup_ready.
  result_t result;

  assign advance = ~table_busy & (~result.valid | lookup_ready);

  // --------------------------------------------------------------------------
  // Valid and payload beside the trie levels
  // --------------------------------------------------------------------------
  logic     [TRIE_LEVELS-1:0] level_valid;
  payload_t [TRIE_LEVELS-1:0] level_payload;
  payload_t                   head_payload;

  assign head_payload.handle   = head[119:104];
  assign head_payload.src_port = head[39:24];
  assign head_payload.dst_port = head[23:8];
  assign head_payload.protocol = head[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid   <= '0;
      level_payload <= '0;
    end else if (advance) begin
      level_valid   <= {level_valid[TRIE_LEVELS-2:0], head_valid};
      level_payload <= {level_payload[TRIE_LEVELS-2:0], head_payload};
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  result_t arriving;

  assign arriving.valid            = level_valid[TRIE_LEVELS-1];
  assign arriving.src_label_valid  = src_label_valid;
  assign arriving.src_label_number = src_label_number;
  assign arriving.dst_label_valid  = dst_label_valid;
  assign arriving.dst_label_number = dst_label_number;
  assign arriving.payload          = level_payload[TRIE_LEVELS-1];

  // A result taken while control owns the tries leaves the register empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (advance) begin
      result <= arriving;
    end else if (lookup_ready) begin
      result.valid <= 1'b0;
    end
  end

  // labels carry their group
  for (genvar group = 0; group < TRIE_LEVELS; group++) begin : g_label
    assign lookup_src_label[group] = {2'(group), result.src_label_number[group]};
    assign lookup_dst_label[group] = {2'(group), result.dst_label_number[group]};
  end

  assign lookup_valid           = result.valid;
  assign lookup_src_label_valid = result.src_label_valid;
  assign lookup_dst_label_valid = result.dst_label_valid;
  assign lookup_src_port        = result.payload.src_port;
  assign lookup_dst_port        = result.payload.dst_port;
  assign lookup_protocol        = result.payload.protocol;
  assign lookup_handle          = result.payload.handle;

endmodule
