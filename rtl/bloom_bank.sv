// ============================================================================
// bloom_bank.sv -- Bloom-filter bank partition
// ============================================================================
module bloom_bank #(
  parameter int VQ_DEPTH = hrs_pkg::VQ_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // probes and filter results
  input  logic                        probe_valid,
  input  logic [hrs_pkg::PROBE_W-1:0] probe_data,
  output logic                        probe_hold,
  output logic                        filter_valid,
  output logic                        filter_pass,
  output logic [hrs_pkg::TAG_W-1:0]   filter_tag,
  output logic                        credit_return,

  // hit records
  output logic                        hit_valid,
  output logic [hrs_pkg::HIT_W-1:0]   hit_data,
  input  logic                        hit_credit,

  // control bus
  input  logic                        ctl_valid,
  input  logic [2:0]                  ctl_op,
  input  logic [10:0]                 ctl_addr,
  input  logic [31:0]                 ctl_wdata,
  output logic                        ctl_done,
  output logic [31:0]                 ctl_rdata,

  // scan
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  localparam int PROBE_HIGH  = hrs_pkg::PROBE_W - 1;
  localparam int PROBE_LOW   = hrs_pkg::PROBE_TAG_LSB;
  localparam int HIT_SPACE_W = $clog2(hrs_pkg::HIT_CREDITS + 2);

  logic                         rst_n_q;

  // filter to verify queue
  logic                         queue_write;
  logic                         queue_push;
  logic [PROBE_HIGH:PROBE_LOW]  queue_probe;
  logic [7:0]                   queue_index_hash;

  // verify queue to verify engine
  logic                         index_ready;
  logic [7:0]                   index_hash;
  logic                         index_take;
  logic [PROBE_HIGH:PROBE_LOW]  head_probe;
  logic                         head_release;

  // verify engine to hit output
  logic [HIT_SPACE_W-1:0]       record_space;
  logic                         record_write;
  logic                         record_push;
  logic [hrs_pkg::HIT_W-1:0]    record;

  // control access
  logic [hrs_pkg::KEY_W-1:0]    access_key;
  logic [7:0]                   access_row;
  logic                         access_write;
  logic [127:0]                 access_data;
  logic                         counter_request;
  logic                         counter_grant;
  logic [2:0]                   counter_enable;
  logic                         counter_hashed;
  logic                         counter_decrement;
  logic [2:0][63:0]             counter_rdata;
  logic                         table_request;
  logic                         table_grant;
  logic [2:0]                   table_enable;
  logic [63:0]                  index_rdata;
  logic [1:0][127:0]            rule_rdata;

  // ------------------------------------------------------------------------
  // Reset port register
  // ------------------------------------------------------------------------
  // rst_n goes straight into this register, whose output resets the
  // partition one cycle after the pin. The strobes at the ports (probe_hold,
  // filter_valid, credit_return, hit_valid, ctl_done) also clear from the pin,
  // so they fall at the edge at which the reset is first sampled.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ------------------------------------------------------------------------
  // Counting filter
  // ------------------------------------------------------------------------
  // The pair index (probe_data[3:0]) is not used in the bank.
  counter_filter u_filter (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .probe_valid       (probe_valid),
    .probe_data        (probe_data[PROBE_HIGH:PROBE_LOW]),
    .probe_hold        (probe_hold),
    .filter_valid      (filter_valid),
    .filter_pass       (filter_pass),
    .filter_tag        (filter_tag),
    .queue_write       (queue_write),
    .queue_push        (queue_push),
    .queue_probe       (queue_probe),
    .queue_index_hash  (queue_index_hash),
    .counter_request   (counter_request),
    .counter_grant     (counter_grant),
    .counter_enable    (counter_enable),
    .counter_write     (access_write),
    .counter_hashed    (counter_hashed),
    .counter_decrement (counter_decrement),
    .counter_row       (access_row),
    .counter_key       (access_key),
    .counter_wdata     (access_data[63:0]),
    .counter_rdata     (counter_rdata)
  );

  // ------------------------------------------------------------------------
  // Verify queue
  // ------------------------------------------------------------------------
  verify_queue #(
    .VQ_DEPTH (VQ_DEPTH)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .write            (queue_write),
    .push             (queue_push),
    .write_probe      (queue_probe),
    .write_index_hash (queue_index_hash),
    .index_ready      (index_ready),
    .index_hash       (index_hash),
    .index_take       (index_take),
    .head_probe       (head_probe),
    .head_release     (head_release)
  );

  // ------------------------------------------------------------------------
  // Verify engine
  // ------------------------------------------------------------------------
  verify_engine u_verify (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .index_ready   (index_ready),
    .index_hash    (index_hash),
    .index_take    (index_take),
    .head_probe    (head_probe),
    .head_release  (head_release),
    .credit_return (credit_return),
    .record_space  (record_space),
    .record_write  (record_write),
    .record_push   (record_push),
    .record        (record),
    .table_request (table_request),
    .table_grant   (table_grant),
    .table_enable  (table_enable),
    .table_write   (access_write),
    .table_row     (access_row),
    .table_wdata   (access_data),
    .index_rdata   (index_rdata),
    .rule_rdata    (rule_rdata)
  );

  // ------------------------------------------------------------------------
  // Hit output
  // ------------------------------------------------------------------------
  hit_output u_hit (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .record_write (record_write),
    .record_push  (record_push),
    .record       (record),
    .record_space (record_space),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_credit   (hit_credit)
  );

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  bank_control u_control (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .ctl_valid         (ctl_valid),
    .ctl_op            (ctl_op),
    .ctl_addr          (ctl_addr),
    .ctl_wdata         (ctl_wdata),
    .ctl_done          (ctl_done),
    .ctl_rdata         (ctl_rdata),
    .access_key        (access_key),
    .access_row        (access_row),
    .access_write      (access_write),
    .access_data       (access_data),
    .counter_request   (counter_request),
    .counter_grant     (counter_grant),
    .counter_enable    (counter_enable),
    .counter_hashed    (counter_hashed),
    .counter_decrement (counter_decrement),
    .counter_rdata     (counter_rdata),
    .table_request     (table_request),
    .table_grant       (table_grant),
    .table_enable      (table_enable),
    .index_rdata       (index_rdata),
    .rule_rdata        (rule_rdata)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  // Chains are stitched after placement, so scan_in is open here.
  assign scan_out = '0;

endmodule
