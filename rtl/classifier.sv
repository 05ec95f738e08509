// ============================================================================
// classifier.sv -- header-rule stage top level
// ============================================================================
module classifier
  import hrs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // headers
  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [HDR_W-1:0] hdr_data,

  // results
  output logic             res_valid,
  input  logic             res_ready,
  output logic [RES_W-1:0] res_data,
  output logic             res_last,

  // APB
  input  logic             pclk,
  input  logic             presetn,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [15:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // scan
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [8:0]       scan_in,
  output logic [8:0]       scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // APB port and control
  // --------------------------------------------------------------------------
  logic                  apb_req;
  logic                  apb_req_write;
  logic [15:0]           apb_req_addr;
  logic [31:0]           apb_req_wdata;
  logic                  apb_core_running;
  logic                  core_ack;
  logic [31:0]           core_ack_rdata;
  logic                  core_ack_error;

  logic [3:0]            src_table_read;
  logic [3:0]            src_table_write;
  logic [3:0]            dst_table_read;
  logic [3:0]            dst_table_write;
  logic [10:0]           table_row;
  logic [38:0]           table_wdata;
  logic                  table_busy;
  logic [38:0]           src_table_rdata;
  logic [38:0]           dst_table_rdata;

  logic [BANKS-1:0]      ctl_valid;
  logic [2:0]            ctl_op;
  logic [10:0]           ctl_addr;
  logic [31:0]           ctl_wdata;
  logic [BANKS-1:0]      link_ctl_done;
  logic [BANKS-1:0][31:0] link_ctl_rdata;

  logic                  stage_enable;

  apb_port u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_rst_in_n  (rst_n),
    .scan_mode      (scan_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_req        (apb_req),
    .apb_req_write  (apb_req_write),
    .apb_req_addr   (apb_req_addr),
    .apb_req_wdata  (apb_req_wdata),
    .apb_core_running (apb_core_running),
    .core_ack       (core_ack),
    .core_ack_rdata (core_ack_rdata),
    .core_ack_error (core_ack_error)
  );

  control_engine u_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_req         (apb_req),
    .apb_req_write   (apb_req_write),
    .apb_req_addr    (apb_req_addr),
    .apb_req_wdata   (apb_req_wdata),
    .core_ack        (core_ack),
    .core_ack_rdata  (core_ack_rdata),
    .core_ack_error  (core_ack_error),
    .apb_core_running (apb_core_running),
    .src_table_read  (src_table_read),
    .src_table_write (src_table_write),
    .dst_table_read  (dst_table_read),
    .dst_table_write (dst_table_write),
    .table_row       (table_row),
    .table_wdata     (table_wdata),
    .table_busy      (table_busy),
    .src_table_rdata (src_table_rdata),
    .dst_table_rdata (dst_table_rdata),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_done        (link_ctl_done),
    .ctl_rdata       (link_ctl_rdata),
    .stage_enable    (stage_enable)
  );

  // --------------------------------------------------------------------------
  // Header input and trie lookup
  // --------------------------------------------------------------------------
  logic                    packet_done;
  logic                    advance;
  logic                    request_valid;
  logic [31:0]             request_src_address;
  logic [31:0]             request_dst_address;
  logic [3:0]              src_label_valid;
  logic [3:0][10:0]        src_label_number;
  logic [3:0]              dst_label_valid;
  logic [3:0][10:0]        dst_label_number;

  logic                    lookup_valid;
  logic                    lookup_ready;
  logic [3:0][LABEL_W-1:0] lookup_src_label;
  logic [3:0]              lookup_src_label_valid;
  logic [3:0][LABEL_W-1:0] lookup_dst_label;
  logic [3:0]              lookup_dst_label_valid;
  logic [15:0]             lookup_src_port;
  logic [15:0]             lookup_dst_port;
  logic [7:0]              lookup_protocol;
  logic [15:0]             lookup_handle;

  // last beat taken
  assign packet_done = res_valid & res_ready & res_last;

  top_header_port u_header (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .hdr_valid              (hdr_valid),
    .hdr_ready              (hdr_ready),
    .hdr_data               (hdr_data),
    .stage_enable           (stage_enable),
    .table_busy             (table_busy),
    .packet_done            (packet_done),
    .advance                (advance),
    .request_valid          (request_valid),
    .request_src_address    (request_src_address),
    .request_dst_address    (request_dst_address),
    .src_label_valid        (src_label_valid),
    .src_label_number       (src_label_number),
    .dst_label_valid        (dst_label_valid),
    .dst_label_number       (dst_label_number),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup_src_label       (lookup_src_label),
    .lookup_src_label_valid (lookup_src_label_valid),
    .lookup_dst_label       (lookup_dst_label),
    .lookup_dst_label_valid (lookup_dst_label_valid),
    .lookup_src_port        (lookup_src_port),
    .lookup_dst_port        (lookup_dst_port),
    .lookup_protocol        (lookup_protocol),
    .lookup_handle          (lookup_handle)
  );

  trie_lookup u_trie_src (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .advance             (advance),
    .request_valid       (request_valid),
    .request_address     (request_src_address),
    .result_label_valid  (src_label_valid),
    .result_label_number (src_label_number),
    .table_read          (src_table_read),
    .table_write         (src_table_write),
    .table_row           (table_row),
    .table_wdata         (table_wdata),
    .table_rdata         (src_table_rdata)
  );

  trie_lookup u_trie_dst (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .advance             (advance),
    .request_valid       (request_valid),
    .request_address     (request_dst_address),
    .result_label_valid  (dst_label_valid),
    .result_label_number (dst_label_number),
    .table_read          (dst_table_read),
    .table_write         (dst_table_write),
    .table_row           (table_row),
    .table_wdata         (table_wdata),
    .table_rdata         (dst_table_rdata)
  );

  // --------------------------------------------------------------------------
  // Crossproducts, crossbar and hit collector
  // --------------------------------------------------------------------------
  logic                          alloc_valid;
  logic [TAG_W-1:0]              alloc_tag;
  logic [4:0]                    alloc_count;
  logic [15:0]                   alloc_handle;
  logic                          release_valid;

  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][PROBE_W-1:0] lane_data;
  logic [LANES-1:0][2:0]         lane_bank;
  logic [LANES-1:0]              lane_grant;

  logic [BANKS-1:0]              link_probe_hold;
  logic [BANKS-1:0]              link_credit_return;
  logic [BANKS-1:0]              link_filter_valid;
  logic [BANKS-1:0]              link_filter_pass;
  logic [BANKS-1:0][TAG_W-1:0]   link_filter_tag;
  logic [BANKS-1:0]              link_hit_valid;
  logic [BANKS-1:0][HIT_W-1:0]   link_hit_data;

  logic [BANKS-1:0]              xbar_probe_valid;
  logic [BANKS-1:0][PROBE_W-1:0] xbar_probe_data;
  logic [BANKS-1:0]              result_valid;
  logic [BANKS-1:0]              result_pass;
  logic [BANKS-1:0][TAG_W-1:0]   result_tag;
  logic [BANKS-1:0]              collector_hit_credit;

  crossproduct_generator u_generator (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup_src_label       (lookup_src_label),
    .lookup_src_label_valid (lookup_src_label_valid),
    .lookup_dst_label       (lookup_dst_label),
    .lookup_dst_label_valid (lookup_dst_label_valid),
    .lookup_src_port        (lookup_src_port),
    .lookup_dst_port        (lookup_dst_port),
    .lookup_protocol        (lookup_protocol),
    .lookup_handle          (lookup_handle),
    .alloc_valid            (alloc_valid),
    .alloc_tag              (alloc_tag),
    .alloc_count            (alloc_count),
    .alloc_handle           (alloc_handle),
    .release_valid          (release_valid),
    .lane_valid             (lane_valid),
    .lane_data              (lane_data),
    .lane_bank              (lane_bank),
    .lane_grant             (lane_grant)
  );

  crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_valid         (lane_valid),
    .lane_data          (lane_data),
    .lane_bank          (lane_bank),
    .lane_grant         (lane_grant),
    .link_probe_hold    (link_probe_hold),
    .link_credit_return (link_credit_return),
    .link_filter_valid  (link_filter_valid),
    .link_filter_pass   (link_filter_pass),
    .link_filter_tag    (link_filter_tag),
    .xbar_probe_valid   (xbar_probe_valid),
    .xbar_probe_data    (xbar_probe_data),
    .result_valid       (result_valid),
    .result_pass        (result_pass),
    .result_tag         (result_tag)
  );

  hit_collector u_collector (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .result_valid         (result_valid),
    .result_pass          (result_pass),
    .result_tag           (result_tag),
    .link_hit_valid       (link_hit_valid),
    .link_hit_data        (link_hit_data),
    .collector_hit_credit (collector_hit_credit),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_count          (alloc_count),
    .alloc_handle         (alloc_handle),
    .release_valid        (release_valid),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .res_last             (res_last)
  );

  // --------------------------------------------------------------------------
  // Bank links and banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]              bank_probe_valid;
  logic [BANKS-1:0][PROBE_W-1:0] bank_probe_data;
  logic [BANKS-1:0]              bank_ctl_valid;
  logic [BANKS-1:0][2:0]         bank_ctl_op;
  logic [BANKS-1:0][10:0]        bank_ctl_addr;
  logic [BANKS-1:0][31:0]        bank_ctl_wdata;
  logic [BANKS-1:0]              bank_hit_credit;
  logic [BANKS-1:0]              bank_filter_valid;
  logic [BANKS-1:0]              bank_filter_pass;
  logic [BANKS-1:0][TAG_W-1:0]   bank_filter_tag;
  logic [BANKS-1:0]              bank_credit_return;
  logic [BANKS-1:0]              bank_probe_hold;
  logic [BANKS-1:0]              bank_hit_valid;
  logic [BANKS-1:0][HIT_W-1:0]   bank_hit_data;
  logic [BANKS-1:0]              bank_ctl_done;
  logic [BANKS-1:0][31:0]        bank_ctl_rdata;

  // bank scan chains, u_bank0 to u_bank7
  logic [BANKS:0][3:0]           bank_scan;

  assign bank_scan[0] = scan_in[3:0];

  bank_link u_link0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[0]),
    .xbar_probe_data      (xbar_probe_data[0]),
    .ctl_valid            (ctl_valid[0]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[0]),
    .link_filter_valid    (link_filter_valid[0]),
    .link_filter_pass     (link_filter_pass[0]),
    .link_filter_tag      (link_filter_tag[0]),
    .link_credit_return   (link_credit_return[0]),
    .link_probe_hold      (link_probe_hold[0]),
    .link_hit_valid       (link_hit_valid[0]),
    .link_hit_data        (link_hit_data[0]),
    .link_ctl_done        (link_ctl_done[0]),
    .link_ctl_rdata       (link_ctl_rdata[0]),
    .bank_probe_valid     (bank_probe_valid[0]),
    .bank_probe_data      (bank_probe_data[0]),
    .bank_ctl_valid       (bank_ctl_valid[0]),
    .bank_ctl_op          (bank_ctl_op[0]),
    .bank_ctl_addr        (bank_ctl_addr[0]),
    .bank_ctl_wdata       (bank_ctl_wdata[0]),
    .bank_hit_credit      (bank_hit_credit[0]),
    .bank_filter_valid    (bank_filter_valid[0]),
    .bank_filter_pass     (bank_filter_pass[0]),
    .bank_filter_tag      (bank_filter_tag[0]),
    .bank_credit_return   (bank_credit_return[0]),
    .bank_probe_hold      (bank_probe_hold[0]),
    .bank_hit_valid       (bank_hit_valid[0]),
    .bank_hit_data        (bank_hit_data[0]),
    .bank_ctl_done        (bank_ctl_done[0]),
    .bank_ctl_rdata       (bank_ctl_rdata[0])
  );

  bloom_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[0]),
    .probe_data    (bank_probe_data[0]),
    .probe_hold    (bank_probe_hold[0]),
    .filter_valid  (bank_filter_valid[0]),
    .filter_pass   (bank_filter_pass[0]),
    .filter_tag    (bank_filter_tag[0]),
    .credit_return (bank_credit_return[0]),
    .hit_valid     (bank_hit_valid[0]),
    .hit_data      (bank_hit_data[0]),
    .hit_credit    (bank_hit_credit[0]),
    .ctl_valid     (bank_ctl_valid[0]),
    .ctl_op        (bank_ctl_op[0]),
    .ctl_addr      (bank_ctl_addr[0]),
    .ctl_wdata     (bank_ctl_wdata[0]),
    .ctl_done      (bank_ctl_done[0]),
    .ctl_rdata     (bank_ctl_rdata[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[0]),
    .scan_out      (bank_scan[1])
  );

  bank_link u_link1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[1]),
    .xbar_probe_data      (xbar_probe_data[1]),
    .ctl_valid            (ctl_valid[1]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[1]),
    .link_filter_valid    (link_filter_valid[1]),
    .link_filter_pass     (link_filter_pass[1]),
    .link_filter_tag      (link_filter_tag[1]),
    .link_credit_return   (link_credit_return[1]),
    .link_probe_hold      (link_probe_hold[1]),
    .link_hit_valid       (link_hit_valid[1]),
    .link_hit_data        (link_hit_data[1]),
    .link_ctl_done        (link_ctl_done[1]),
    .link_ctl_rdata       (link_ctl_rdata[1]),
    .bank_probe_valid     (bank_probe_valid[1]),
    .bank_probe_data      (bank_probe_data[1]),
    .bank_ctl_valid       (bank_ctl_valid[1]),
    .bank_ctl_op          (bank_ctl_op[1]),
    .bank_ctl_addr        (bank_ctl_addr[1]),
    .bank_ctl_wdata       (bank_ctl_wdata[1]),
    .bank_hit_credit      (bank_hit_credit[1]),
    .bank_filter_valid    (bank_filter_valid[1]),
    .bank_filter_pass     (bank_filter_pass[1]),
    .bank_filter_tag      (bank_filter_tag[1]),
    .bank_credit_return   (bank_credit_return[1]),
    .bank_probe_hold      (bank_probe_hold[1]),
    .bank_hit_valid       (bank_hit_valid[1]),
    .bank_hit_data        (bank_hit_data[1]),
    .bank_ctl_done        (bank_ctl_done[1]),
    .bank_ctl_rdata       (bank_ctl_rdata[1])
  );

  bloom_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[1]),
    .probe_data    (bank_probe_data[1]),
    .probe_hold    (bank_probe_hold[1]),
    .filter_valid  (bank_filter_valid[1]),
    .filter_pass   (bank_filter_pass[1]),
    .filter_tag    (bank_filter_tag[1]),
    .credit_return (bank_credit_return[1]),
    .hit_valid     (bank_hit_valid[1]),
    .hit_data      (bank_hit_data[1]),
    .hit_credit    (bank_hit_credit[1]),
    .ctl_valid     (bank_ctl_valid[1]),
    .ctl_op        (bank_ctl_op[1]),
    .ctl_addr      (bank_ctl_addr[1]),
    .ctl_wdata     (bank_ctl_wdata[1]),
    .ctl_done      (bank_ctl_done[1]),
    .ctl_rdata     (bank_ctl_rdata[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[1]),
    .scan_out      (bank_scan[2])
  );

  bank_link u_link2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[2]),
    .xbar_probe_data      (xbar_probe_data[2]),
    .ctl_valid            (ctl_valid[2]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[2]),
    .link_filter_valid    (link_filter_valid[2]),
    .link_filter_pass     (link_filter_pass[2]),
    .link_filter_tag      (link_filter_tag[2]),
    .link_credit_return   (link_credit_return[2]),
    .link_probe_hold      (link_probe_hold[2]),
    .link_hit_valid       (link_hit_valid[2]),
    .link_hit_data        (link_hit_data[2]),
    .link_ctl_done        (link_ctl_done[2]),
    .link_ctl_rdata       (link_ctl_rdata[2]),
    .bank_probe_valid     (bank_probe_valid[2]),
    .bank_probe_data      (bank_probe_data[2]),
    .bank_ctl_valid       (bank_ctl_valid[2]),
    .bank_ctl_op          (bank_ctl_op[2]),
    .bank_ctl_addr        (bank_ctl_addr[2]),
    .bank_ctl_wdata       (bank_ctl_wdata[2]),
    .bank_hit_credit      (bank_hit_credit[2]),
    .bank_filter_valid    (bank_filter_valid[2]),
    .bank_filter_pass     (bank_filter_pass[2]),
    .bank_filter_tag      (bank_filter_tag[2]),
    .bank_credit_return   (bank_credit_return[2]),
    .bank_probe_hold      (bank_probe_hold[2]),
    .bank_hit_valid       (bank_hit_valid[2]),
    .bank_hit_data        (bank_hit_data[2]),
    .bank_ctl_done        (bank_ctl_done[2]),
    .bank_ctl_rdata       (bank_ctl_rdata[2])
  );

  bloom_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[2]),
    .probe_data    (bank_probe_data[2]),
    .probe_hold    (bank_probe_hold[2]),
    .filter_valid  (bank_filter_valid[2]),
    .filter_pass   (bank_filter_pass[2]),
    .filter_tag    (bank_filter_tag[2]),
    .credit_return (bank_credit_return[2]),
    .hit_valid     (bank_hit_valid[2]),
    .hit_data      (bank_hit_data[2]),
    .hit_credit    (bank_hit_credit[2]),
    .ctl_valid     (bank_ctl_valid[2]),
    .ctl_op        (bank_ctl_op[2]),
    .ctl_addr      (bank_ctl_addr[2]),
    .ctl_wdata     (bank_ctl_wdata[2]),
    .ctl_done      (bank_ctl_done[2]),
    .ctl_rdata     (bank_ctl_rdata[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[2]),
    .scan_out      (bank_scan[3])
  );

  bank_link u_link3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[3]),
    .xbar_probe_data      (xbar_probe_data[3]),
    .ctl_valid            (ctl_valid[3]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[3]),
    .link_filter_valid    (link_filter_valid[3]),
    .link_filter_pass     (link_filter_pass[3]),
    .link_filter_tag      (link_filter_tag[3]),
    .link_credit_return   (link_credit_return[3]),
    .link_probe_hold      (link_probe_hold[3]),
    .link_hit_valid       (link_hit_valid[3]),
    .link_hit_data        (link_hit_data[3]),
    .link_ctl_done        (link_ctl_done[3]),
    .link_ctl_rdata       (link_ctl_rdata[3]),
    .bank_probe_valid     (bank_probe_valid[3]),
    .bank_probe_data      (bank_probe_data[3]),
    .bank_ctl_valid       (bank_ctl_valid[3]),
    .bank_ctl_op          (bank_ctl_op[3]),
    .bank_ctl_addr        (bank_ctl_addr[3]),
    .bank_ctl_wdata       (bank_ctl_wdata[3]),
    .bank_hit_credit      (bank_hit_credit[3]),
    .bank_filter_valid    (bank_filter_valid[3]),
    .bank_filter_pass     (bank_filter_pass[3]),
    .bank_filter_tag      (bank_filter_tag[3]),
    .bank_credit_return   (bank_credit_return[3]),
    .bank_probe_hold      (bank_probe_hold[3]),
    .bank_hit_valid       (bank_hit_valid[3]),
    .bank_hit_data        (bank_hit_data[3]),
    .bank_ctl_done        (bank_ctl_done[3]),
    .bank_ctl_rdata       (bank_ctl_rdata[3])
  );

  bloom_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[3]),
    .probe_data    (bank_probe_data[3]),
    .probe_hold    (bank_probe_hold[3]),
    .filter_valid  (bank_filter_valid[3]),
    .filter_pass   (bank_filter_pass[3]),
    .filter_tag    (bank_filter_tag[3]),
    .credit_return (bank_credit_return[3]),
    .hit_valid     (bank_hit_valid[3]),
    .hit_data      (bank_hit_data[3]),
    .hit_credit    (bank_hit_credit[3]),
    .ctl_valid     (bank_ctl_valid[3]),
    .ctl_op        (bank_ctl_op[3]),
    .ctl_addr      (bank_ctl_addr[3]),
    .ctl_wdata     (bank_ctl_wdata[3]),
    .ctl_done      (bank_ctl_done[3]),
    .ctl_rdata     (bank_ctl_rdata[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[3]),
    .scan_out      (bank_scan[4])
  );

  bank_link u_link4 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[4]),
    .xbar_probe_data      (xbar_probe_data[4]),
    .ctl_valid            (ctl_valid[4]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[4]),
    .link_filter_valid    (link_filter_valid[4]),
    .link_filter_pass     (link_filter_pass[4]),
    .link_filter_tag      (link_filter_tag[4]),
    .link_credit_return   (link_credit_return[4]),
    .link_probe_hold      (link_probe_hold[4]),
    .link_hit_valid       (link_hit_valid[4]),
    .link_hit_data        (link_hit_data[4]),
    .link_ctl_done        (link_ctl_done[4]),
    .link_ctl_rdata       (link_ctl_rdata[4]),
    .bank_probe_valid     (bank_probe_valid[4]),
    .bank_probe_data      (bank_probe_data[4]),
    .bank_ctl_valid       (bank_ctl_valid[4]),
    .bank_ctl_op          (bank_ctl_op[4]),
    .bank_ctl_addr        (bank_ctl_addr[4]),
    .bank_ctl_wdata       (bank_ctl_wdata[4]),
    .bank_hit_credit      (bank_hit_credit[4]),
    .bank_filter_valid    (bank_filter_valid[4]),
    .bank_filter_pass     (bank_filter_pass[4]),
    .bank_filter_tag      (bank_filter_tag[4]),
    .bank_credit_return   (bank_credit_return[4]),
    .bank_probe_hold      (bank_probe_hold[4]),
    .bank_hit_valid       (bank_hit_valid[4]),
    .bank_hit_data        (bank_hit_data[4]),
    .bank_ctl_done        (bank_ctl_done[4]),
    .bank_ctl_rdata       (bank_ctl_rdata[4])
  );

  bloom_bank u_bank4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[4]),
    .probe_data    (bank_probe_data[4]),
    .probe_hold    (bank_probe_hold[4]),
    .filter_valid  (bank_filter_valid[4]),
    .filter_pass   (bank_filter_pass[4]),
    .filter_tag    (bank_filter_tag[4]),
    .credit_return (bank_credit_return[4]),
    .hit_valid     (bank_hit_valid[4]),
    .hit_data      (bank_hit_data[4]),
    .hit_credit    (bank_hit_credit[4]),
    .ctl_valid     (bank_ctl_valid[4]),
    .ctl_op        (bank_ctl_op[4]),
    .ctl_addr      (bank_ctl_addr[4]),
    .ctl_wdata     (bank_ctl_wdata[4]),
    .ctl_done      (bank_ctl_done[4]),
    .ctl_rdata     (bank_ctl_rdata[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[4]),
    .scan_out      (bank_scan[5])
  );

  bank_link u_link5 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[5]),
    .xbar_probe_data      (xbar_probe_data[5]),
    .ctl_valid            (ctl_valid[5]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[5]),
    .link_filter_valid    (link_filter_valid[5]),
    .link_filter_pass     (link_filter_pass[5]),
    .link_filter_tag      (link_filter_tag[5]),
    .link_credit_return   (link_credit_return[5]),
    .link_probe_hold      (link_probe_hold[5]),
    .link_hit_valid       (link_hit_valid[5]),
    .link_hit_data        (link_hit_data[5]),
    .link_ctl_done        (link_ctl_done[5]),
    .link_ctl_rdata       (link_ctl_rdata[5]),
    .bank_probe_valid     (bank_probe_valid[5]),
    .bank_probe_data      (bank_probe_data[5]),
    .bank_ctl_valid       (bank_ctl_valid[5]),
    .bank_ctl_op          (bank_ctl_op[5]),
    .bank_ctl_addr        (bank_ctl_addr[5]),
    .bank_ctl_wdata       (bank_ctl_wdata[5]),
    .bank_hit_credit      (bank_hit_credit[5]),
    .bank_filter_valid    (bank_filter_valid[5]),
    .bank_filter_pass     (bank_filter_pass[5]),
    .bank_filter_tag      (bank_filter_tag[5]),
    .bank_credit_return   (bank_credit_return[5]),
    .bank_probe_hold      (bank_probe_hold[5]),
    .bank_hit_valid       (bank_hit_valid[5]),
    .bank_hit_data        (bank_hit_data[5]),
    .bank_ctl_done        (bank_ctl_done[5]),
    .bank_ctl_rdata       (bank_ctl_rdata[5])
  );

  bloom_bank u_bank5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[5]),
    .probe_data    (bank_probe_data[5]),
    .probe_hold    (bank_probe_hold[5]),
    .filter_valid  (bank_filter_valid[5]),
    .filter_pass   (bank_filter_pass[5]),
    .filter_tag    (bank_filter_tag[5]),
    .credit_return (bank_credit_return[5]),
    .hit_valid     (bank_hit_valid[5]),
    .hit_data      (bank_hit_data[5]),
    .hit_credit    (bank_hit_credit[5]),
    .ctl_valid     (bank_ctl_valid[5]),
    .ctl_op        (bank_ctl_op[5]),
    .ctl_addr      (bank_ctl_addr[5]),
    .ctl_wdata     (bank_ctl_wdata[5]),
    .ctl_done      (bank_ctl_done[5]),
    .ctl_rdata     (bank_ctl_rdata[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[5]),
    .scan_out      (bank_scan[6])
  );

  bank_link u_link6 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[6]),
    .xbar_probe_data      (xbar_probe_data[6]),
    .ctl_valid            (ctl_valid[6]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[6]),
    .link_filter_valid    (link_filter_valid[6]),
    .link_filter_pass     (link_filter_pass[6]),
    .link_filter_tag      (link_filter_tag[6]),
    .link_credit_return   (link_credit_return[6]),
    .link_probe_hold      (link_probe_hold[6]),
    .link_hit_valid       (link_hit_valid[6]),
    .link_hit_data        (link_hit_data[6]),
    .link_ctl_done        (link_ctl_done[6]),
    .link_ctl_rdata       (link_ctl_rdata[6]),
    .bank_probe_valid     (bank_probe_valid[6]),
    .bank_probe_data      (bank_probe_data[6]),
    .bank_ctl_valid       (bank_ctl_valid[6]),
    .bank_ctl_op          (bank_ctl_op[6]),
    .bank_ctl_addr        (bank_ctl_addr[6]),
    .bank_ctl_wdata       (bank_ctl_wdata[6]),
    .bank_hit_credit      (bank_hit_credit[6]),
    .bank_filter_valid    (bank_filter_valid[6]),
    .bank_filter_pass     (bank_filter_pass[6]),
    .bank_filter_tag      (bank_filter_tag[6]),
    .bank_credit_return   (bank_credit_return[6]),
    .bank_probe_hold      (bank_probe_hold[6]),
    .bank_hit_valid       (bank_hit_valid[6]),
    .bank_hit_data        (bank_hit_data[6]),
    .bank_ctl_done        (bank_ctl_done[6]),
    .bank_ctl_rdata       (bank_ctl_rdata[6])
  );

  bloom_bank u_bank6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[6]),
    .probe_data    (bank_probe_data[6]),
    .probe_hold    (bank_probe_hold[6]),
    .filter_valid  (bank_filter_valid[6]),
    .filter_pass   (bank_filter_pass[6]),
    .filter_tag    (bank_filter_tag[6]),
    .credit_return (bank_credit_return[6]),
    .hit_valid     (bank_hit_valid[6]),
    .hit_data      (bank_hit_data[6]),
    .hit_credit    (bank_hit_credit[6]),
    .ctl_valid     (bank_ctl_valid[6]),
    .ctl_op        (bank_ctl_op[6]),
    .ctl_addr      (bank_ctl_addr[6]),
    .ctl_wdata     (bank_ctl_wdata[6]),
    .ctl_done      (bank_ctl_done[6]),
    .ctl_rdata     (bank_ctl_rdata[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[6]),
    .scan_out      (bank_scan[7])
  );

  bank_link u_link7 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .xbar_probe_valid     (xbar_probe_valid[7]),
    .xbar_probe_data      (xbar_probe_data[7]),
    .ctl_valid            (ctl_valid[7]),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_wdata            (ctl_wdata),
    .collector_hit_credit (collector_hit_credit[7]),
    .link_filter_valid    (link_filter_valid[7]),
    .link_filter_pass     (link_filter_pass[7]),
    .link_filter_tag      (link_filter_tag[7]),
    .link_credit_return   (link_credit_return[7]),
    .link_probe_hold      (link_probe_hold[7]),
    .link_hit_valid       (link_hit_valid[7]),
    .link_hit_data        (link_hit_data[7]),
    .link_ctl_done        (link_ctl_done[7]),
    .link_ctl_rdata       (link_ctl_rdata[7]),
    .bank_probe_valid     (bank_probe_valid[7]),
    .bank_probe_data      (bank_probe_data[7]),
    .bank_ctl_valid       (bank_ctl_valid[7]),
    .bank_ctl_op          (bank_ctl_op[7]),
    .bank_ctl_addr        (bank_ctl_addr[7]),
    .bank_ctl_wdata       (bank_ctl_wdata[7]),
    .bank_hit_credit      (bank_hit_credit[7]),
    .bank_filter_valid    (bank_filter_valid[7]),
    .bank_filter_pass     (bank_filter_pass[7]),
    .bank_filter_tag      (bank_filter_tag[7]),
    .bank_credit_return   (bank_credit_return[7]),
    .bank_probe_hold      (bank_probe_hold[7]),
    .bank_hit_valid       (bank_hit_valid[7]),
    .bank_hit_data        (bank_hit_data[7]),
    .bank_ctl_done        (bank_ctl_done[7]),
    .bank_ctl_rdata       (bank_ctl_rdata[7])
  );

  bloom_bank u_bank7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_valid   (bank_probe_valid[7]),
    .probe_data    (bank_probe_data[7]),
    .probe_hold    (bank_probe_hold[7]),
    .filter_valid  (bank_filter_valid[7]),
    .filter_pass   (bank_filter_pass[7]),
    .filter_tag    (bank_filter_tag[7]),
    .credit_return (bank_credit_return[7]),
    .hit_valid     (bank_hit_valid[7]),
    .hit_data      (bank_hit_data[7]),
    .hit_credit    (bank_hit_credit[7]),
    .ctl_valid     (bank_ctl_valid[7]),
    .ctl_op        (bank_ctl_op[7]),
    .ctl_addr      (bank_ctl_addr[7]),
    .ctl_wdata     (bank_ctl_wdata[7]),
    .ctl_done      (bank_ctl_done[7]),
    .ctl_rdata     (bank_ctl_rdata[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (bank_scan[7]),
    .scan_out      (bank_scan[8])
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------
  // The top chains 4 to 8 are stitched in the layout.
  assign scan_out[3:0] = bank_scan[BANKS];
  assign scan_out[8:4] = '0;

endmodule
