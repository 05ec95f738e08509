// ============================================================================
// classifier_tb.sv -- self-checking testbench of the header-rule stage
// ============================================================================
`timescale 1ns / 1ps

module classifier_tb;
  import hrs_pkg::*;

  // ==========================================================================
  // Run control and clocks
  // ==========================================================================
  string test_name = "basic";
  real   period_ns = 0.941;
  int    seed      = 1;

  localparam real PCLK_PERIOD = 10.0;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // Design assertions are held off until the first reset has reached every
  // register. Gate-level runs start from random state, and the partitions'
  // assertions would otherwise judge that state.
  initial begin
    $assertoff;
    repeat (12) @(negedge clk);
    $asserton;
  end

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk runs at an offset that drifts against clk. While pclk_run is low
  // it stops low, and it rises half a period after pclk_run rises.
  logic pclk_run = 1'b1;

  initial begin
    #3.3;
    forever begin
      if (!pclk_run)
        wait (pclk_run);
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic               hdr_valid   = 1'b0;
  logic [HDR_W-1:0]   hdr_data    = '0;
  logic               res_ready   = 1'b0;
  logic               apb_psel    = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite  = 1'b0;
  logic [15:0]        apb_paddr   = '0;
  logic [31:0]        apb_pwdata  = '0;
  logic               scan_en     = 1'b0;
  logic               scan_mode   = 1'b0;
  logic [8:0]         scan_in     = '0;

  wire                hdr_ready;
  wire                res_valid;
  wire [RES_W-1:0]    res_data;
  wire                res_last;
  wire [31:0]         apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire [8:0]          scan_out;

  classifier dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int unsigned cycle  = 0;
  int          errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic bit chance(input int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_CTRL   = 16'h00;
  localparam logic [15:0] REG_STATUS = 16'h04;
  localparam logic [15:0] REG_ADDR   = 16'h08;
  localparam logic [15:0] REG_CMD    = 16'h0c;
  localparam logic [15:0] REG_DATA0  = 16'h10;

  localparam logic [31:0] ADDR_MASK  = 32'h0000_f7ff;
  localparam logic [31:0] CLEAR_BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] CMD_ERROR  = 32'h4;

  logic [15:0] register_list [6] = '{REG_CTRL, REG_ADDR, REG_DATA0, REG_DATA0 + 4, REG_DATA0 + 8,
                                     REG_DATA0 + 12};
  logic [31:0] bad_commands [6]  = '{32'h0, 32'h7, 32'hf, {25'd0, 3'd2, CMD_BANK_WRITE},
                                     {25'd0, 3'd0, CMD_TRIE_WRITE}, {25'd0, 3'd5, CMD_BANK_READ}};

  // ==========================================================================
  // Case files
  // ==========================================================================
  localparam int MAX_WRITES  = 8192;
  localparam int MAX_PACKETS = 4096;

  string        case_name = "";
  logic [31:0]  case_counts   [4];
  logic [47:0]  case_apb      [MAX_WRITES];
  logic [47:0]  case_update   [MAX_WRITES];
  logic [119:0] case_packets  [MAX_PACKETS];
  logic [191:0] case_expected [MAX_PACKETS];
  logic [191:0] case_new      [MAX_PACKETS];
  logic [255:0] case_matchset [MAX_PACKETS];
  int           write_count   = 0;
  int           packet_count  = 0;
  int           update_count  = 0;
  int           update_start  = 0;
  bit           has_new       = 1'b0;
  bit           has_matchset  = 1'b0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;

    // a header still offered belongs to the old case
    header_pending = 1'b0;
    send_total     = 0;
    if (!file_exists({directory, "counts.hex"})) begin
      fail({"missing case files in ", directory});
      finish_run();
    end
    $readmemh({directory, "counts.hex"}, case_counts);
    write_count  = int'(case_counts[0]);
    packet_count = int'(case_counts[1]);
    update_count = int'(case_counts[2]);
    update_start = int'(case_counts[3]);
    if (write_count > MAX_WRITES || packet_count > MAX_PACKETS || update_count > MAX_WRITES) begin
      fail($sformatf("case %s too large for the bench", name));
      finish_run();
    end
    $readmemh({directory, "apb.hex"}, case_apb, 0, write_count - 1);
    $readmemh({directory, "packets.hex"}, case_packets, 0, packet_count - 1);
    $readmemh({directory, "expected.hex"}, case_expected, 0, packet_count - 1);
    has_new      = file_exists({directory, "expected_new.hex"});
    has_matchset = file_exists({directory, "matchset.hex"});
    if (update_count > 0)
      $readmemh({directory, "update.hex"}, case_update, 0, update_count - 1);
    if (has_new)
      $readmemh({directory, "expected_new.hex"}, case_new, 0, packet_count - 1);
    if (has_matchset)
      $readmemh({directory, "matchset.hex"}, case_matchset, 0, packet_count - 1);
    $display("case %s: %0d writes, %0d packets, %0d update writes from packet %0d",
             name, write_count, packet_count, update_count, update_start);
  endtask

  // ==========================================================================
  // Table and register model (for read-back)
  // ==========================================================================
  logic [38:0]  trie_model    [2][4][2048];
  logic [63:0]  counter_model [8][3][256];
  logic [63:0]  index_model   [8][256];
  logic [127:0] rule_model    [8][2][256];
  logic [31:0]  ctrl_model;
  logic [31:0]  addr_model;
  logic [127:0] data_model;

  function automatic logic [11:0] filter_hash(input int k, input logic [KEY_W-1:0] key);
    logic [11:0] hash;
    hash = '0;
    for (int i = 0; i < KEY_W; i++) begin
      if (key[i]) begin
        case (k)
          0:       hash ^= FILTER_HASH0[i];
          1:       hash ^= FILTER_HASH1[i];
          default: hash ^= FILTER_HASH2[i];
        endcase
      end
    end
    return hash;
  endfunction

  function automatic void clear_model();
    for (int field = 0; field < 2; field++)
      for (int level = 0; level < 4; level++)
        for (int word = 0; word < 2048; word++)
          trie_model[field][level][word] = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 256; row++) begin
        for (int k = 0; k < 3; k++)
          counter_model[bank][k][row] = '0;
        index_model[bank][row]   = '0;
        rule_model[bank][0][row] = '0;
        rule_model[bank][1][row] = '0;
      end
    end
    ctrl_model = '0;
    addr_model = '0;
    data_model = '0;
  endfunction

  function automatic void model_counter(input int bank, input logic [KEY_W-1:0] key, input bit increment);
    for (int k = 0; k < 3; k++) begin
      logic [11:0] hash;
      logic [3:0]  value;
      hash  = filter_hash(k, key);
      value = counter_model[bank][k][hash[11:4]][hash[3:0]*4 +: 4];
      if (increment && value != 4'd15)
        value = value + 4'd1;
      else if (!increment && value != 4'd15 && value != 4'd0)
        value = value - 4'd1;
      counter_model[bank][k][hash[11:4]][hash[3:0]*4 +: 4] = value;
    end
  endfunction

  // Returns 1 when the command is bad
  function automatic bit model_command(input logic [31:0] command);
    logic [3:0] op;
    int         bank;
    int         target;
    int         row;
    op     = command[3:0];
    bank   = int'(command[6:4]);
    target = int'(addr_model[14:12]);
    row    = int'(addr_model[7:0]);
    case (op)
      CMD_TRIE_WRITE, CMD_TRIE_READ: begin
        if (addr_model[14])
          return 1'b1;
        if (op == CMD_TRIE_WRITE)
          trie_model[addr_model[15]][addr_model[13:12]][addr_model[10:0]] = data_model[38:0];
        else
          data_model = {89'd0, trie_model[addr_model[15]][addr_model[13:12]][addr_model[10:0]]};
      end
      CMD_BANK_WRITE, CMD_BANK_READ: begin
        if (target >= 6)
          return 1'b1;
        if (op == CMD_BANK_WRITE) begin
          if (target <= 2)
            counter_model[bank][target][row] = data_model[63:0];
          else if (target == 3)
            index_model[bank][row] = data_model[63:0];
          else
            rule_model[bank][target - 4][row] = data_model;
        end else begin
          if (target <= 2)
            data_model = {64'd0, counter_model[bank][target][row]};
          else if (target == 3)
            data_model = {64'd0, index_model[bank][row]};
          else
            data_model = rule_model[bank][target - 4][row];
        end
      end
      CMD_COUNTER_ADD:    model_counter(bank, data_model[25:0], 1'b1);
      CMD_COUNTER_REMOVE: model_counter(bank, data_model[25:0], 1'b0);
      default: return 1'b1;
    endcase
    return 1'b0;
  endfunction

  // Expected read data and error of one access, from the model
  function automatic void model_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                       output logic [31:0] rdata, output bit error);
    rdata = '0;
    error = 1'b0;
    if (address[1:0] != 2'd0 || address > 16'h1c) begin
      error = 1'b1;
      return;
    end
    case (address)
      REG_CTRL:   if (write) ctrl_model = wdata & 32'h1; else rdata = ctrl_model;
      REG_ADDR:   if (write) addr_model = wdata & ADDR_MASK; else rdata = addr_model;
      REG_CMD:    if (write) error = model_command(wdata);
      REG_STATUS: ;
      default: begin
        if (write)
          data_model[32*((address - REG_DATA0) >> 2) +: 32] = wdata;
        else
          rdata = data_model[32*((address - REG_DATA0) >> 2) +: 32];
      end
    endcase
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Outputs are sampled 1 ns before the rising pclk edge, so a slave that
  // answers in the same cycle is seen too.
  localparam int APB_OK      = 0;
  localparam int APB_ERROR   = 1;
  localparam int APB_ABORTED = 2;
  localparam int APB_TIMEOUT = 3;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    bit          checked;
  } apb_request_t;

  // An access other than a command has exactly four wait states once both
  // resets have been released for four pclk edges, because the core answers
  // in three clk cycles, well inside one pclk cycle.
  localparam int REGISTER_WAITS = 4;

  int pclk_settled = 0;
  bit command_cut  = 1'b0;

  always @(posedge pclk or negedge presetn or negedge rst_n) begin
    if (!presetn || !rst_n)
      pclk_settled = 0;
    else
      pclk_settled++;
  end

  apb_request_t apb_queue [$];
  bit           apb_abort    = 1'b0;
  int           apb_accesses = 0;
  int           apb_finished = 0;
  event         apb_done;
  logic [31:0]  apb_rdata    = '0;
  int           apb_status   = APB_OK;

  // One process drives every access and checks it against the model, so
  // the callers stay small where the simulator inlines them.
  initial begin : apb_engine
    apb_request_t request;
    int           waited;
    int           settled;
    logic [31:0]  expected;
    bit           error;
    forever begin
      @(negedge pclk);
      if (apb_queue.size() != 0) begin
        request     = apb_queue.pop_front();
        if (request.checked)
          model_access(request.write, request.address, request.wdata, expected, error);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = request.write;
        apb_paddr   = request.address;
        apb_pwdata  = request.write ? request.wdata : $urandom;
        @(negedge pclk);
        apb_penable = 1'b1;
        settled     = pclk_settled;
        waited      = 0;
        apb_status  = APB_TIMEOUT;
        apb_rdata   = '0;
        while (waited < 4000) begin
          #(PCLK_PERIOD / 2.0 - 1.0);
          if (apb_abort) begin
            apb_status = APB_ABORTED;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_rdata  = apb_prdata;
            apb_status = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OK;
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
              fail("apb_pslverr unknown at completion");
            break;
          end else if (apb_pready !== 1'b0) begin
            fail("apb_pready unknown");
          end
          @(negedge pclk);
          waited++;
        end
        if (apb_status == APB_TIMEOUT)
          fail($sformatf("APB %s of %04h did not complete", request.write ? "write" : "read", request.address));

        // wait states, unless a reset came near or a cut command may still run
        if (request.write && request.address == REG_CMD) begin
          command_cut = (apb_status == APB_ABORTED);
        end else if (apb_status inside {APB_OK, APB_ERROR}) begin
          if (!command_cut && settled >= 4 && pclk_settled == settled + waited && waited != REGISTER_WAITS)
            fail($sformatf("APB %s of %04h had %0d wait states, expected %0d", request.write ? "write" : "read",
                           request.address, waited, REGISTER_WAITS));
          command_cut = 1'b0;
        end
        if (apb_status != APB_ABORTED) begin
          @(posedge pclk);
          #1.0;
        end
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'($urandom);
        apb_paddr   = 16'($urandom);
        apb_pwdata  = $urandom;
        if (request.checked) begin
          if (apb_status != (error ? APB_ERROR : APB_OK))
            fail($sformatf("APB %s of %04h (%08h) ended with status %0d, expected %0d",
                           request.write ? "write" : "read", request.address, request.wdata, apb_status,
                           error ? APB_ERROR : APB_OK));
          else if (!request.write && !error && apb_rdata !== expected)
            fail($sformatf("APB read of %04h gave %08h, expected %08h", request.address, apb_rdata, expected));
        end
        apb_finished++;
        ->apb_done;
      end
    end
  end

  task automatic apb_request(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input bit checked);
    int ticket;
    apb_accesses++;
    ticket = apb_accesses;
    apb_queue.push_back('{write, address, wdata, checked});
    while (apb_finished != ticket)
      @(apb_done);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    apb_request(write, address, wdata, 1'b0);
    rdata  = apb_rdata;
    status = apb_status;
  endtask

  // Access checked against the register model
  task automatic apb_checked(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    apb_request(write, address, wdata, 1'b1);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    apb_checked(1'b1, address, wdata);
  endtask

  task automatic apb_read_check(input logic [15:0] address);
    apb_checked(1'b0, address, 32'd0);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata, output int status);
    apb_access(1'b0, address, 32'd0, rdata, status);
  endtask

  task automatic read_status(output logic [31:0] value);
    int status;
    apb_read(REG_STATUS, value, status);
    if (status != APB_OK)
      fail($sformatf("STATUS read ended with status %0d", status));
  endtask

  task automatic expect_status(input logic [31:0] expected);
    logic [31:0] value;
    read_status(value);
    if (value !== expected)
      fail($sformatf("STATUS %08h, expected %08h", value, expected));
  endtask

  // Poll STATUS until the table clear has ended
  task automatic wait_clear(input bit core_reset_expected);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
      if (value[31:3] != '0 || value[1] !== core_reset_expected)
        fail($sformatf("STATUS %08h during the clear", value));
    end while (value[0] === 1'b1 && polls < 200);
    if (value[0] !== 1'b0)
      fail("table clear did not end");
  endtask

  // Table load from the case, checked write by write
  task automatic load_tables();
    for (int i = 0; i < write_count; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = case_apb[i][47:32];
      value   = case_apb[i][31:0];
      if (address == REG_CTRL && value[0])
        allow_headers();
      apb_write(address, value);
    end
  endtask

  // ==========================================================================
  // Header and result traffic
  // ==========================================================================
  typedef struct {
    int      packet;
    realtime accepted;
  } sent_t;

  sent_t   in_flight [$];
  bit      header_pending = 1'b0;
  int      last_accept_cycle = 0;
  int      pending_packet = 0;
  int      send_next      = 0;
  int      send_total     = 0;
  int      send_base      = 0;
  bit      send_hold      = 1'b1;
  int      valid_percent  = 100;
  int      ready_percent  = 100;
  bit      ready_stop     = 1'b0;
  bit      stop_mid_packet = 1'b0;
  bit      stopped_mid_packet = 1'b0;
  int      accepted_total = 0;
  int      completed      = 0;
  int      lost           = 0;
  int      completion_cycle [$];
  int      max_in_flight  = 0;

  // current packet being received
  int          beat_number   = 0;
  int          beat_count    = 0;
  logic [11:0] beat_ids [10];
  logic [191:0] beat_expected;
  bit          beat_ids_overflow = 1'b0;
  bit          popped_now = 1'b0;

  // result hold
  bit               res_waiting  = 1'b0;
  logic [RES_W-1:0] res_saved    = '0;
  logic             last_saved   = 1'b0;

  // window of the table update
  realtime update_begin = 1.0e18;
  realtime update_end   = 1.0e18;
  int      checked_old    = 0;
  int      checked_new    = 0;
  int      window_old     = 0;
  int      window_new     = 0;

  // Replay after a reset. Every register is reset and every table is reloaded
  // the same way, so the same stimulus from the first cycle of hdr_ready must
  // give the same outputs in every cycle. The res_ready pattern comes from a
  // shift register that does not depend on the simulator's seed.
  localparam int TRACE_CYCLES = 1200;

  logic [67:0] trace [TRACE_CYCLES];
  int          trace_mode  = 0;
  int          trace_index = 0;
  bit          trace_armed = 1'b0;
  logic [15:0] trace_lfsr  = 16'hace1;
  int          trace_errors = 0;

  // core reset bookkeeping
  int  core_falls       = 1;
  int  flushed_falls    = 0;
  int  edges_since_fall = 0;
  bit  judging          = 1'b0;
  bit  headers_blocked  = 1'b1;
  bit  results_blocked  = 1'b1;
  realtime last_clk_edge = 0.0;

  always @(negedge rst_n) begin
    core_falls++;
    edges_since_fall = 0;
  end

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (edges_since_fall < 1000000)
      edges_since_fall++;
  end

  function automatic void allow_headers();
    headers_blocked = 1'b0;
    results_blocked = 1'b0;
  endfunction

  function automatic int beats_for(input int count);
    return (count <= 3) ? 1 : (count <= 7) ? 2 : 3;
  endfunction

  // Headers accepted up to the edge at which the reset acts are lost
  function automatic void flush_traffic();
    lost += in_flight.size();
    in_flight.delete();
    beat_number     = 0;
    res_waiting     = 1'b0;
    headers_blocked = 1'b1;
    results_blocked = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Result beats
  // --------------------------------------------------------------------------
  function automatic bit result_matches(input logic [191:0] expected, input string label, input bit report);
    int          count;
    bit          overflow;
    logic [11:0] seen [$];
    logic [11:0] wanted [$];
    count    = int'(expected[175:168]);
    overflow = expected[160];
    if (beat_count != count || beat_ids_overflow != overflow) begin
      if (report)
        fail($sformatf("packet %0d (%s): count %0d overflow %0d, expected %0d %0d", in_flight[0].packet,
                       label, beat_count, beat_ids_overflow, count, overflow));
      return 1'b0;
    end
    for (int i = 0; i < count; i++)
      seen.push_back(beat_ids[i]);
    seen.sort();
    if (overflow) begin
      if (!has_matchset) begin
        if (report)
          fail("overflow packet with no match set in the case");
        return 1'b0;
      end
      for (int i = 0; i < count; i++) begin
        bit in_set;
        in_set = 1'b0;
        for (int j = 0; j < 16; j++)
          if (case_matchset[in_flight[0].packet][255 - 16*j -: 16] == {4'd0, seen[i]})
            in_set = 1'b1;
        if (!in_set || (i > 0 && seen[i] == seen[i - 1])) begin
          if (report)
            fail($sformatf("packet %0d: ID %03h not in its match set or repeated", in_flight[0].packet, seen[i]));
          return 1'b0;
        end
      end
      return 1'b1;
    end
    for (int i = 0; i < count; i++)
      wanted.push_back(expected[155 - 16*i -: 12]);
    for (int i = 0; i < count; i++) begin
      if (seen[i] != wanted[i]) begin
        if (report) begin
          string text;
          text = $sformatf("packet %0d (%s): IDs", in_flight[0].packet, label);
          foreach (seen[k])
            text = {text, $sformatf(" %03h", seen[k])};
          text = {text, ", expected"};
          foreach (wanted[k])
            text = {text, $sformatf(" %03h", wanted[k])};
          fail(text);
        end
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void finish_packet();
    sent_t sent;
    bit    old_fits;
    bit    new_fits;
    sent = in_flight[0];
    if (!has_new || $realtime < update_begin) begin
      void'(result_matches(case_expected[sent.packet], "expected", 1'b1));
      checked_old++;
    end else if (sent.accepted > update_end) begin
      void'(result_matches(case_new[sent.packet], "expected_new", 1'b1));
      checked_new++;
    end else begin
      old_fits = result_matches(case_expected[sent.packet], "expected", 1'b0);
      new_fits = result_matches(case_new[sent.packet], "expected_new", 1'b0);
      window_old += int'(old_fits);
      window_new += int'(new_fits && !old_fits);
      if (!old_fits && !new_fits) begin
        void'(result_matches(case_expected[sent.packet], "expected", 1'b1));
        void'(result_matches(case_new[sent.packet], "expected_new", 1'b1));
      end
    end
    void'(in_flight.pop_front());
    popped_now = 1'b1;
    completed++;
    completion_cycle.push_back(cycle);
  endfunction

  function automatic void take_beat(input logic [RES_W-1:0] beat, input logic last);
    int number;
    number = int'(beat[63:62]);
    if (beat_number == 0) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("result beat %016h with no header outstanding", beat));
        return;
      end
      beat_expected = case_expected[in_flight[0].packet];
      if (number != 0)
        fail($sformatf("packet %0d starts with beat number %0d", in_flight[0].packet, number));
      if (beat[61:46] !== beat_expected[191:176])
        fail($sformatf("packet %0d: handle %04h, expected %04h", in_flight[0].packet, beat[61:46],
                       beat_expected[191:176]));
      if (beat[40:36] !== 5'd0)
        fail($sformatf("packet %0d: beat 0 bits 40:36 are %b", in_flight[0].packet, beat[40:36]));
      beat_count        = int'(beat[45:42]);
      beat_ids_overflow = beat[41];
      if (beat_count > 10) begin
        fail($sformatf("packet %0d: match count %0d", in_flight[0].packet, beat_count));
        beat_count = 10;
      end
      for (int i = 0; i < 10; i++)
        beat_ids[i] = '0;
    end else if (number != beat_number) begin
      fail($sformatf("packet %0d: beat number %0d, expected %0d", in_flight[0].packet, number, beat_number));
    end

    // ID fields of this beat, unused ones zero
    begin
      int first_slot;
      int slots;
      first_slot = (beat_number == 0) ? 0 : (beat_number == 1) ? 3 : 7;
      slots      = (beat_number == 1) ? 4 : 3;
      for (int k = 0; k < slots; k++) begin
        logic [11:0] id;
        id = beat[12*k +: 12];
        if (first_slot + k < beat_count)
          beat_ids[first_slot + k] = id;
        else if (id !== 12'd0)
          fail($sformatf("packet %0d: unused ID slot %0d holds %03h", in_flight[0].packet, first_slot + k, id));
      end
      if (beat_number == 1 && beat[61:48] !== '0)
        fail($sformatf("packet %0d: beat 1 bits 61:48 are %04h", in_flight[0].packet, beat[61:48]));
      if (beat_number == 2 && beat[61:36] !== '0)
        fail($sformatf("packet %0d: beat 2 bits 61:36 are %07h", in_flight[0].packet, beat[61:36]));
    end

    if (last !== (beat_number + 1 == beats_for(beat_count)))
      fail($sformatf("packet %0d: res_last %b on beat %0d of %0d", in_flight[0].packet, last, beat_number,
                     beats_for(beat_count)));
    if (beat_number + 1 >= beats_for(beat_count)) begin
      beat_number = 0;
      finish_packet();
    end else begin
      beat_number++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle monitor and drivers
  // --------------------------------------------------------------------------
  // Both ports are registered, so outputs are sampled at the falling edge and
  // inputs for the next rising edge are driven there; a transfer is known at
  // the falling edge before the rising edge that makes it.
  bit clock_started = 1'b0;
  always @(posedge clk)
    clock_started <= 1'b1;

  always @(negedge clk) begin
    if (clock_started) begin
      cycle++;
      if (core_falls != flushed_falls && edges_since_fall >= 3) begin
        flushed_falls = core_falls;
        flush_traffic();
        judging = 1'b1;
      end
      if (judging) begin
        check_defined();
        handle_results();
        handle_headers();
      end else begin
        hdr_valid = 1'b0;
        res_ready = 1'b0;
      end
    end
  end

  function automatic void check_defined();
    if ($isunknown({hdr_ready, res_valid, res_last}))
      fail("hdr_ready, res_valid or res_last unknown");
  endfunction

  function automatic void handle_results();
    bit ready;
    if (results_blocked && res_valid !== 1'b0)
      fail("res_valid high while the core is in reset or after it with no header taken");
    if (res_waiting) begin
      if (res_valid !== 1'b1)
        fail("res_valid dropped before its beat was taken");
      else if (res_data !== res_saved || res_last !== last_saved)
        fail($sformatf("res_data %016h last %b changed from %016h %b while waiting for res_ready",
                       res_data, res_last, res_saved, last_saved));
    end
    ready = !ready_stop && chance(ready_percent);
    if (trace_armed && trace_index == 0 && hdr_ready === 1'b1) begin
      trace_armed = 1'b0;
      trace_lfsr  = 16'hace1;
    end
    if (!trace_armed && trace_mode != 0) begin
      ready      = (trace_lfsr[2:0] != 3'd0);
      trace_lfsr = {trace_lfsr[14:0], trace_lfsr[15] ^ trace_lfsr[13] ^ trace_lfsr[12] ^ trace_lfsr[10]};
      compare_trace();
    end
    if (stop_mid_packet && res_valid === 1'b1 && res_data[63:62] == 2'd0 && res_last === 1'b0) begin
      ready              = 1'b1;
      stop_mid_packet    = 1'b0;
      ready_stop         = 1'b1;
      stopped_mid_packet = 1'b1;
    end
    res_ready = ready;
    if (res_valid === 1'b1 && ready) begin
      res_waiting = 1'b0;
      take_beat(res_data, res_last);
    end else if (res_valid === 1'b1) begin
      res_waiting = 1'b1;
      res_saved   = res_data;
      last_saved  = res_last;
    end else begin
      res_waiting = 1'b0;
    end
  endfunction

  function automatic void compare_trace();
    logic [67:0] seen;
    seen = {hdr_ready, res_valid, res_last, 1'b0, res_valid === 1'b1 ? res_data : 64'd0};
    if (trace_mode == 1) begin
      trace[trace_index] = seen;
    end else if (seen !== trace[trace_index] && trace_errors < 3) begin
      trace_errors++;
      fail($sformatf("replay cycle %0d: hdr_ready %b res_valid %b res_last %b res_data %016h, first run %b %b %b %016h",
                     trace_index, seen[67], seen[66], seen[65], seen[63:0], trace[trace_index][67],
                     trace[trace_index][66], trace[trace_index][65], trace[trace_index][63:0]));
    end
    trace_index++;
    if (trace_index == TRACE_CYCLES)
      trace_mode = 0;
  endfunction

  function automatic void handle_headers();
    if (headers_blocked && hdr_ready !== 1'b0)
      fail("hdr_ready high before CTRL.ENABLE was set or after it was cleared");
    if (!header_pending && send_next < send_total && (send_hold || chance(valid_percent))) begin
      header_pending = 1'b1;
      pending_packet = (send_base + send_next) % packet_count;
      hdr_data       = case_packets[pending_packet];
    end
    hdr_valid = header_pending;
    if (!header_pending)
      hdr_data = HDR_W'({$urandom, $urandom, $urandom, $urandom});

    // A header taken at the coming edge counts against the packets in
    // flight before that edge.
    if (header_pending && hdr_ready === 1'b1) begin
      if (in_flight.size() + int'(popped_now) >= 32)
        fail($sformatf("header taken with %0d packets in flight", in_flight.size() + int'(popped_now)));
      in_flight.push_back('{pending_packet, $realtime});
      header_pending    = 1'b0;
      last_accept_cycle = cycle;
      send_next++;
      accepted_total++;
      if (in_flight.size() > max_in_flight)
        max_in_flight = in_flight.size();
    end
    popped_now = 1'b0;
  endfunction

  // hdr_ready and res_valid move only at rising clk edges
  bit edge_check = 1'b0;
  always @(hdr_ready or res_valid) begin
    if (edge_check && $realtime != last_clk_edge)
      fail($sformatf("hdr_ready or res_valid changed at %0t, off the clk edge at %0t", $realtime, last_clk_edge));
  end

  // APB outputs stay 0 while apb_port is in reset
  int pclk_since_fall = 0;
  int pclk_since_rise = 1000;
  bit presetn_low     = 1'b1;

  always @(negedge presetn) begin
    pclk_since_fall = 0;
    presetn_low     = 1'b1;
  end

  always @(posedge presetn) begin
    pclk_since_rise = 0;
    presetn_low     = 1'b0;
  end

  always @(posedge pclk) begin
    if (pclk_since_fall < 1000)
      pclk_since_fall++;
    if (pclk_since_rise < 1000)
      pclk_since_rise++;
  end

  always @(negedge pclk) begin
    if (judging && pclk_since_fall >= 3 && (presetn_low || pclk_since_rise <= 2)
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
      fail($sformatf("APB outputs during the APB reset: pready %b pslverr %b prdata %08h",
                     apb_pready, apb_pslverr, apb_prdata));
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic send(input int count, input int base);
    header_pending = 1'b0;
    send_base  = base;
    send_next  = 0;
    send_total = count;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every accepted header has returned its result
  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((send_next < send_total || in_flight.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic stalled: %0d of %0d headers sent, %0d results outstanding",
                     send_next, send_total, in_flight.size()));
  endtask

  // apb_port sees a core reset until the third pclk edge after rst_n rises
  task automatic wait_core_reset_seen();
    repeat (4) @(posedge pclk);
  endtask

  // Power-on with both resets from time 0, then the table clear
  task automatic power_on();
    clear_model();
    repeat (3) @(posedge pclk);
    #2.0 presetn = 1'b1;
    repeat (12) @(negedge clk);
    #0.2 rst_n = 1'b1;
    edge_check = 1'b1;
    wait_core_reset_seen();
    expect_registers_after_reset();
    wait_clear(1'b1);
  endtask

  task automatic expect_registers_after_reset();
    logic [31:0] value;
    int          status;
    clear_model();
    read_status(value);
    if (value !== (CLEAR_BUSY | CORE_RESET))
      fail($sformatf("STATUS %08h after a core reset, expected %08h", value, CLEAR_BUSY | CORE_RESET));
    foreach (register_list[i]) begin
      apb_read(register_list[i], value, status);
      if (status != APB_OK || value !== 32'd0)
        fail($sformatf("register %02h reads %08h (status %0d) after a core reset", register_list[i], value, status));
    end
  endtask

  // Core reset pulse of the given length, starting between clk edges
  task automatic pulse_core_reset(input real offset, input real length);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // The rate is the least-squares slope of completion cycle against result
  // number, from the 200th result to the last one that completes while
  // headers still arrive. Results leave in bursts, which would make a
  // two-point measure depend on where the window ends. The bursts also move
  // the slope of a short window, so a run can set the fewest results its
  // window must hold.
  task automatic report_rate(input string name, input real limit, input int min_results);
    int  first;
    int  last;
    real mean_x;
    real mean_y;
    real sum_xy;
    real sum_xx;
    real rate;
    first = (completion_cycle.size() > 400) ? 199 : completion_cycle.size() / 4;
    last  = completion_cycle.size() - 1;
    while (last > first && completion_cycle[last] > last_accept_cycle)
      last--;
    if (last - first < 20) begin
      fail("too few results for a rate");
      return;
    end
    if (last - first + 1 < min_results)
      fail($sformatf("rate window of %0d results, at least %0d needed", last - first + 1, min_results));
    mean_x = 0.0;
    mean_y = 0.0;
    for (int i = first; i <= last; i++) begin
      mean_x += real'(i);
      mean_y += real'(completion_cycle[i]);
    end
    mean_x = mean_x / real'(last - first + 1);
    mean_y = mean_y / real'(last - first + 1);
    sum_xy = 0.0;
    sum_xx = 0.0;
    for (int i = first; i <= last; i++) begin
      sum_xy += (real'(i) - mean_x) * (real'(completion_cycle[i]) - mean_y);
      sum_xx += (real'(i) - mean_x) * (real'(i) - mean_x);
    end
    rate = sum_xy / sum_xx;
    $display("rate window: results %0d to %0d of %0d (%0d results), %0.3f cycles a packet between the end points",
             first + 1, last + 1, completion_cycle.size(), last - first + 1,
             real'(completion_cycle[last] - completion_cycle[first]) / real'(last - first));
    $display("FIGURE %s %0.3f", name, rate);

    // the limit applies to the figure as printed
    if (limit > 0.0 && $floor(rate * 1000.0 + 0.5) > limit * 1000.0 + 0.001)
      fail($sformatf("%s %0.3f above the limit of %0.1f", name, rate, limit));
  endtask

  // Table read-back through TRIE_READ and BANK_READ
  task automatic read_back(input int words);
    for (int i = 0; i < words; i++) begin
      int          field;
      int          level;
      int          row;
      int          bank;
      int          target;
      field = $urandom_range(1, 0);
      level = $urandom_range(3, 0);
      row   = $urandom_range(level == 0 ? 1023 : 2047, 0);
      for (int tries = 0; tries < 300 && trie_model[field][level][row] == '0; tries++)
        row = $urandom_range(level == 0 ? 1023 : 2047, 0);
      apb_write(REG_ADDR, {16'd0, 1'(field), 1'b0, 2'(level), 1'b0, 11'(row)} | 32'h0800);
      apb_write(REG_CMD, {25'd0, 3'($urandom), CMD_TRIE_READ});
      for (int word = 0; word < 4; word++)
        apb_read_check(REG_DATA0 + 16'(4 * word));

      bank   = $urandom_range(7, 0);
      target = $urandom_range(5, 0);
      row    = $urandom_range(255, 0);
      for (int tries = 0; tries < 300; tries++) begin
        logic [127:0] value;
        value = (target <= 2) ? {64'd0, counter_model[bank][target][row]} :
                (target == 3) ? {64'd0, index_model[bank][row]} : rule_model[bank][target - 4][row];
        if (value != '0)
          break;
        row = $urandom_range(255, 0);
      end
      apb_write(REG_ADDR, {17'd0, 3'(target), 4'($urandom), 8'(row)});
      apb_write(REG_CMD, {25'd0, 3'(bank), CMD_BANK_READ});
      for (int word = 0; word < 4; word++)
        apb_read_check(REG_DATA0 + 16'(4 * word));
    end
  endtask

  // Counter read-modify-write in every counter SRAM of every bank. The other
  // fifteen counters of the word must come back unchanged, all ones in the
  // first and last pass and all zeros in the middle one. The last pass picks
  // a key whose counters lie in other nibbles than the first pass's, so every
  // nibble is kept unchanged in some pass.
  task automatic counter_words_check();
    for (int bank = 0; bank < 8; bank++) begin
      logic [KEY_W-1:0] first_key;
      for (int fill = 0; fill < 3; fill++) begin
        logic [KEY_W-1:0] key;
        bit               same;
        do begin
          key  = KEY_W'($urandom);
          same = 1'b0;
          for (int k = 0; k < 3; k++)
            same |= filter_hash(k, key) % 16 == filter_hash(k, first_key) % 16;
        end while (fill == 2 && same);
        if (fill == 0)
          first_key = key;
        for (int k = 0; k < 3; k++) begin
          logic [11:0] hash;
          logic [63:0] word;
          hash = filter_hash(k, key);
          word = (fill == 1) ? '0 : '1;
          word[4*hash[3:0] +: 4] = 4'($urandom_range(14, 1));
          apb_write(REG_ADDR, {17'd0, 3'(k), 4'd0, hash[11:4]});
          apb_write(REG_DATA0, word[31:0]);
          apb_write(REG_DATA0 + 4, word[63:32]);
          apb_write(REG_CMD, {25'(bank), CMD_BANK_WRITE});
        end
        apb_write(REG_DATA0, {6'($urandom), key});
        apb_write(REG_CMD, {25'(bank), fill == 1 ? CMD_COUNTER_REMOVE : CMD_COUNTER_ADD});
        for (int k = 0; k < 3; k++) begin
          logic [11:0] hash;
          hash = filter_hash(k, key);
          apb_write(REG_ADDR, {17'd0, 3'(k), 4'd0, hash[11:4]});
          apb_write(REG_CMD, {25'(bank), CMD_BANK_READ});
          apb_read_check(REG_DATA0);
          apb_read_check(REG_DATA0 + 4);
        end
      end
    end
  endtask

  // Under scan_mode both resets reach their logic straight from the pins, so
  // they act at the first edge after the pin falls.
  task automatic scan_mode_resets();
    logic [31:0] rdata;
    int          status;
    int          waited;
    apb_write(REG_DATA0, 32'h9e37_79b9);
    @(negedge clk);
    scan_mode = 1'b1;
    apb_read(REG_DATA0, rdata, status);
    @(negedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    #1.0;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
      fail($sformatf("APB outputs one pclk edge into a reset under scan_mode: pready %b pslverr %b prdata %08h",
                     apb_pready, apb_pslverr, apb_prdata));
    repeat (2) @(posedge pclk);
    #1.0 presetn = 1'b1;

    waited = 0;
    while (hdr_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (hdr_ready === 1'b1) begin
      #(0.2 * period_ns) rst_n = 1'b0;
      @(negedge clk);
      if (hdr_ready !== 1'b0)
        fail("hdr_ready high one edge into a core reset under scan_mode");
      #(0.3 * period_ns) rst_n = 1'b1;
    end
    wait_cycles(10);
    scan_mode = 1'b0;
    wait_core_reset_seen();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_basic();
    logic [31:0] value;
    int          status;
    load_case("basic");
    power_on();

    // register map
    apb_write(REG_STATUS, 32'h0);
    expect_status(CORE_RESET);
    apb_write(REG_STATUS, CORE_RESET);
    expect_status(32'h0);
    apb_write(REG_ADDR, 32'hffff_ffff);
    apb_read_check(REG_ADDR);
    apb_write(REG_ADDR, 32'h1234_a5a5);
    apb_read_check(REG_ADDR);
    for (int word = 0; word < 4; word++) begin
      apb_write(REG_DATA0 + 16'(4 * word), $urandom);
      apb_read_check(REG_DATA0 + 16'(4 * word));
    end
    apb_read_check(REG_CMD);

    // unmapped and unaligned offsets have no effect
    apb_checked(1'b1, 16'h0020, 32'h1);
    apb_checked(1'b1, 16'h0011, 32'hdead_beef);
    apb_checked(1'b1, 16'h0002, 32'h1);
    apb_checked(1'b1, 16'h8000, 32'h1);
    apb_checked(1'b0, 16'h0040, 32'h0);
    apb_checked(1'b0, 16'hfffc, 32'h0);
    apb_checked(1'b0, 16'h0013, 32'h0);
    apb_read_check(REG_CTRL);
    apb_read_check(REG_DATA0);
    expect_status(32'h0);

    // bad ops and targets
    foreach (bad_commands[i]) begin
      if (i == 3)
        apb_write(REG_ADDR, 32'h0000_6005);
      if (i == 4)
        apb_write(REG_ADDR, 32'h0000_4123);
      if (i == 5)
        apb_write(REG_ADDR, 32'h0000_7005);
      apb_write(REG_CMD, bad_commands[i]);
      expect_status(CMD_ERROR);
      apb_write(REG_STATUS, CMD_ERROR);
      expect_status(32'h0);
    end
    for (int word = 0; word < 4; word++)
      apb_read_check(REG_DATA0 + 16'(4 * word));

    // scan_mode holds every SRAM chip enable low, so writes in it are lost
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] rdata;
      int          status;
      if (pass == 1)
        scan_mode = 1'b1;
      for (int word = 0; word < 4; word++)
        apb_write(REG_DATA0 + 16'(4 * word), pass == 2 ? 32'd0 : $urandom);
      apb_write(REG_ADDR, 32'h0000_b3f5);
      if (pass == 1)
        apb_access(1'b1, REG_CMD, {28'd0, CMD_TRIE_WRITE}, rdata, status);
      else
        apb_write(REG_CMD, {28'd0, CMD_TRIE_WRITE});
      apb_write(REG_ADDR, 32'h0000_5042);
      if (pass == 1)
        apb_access(1'b1, REG_CMD, {25'd4, CMD_BANK_WRITE}, rdata, status);
      else
        apb_write(REG_CMD, {25'd4, CMD_BANK_WRITE});
      if (pass == 1) begin
        if (status != APB_OK)
          fail($sformatf("BANK_WRITE under scan_mode ended with status %0d", status));
        scan_mode = 1'b0;
        apb_write(REG_ADDR, 32'h0000_b3f5);
        apb_write(REG_CMD, {28'd0, CMD_TRIE_READ});
        apb_read_check(REG_DATA0);
        apb_read_check(REG_DATA0 + 4);
        apb_write(REG_ADDR, 32'h0000_5042);
        apb_write(REG_CMD, {25'd4, CMD_BANK_READ});
        for (int word = 0; word < 4; word++)
          apb_read_check(REG_DATA0 + 16'(4 * word));
      end
    end

    // tables, then traffic with random gaps and back-pressure
    load_tables();
    apb_read_check(REG_CTRL);
    send_hold     = 1'b0;
    valid_percent = 60;
    ready_percent = 70;
    send(packet_count, 0);
    read_back(3);
    wait_done(200000);

    // disable in mid-traffic, after which no header may be taken
    send(packet_count, 0);
    send_hold = 1'b1;
    wait_cycles(60);
    apb_write(REG_CTRL, 32'h0);
    headers_blocked = 1'b1;
    wait_cycles(200);
    if (in_flight.size() != 0)
      fail("results still outstanding 200 cycles after the stage was disabled");
    allow_headers();
    apb_write(REG_CTRL, 32'h1);
    read_back(2);
    expect_status(32'h0);
    wait_done(200000);
  endtask

  // Sustained traffic with hdr_valid and res_ready held high
  task automatic run_rate(input string name, input string figure, input real limit, input int min_results = 0);
    load_case(name);
    power_on();
    load_tables();
    send_hold     = 1'b1;
    ready_percent = 100;
    send(packet_count, 0);
    wait_done(packet_count * 40 + 5000);
    report_rate(figure, limit, min_results);
  endtask

  task automatic run_matches();
    run_rate("matches", "matches_cycles_per_packet", 0.0);
    send_hold     = 1'b0;
    valid_percent = 50;
    ready_percent = 40;
    send(packet_count, 0);
    wait_done(100000);
  endtask

  // Table update while traffic runs
  task automatic run_update();
    logic [31:0] rdata;
    int          status;
    load_case("update");
    power_on();
    load_tables();
    send_hold     = 1'b1;
    ready_percent = 85;
    send(packet_count, 0);
    while (send_next < update_start)
      @(negedge clk);
    for (int i = 0; i < update_count; i++) begin
      logic [15:0] address;
      address = case_update[i][47:32];
      if (address == REG_CMD && update_begin > 1.0e17)
        update_begin = $realtime;
      apb_access(1'b1, address, case_update[i][31:0], rdata, status);
      if (status != APB_OK)
        fail($sformatf("update write %0d ended with status %0d", i, status));
    end
    update_end = $realtime;
    $display("update applied between %0t and %0t, %0d headers sent", update_begin, update_end, send_next);
    wait_done(200000);
    $display("update: %0d packets checked against expected, %0d against expected_new, %0d in the window (%0d old, %0d new only)",
             checked_old, checked_new, completed - checked_old - checked_new, window_old, window_new);
    if (checked_old < update_start / 2 || checked_new < 100)
      fail("too few packets on either side of the update window");
  endtask

  // Result back-pressure until 32 packets are in flight
  task automatic run_backpressure();
    load_case("update");
    power_on();
    load_tables();
    send_hold     = 1'b1;
    ready_percent = 50;
    send(600, 0);
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles($urandom_range(300, 50));
      ready_stop = 1'b1;
      wait_cycles(600);
      if (in_flight.size() != 32)
        fail($sformatf("%0d packets in flight after 600 cycles of back-pressure, expected 32", in_flight.size()));
      if (hdr_ready !== 1'b0)
        fail("hdr_ready high with 32 packets in flight");
      ready_stop    = 1'b0;
      ready_percent = (phase % 2 == 0) ? 15 : 90;
    end
    ready_percent = 60;
    wait_done(400000);
    $display("most packets in flight: %0d", max_in_flight);
    one_bank_traffic();
  endtask

  // Lane arbitration seen at the result port. Destination labels of groups
  // 0 to 2 end in binary 011 and that of group 3 in 100, and all source
  // labels end alike, so lanes 0, 1, 2, 4, 5 and 6 send both their probes of
  // a packet to one bank and lanes 3 and 7 to the next. With the counters
  // cleared every probe is negative. Round robin keeps the six lanes in step,
  // so a packet completes every 12 cycles once the lanes have filled.
  localparam int ONE_BANK_PACKETS = 24;
  localparam int ONE_BANK_PERIOD  = 12;

  task automatic trie_path(input int field, input int level, input int number);
    logic [38:0] word;
    word = {21'd0, 1'(level < 3), 5'd0, 1'b1, 11'(number)};
    apb_write(REG_ADDR, 32'(field << 15 | level << 12));
    apb_write(REG_DATA0, word[31:0]);
    apb_write(REG_DATA0 + 4, {25'd0, word[38:32]});
    apb_write(REG_CMD, {28'd0, CMD_TRIE_WRITE});
  endtask

  task automatic one_bank_traffic();
    pulse_core_reset(0.4 * period_ns, 3.0);
    wait_core_reset_seen();
    expect_registers_after_reset();
    wait_clear(1'b1);
    for (int level = 0; level < 4; level++)
      trie_path(1, level, 8 * level + (level == 3 ? 4 : 3));
    has_new       = 1'b0;
    has_matchset  = 1'b0;
    send_hold     = 1'b1;
    ready_percent = 100;
    allow_headers();
    apb_write(REG_CTRL, 32'h1);

    for (int bank = 0; bank < 8; bank++) begin
      int first;
      for (int level = 0; level < 4; level++)
        trie_path(0, level, 8 * level + (bank + 5) % 8);
      case_name    = $sformatf("one_bank_%0d", bank);
      packet_count = ONE_BANK_PACKETS;
      for (int i = 0; i < packet_count; i++) begin
        case_packets[i]  = {4'hb, 4'(bank), 8'(i), 104'd0};
        case_expected[i] = {4'hb, 4'(bank), 8'(i), 176'd0};
      end
      first = completion_cycle.size();
      send(packet_count, 0);
      wait_done(20000);
      for (int i = first + 4; i < completion_cycle.size(); i++) begin
        int gap;
        gap = completion_cycle[i] - completion_cycle[i - 1];
        if (gap < ONE_BANK_PERIOD - 1 || gap > ONE_BANK_PERIOD + 1) begin
          fail($sformatf("bank %0d loaded from six lanes: packet %0d completed %0d cycles after the one before, expected %0d",
                         bank, i - first, gap, ONE_BANK_PERIOD));
          break;
        end
      end
    end
  endtask

  // Access started in the first pclk cycle after rst_n rises
  task automatic first_access_after_core_reset();
    logic [31:0] rdata;
    int          status;
    @(posedge pclk);
    #1.0 rst_n = 1'b1;
    apb_access(1'b1, REG_DATA0 + 4, 32'h5a5a_0f0f, rdata, status);
    if (status != APB_ERROR)
      fail($sformatf("access in the first pclk cycle after a core reset ended with status %0d, expected an error",
                     status));
    wait_core_reset_seen();
  endtask

  // Reset between edges when a header is being taken
  task automatic reset_while_taking(input real offset, input real length);
    while (!(hdr_valid === 1'b1 && hdr_ready === 1'b1))
      @(negedge clk);
    pulse_core_reset(offset, length);
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    int          status;
    logic [11:0] hash;
    load_case("update");
    power_on();
    load_tables();
    send_hold     = 1'b0;
    valid_percent = 80;
    ready_percent = 60;
    send(packet_count, 0);
    wait_cycles(900);

    // reset in mid-traffic, with accesses during it
    while (!(hdr_valid === 1'b1 && hdr_ready === 1'b1 && res_valid === 1'b1))
      @(negedge clk);
    @(posedge clk);
    #(0.37 * period_ns) rst_n = 1'b0;
    wait_cycles(20);
    apb_access(1'b1, REG_CTRL, 32'h1, rdata, status);
    if (status != APB_ERROR)
      fail($sformatf("write during a core reset ended with status %0d, expected an error", status));
    apb_access(1'b0, REG_STATUS, 32'h0, rdata, status);
    if (status != APB_ERROR)
      fail($sformatf("read during a core reset ended with status %0d, expected an error", status));
    first_access_after_core_reset();
    expect_registers_after_reset();
    apb_write(REG_STATUS, CORE_RESET);
    wait_clear(1'b0);
    expect_status(32'h0);
    wait_cycles(300);
    if (lost == 0)
      fail("no header was in flight at the reset");

    // reset between the beats of a multi-beat result, res_ready low
    load_case("matches");
    load_tables();
    send(packet_count, 0);
    stop_mid_packet = 1'b1;
    while (!stopped_mid_packet)
      @(negedge clk);
    wait_cycles(30);
    if (res_valid !== 1'b1 || res_data[63:62] == 2'd0)
      fail("no second beat waiting at the reset");
    pulse_core_reset(0.61 * period_ns, 14.0);
    stopped_mid_packet = 1'b0;
    ready_stop         = 1'b0;
    wait_core_reset_seen();
    expect_registers_after_reset();

    // a counter command waiting for the clear, cut by a 5 ns pulse, must
    // not run after the reset
    apb_write(REG_STATUS, CORE_RESET);
    expect_status(CLEAR_BUSY);
    fork
      begin
        apb_access(1'b1, REG_CMD, {25'd0, 3'd3, CMD_COUNTER_ADD}, rdata, status);
      end
      begin
        repeat (30) @(posedge pclk);
        #(0.23 * period_ns);
        rst_n = 1'b0;
        #5.0;
        rst_n = 1'b1;
      end
    join
    if (status != APB_ERROR)
      fail($sformatf("command cut by a short core reset ended with status %0d, expected an error", status));
    wait_core_reset_seen();
    expect_registers_after_reset();
    expect_status(CLEAR_BUSY | CORE_RESET);
    wait_clear(1'b1);
    for (int k = 0; k < 3; k++) begin
      hash = filter_hash(k, 26'd0);
      apb_write(REG_ADDR, {17'd0, 3'(k), 4'd0, hash[11:4]});
      apb_write(REG_CMD, {25'd0, 3'd3, CMD_BANK_READ});
      apb_read_check(REG_DATA0);
      apb_read_check(REG_DATA0 + 4);
    end

    // reload and run on
    load_case("update");
    load_tables();
    send(300, 0);
    wait_done(200000);
  endtask

  // A presetn pulse between two pclk edges resets apb_port at one edge only.
  // Given in the setup phase of a read, that edge comes after the core has
  // acknowledged the read, while its acknowledge is still high. The
  // synchronizer must forget it, so the next access has four wait states.
  task automatic short_reset_at_acknowledge();
    logic [31:0] rdata;
    int          status;
    apb_write(REG_DATA0 + 12, 32'h6b43_a9b5);
    fork
      begin
        apb_access(1'b0, REG_DATA0 + 12, 32'd0, rdata, status);
      end
      begin
        @(posedge apb_psel);
        #1.0 presetn = 1'b0;
        #2.0 presetn = 1'b1;
        repeat (2) @(posedge pclk);
        #0.5 apb_abort = 1'b1;
      end
    join
    apb_abort = 1'b0;
    if (status != APB_ABORTED)
      fail($sformatf("read cut by a one-edge APB reset ended with status %0d", status));
    apb_read_check(REG_DATA0 + 12);
    apb_write(REG_DATA0 + 12, 32'h0);
  endtask

  // presetn low after the delay, with the access in progress aborted, and
  // high again 1 ns after the given number of pclk edges
  task automatic abort_by_apb_reset(input real delay, input int edges);
    #(delay);
    presetn   = 1'b0;
    apb_abort = 1'b1;
    repeat (edges) @(posedge pclk);
    #1.0;
    presetn   = 1'b1;
  endtask

  // CMD write cut by an APB reset 20 pclk edges after it starts, held low
  // for the given number of edges; the access must end aborted
  task automatic command_under_apb_reset(input logic [31:0] command, input int edges, input string name);
    logic [31:0] rdata;
    int          status;
    fork
      begin
        apb_access(1'b1, REG_CMD, command, rdata, status);
      end
      begin
        repeat (20) @(posedge pclk);
        abort_by_apb_reset(2.0, edges);
      end
    join
    apb_abort = 1'b0;
    if (status != APB_ABORTED)
      fail($sformatf("%0s under an APB reset ended with status %0d", name, status));
  endtask

  task automatic run_apb_reset();
    logic [31:0] rdata;
    int          status;
    load_case("update");
    power_on();
    load_tables();
    send_hold     = 1'b1;
    ready_percent = 70;
    send(packet_count, 0);
    wait_cycles(400);

    // APB reset during a register read and during a BANK_READ
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        apb_write(REG_ADDR, 32'h0000_4000 | $urandom_range(255, 0));
      fork
        begin
          apb_access(round == 1, round == 0 ? REG_STATUS : REG_CMD, {25'd0, 3'd6, CMD_BANK_READ}, rdata,
                     status);
        end
        begin
          @(posedge apb_penable);
          repeat (round + 1) @(posedge pclk);
          abort_by_apb_reset(3.1, 4);
        end
      join
      apb_abort = 1'b0;
      if (status != APB_ABORTED)
        fail($sformatf("access under an APB reset ended with status %0d", status));

      // the BANK_READ had been taken, so it still lands in DATA
      if (round == 1)
        void'(model_command({25'd0, 3'd6, CMD_BANK_READ}));

      // the first access after the reset runs with its own result
      apb_write(REG_DATA0 + 8, 32'hc3c3_0000 | round);
      apb_read_check(REG_DATA0 + 8);
      apb_read_check(REG_DATA0);
      apb_read_check(REG_DATA0 + 12);
      apb_read_check(REG_CTRL);
      wait_cycles(200);
    end
    short_reset_at_acknowledge();
    wait_done(200000);

    // APB reset while a BANK_WRITE waits for the table clear
    send(packet_count, 0);
    wait_cycles(300);
    pulse_core_reset(0.45 * period_ns, 3.0);
    wait_core_reset_seen();
    expect_registers_after_reset();
    apb_write(REG_ADDR, 32'h0000_5007);
    apb_write(REG_DATA0, 32'h1111_2222);
    command_under_apb_reset({25'd0, 3'd1, CMD_BANK_WRITE}, 3, "command");
    apb_write(REG_DATA0 + 4, 32'h7e57_0001);
    apb_read_check(REG_DATA0 + 4);
    apb_read_check(REG_DATA0);
    wait_clear(1'b1);

    // the abandoned command either ran or was never taken
    apb_write(REG_DATA0, 32'h0);
    apb_write(REG_CMD, {25'd0, 3'd1, CMD_BANK_READ});
    apb_read(REG_DATA0, rdata, status);
    if (status != APB_OK || (rdata !== 32'd0 && rdata !== 32'h1111_2222))
      fail($sformatf("row of the abandoned BANK_WRITE reads %08h", rdata));
    if (rdata == 32'h1111_2222)
      rule_model[1][1][7] = {96'd0, rdata};

    // reload and run on
    load_tables();
    send(packet_count, 0);
    wait_done(200000);
    apb_write(REG_ADDR, 32'h0000_5007);
    apb_write(REG_CMD, {25'd0, 3'd1, CMD_BANK_READ});
    apb_read_check(REG_DATA0);
    counter_words_check();
  endtask

  task automatic arm_trace(input int mode);
    trace_mode  = mode;
    trace_index = 0;
    trace_armed = 1'b1;
  endtask

  // rst_n asserted between clk edges with hdr_valid held high; after each
  // reset the first run's traffic is replayed and compared cycle by cycle
  task automatic run_reset_edges();
    load_case("update");
    power_on();
    send_hold     = 1'b1;
    ready_percent = 75;
    for (int round = 0; round < 3; round++) begin
      send(packet_count, 0);
      arm_trace(round == 0 ? 1 : 2);
      load_tables();
      while (trace_mode != 0)
        @(negedge clk);
      wait_cycles(200 + round * 37);
      reset_while_taking((round == 0 ? 0.3 : round == 1 ? 0.77 : 0.52) * period_ns, 4.0 + round * 3.3);
      wait_cycles(30);
      if ($isunknown({hdr_ready, res_valid, res_data, res_last, apb_prdata, apb_pready, apb_pslverr}))
        fail("an output is unknown after the reset");
      wait_core_reset_seen();
      expect_registers_after_reset();
      wait_clear(1'b1);
      apb_write(REG_STATUS, CORE_RESET);
    end
    send(packet_count, 0);
    arm_trace(2);
    load_tables();
    wait_done(200000);
    scan_mode_resets();
  endtask

  // --------------------------------------------------------------------------
  // Request and acknowledge handshake
  // --------------------------------------------------------------------------
  // P0, P1 and so on are successive rising pclk edges. An access whose setup
  // phase is driven after P0 is sampled in setup at P1 and in its access
  // phase at P2. The engine drives the setup phase at the falling edge after P0.

  // Engine access with a core reset pulse placed after edge P(edge_number)
  task automatic access_with_core_reset(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                        input int edge_number, input real offset, input real length,
                                        output logic [31:0] rdata, output int status);
    fork
      begin
        apb_access(write, address, wdata, rdata, status);
      end
      begin
        @(posedge apb_psel);
        #(edge_number * PCLK_PERIOD + offset - PCLK_PERIOD / 2.0);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
    join
    wait_core_reset_seen();
    clear_model();
  endtask

  // Direct drive, for an access that must start at a given pclk edge. The
  // engine must be idle. Signals change 1 ns after the edge.
  task automatic direct_setup(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
  endtask

  task automatic direct_complete(output logic [31:0] rdata, output int status, output int waited);
    @(posedge pclk);
    #1.0 apb_penable = 1'b1;
    status = APB_TIMEOUT;
    rdata  = '0;
    waited = 0;
    while (waited < 40) begin
      @(negedge pclk);
      #(PCLK_PERIOD / 2.0 - 1.0);
      if (apb_pready === 1'b1) begin
        rdata  = apb_prdata;
        status = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OK;
        break;
      end
      waited++;
    end
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An ADDR write is acknowledged by the core, then abandoned by a 2.4 ns
  // presetn pulse after P1. The next access starts at P2, the first edge
  // after presetn rises, while apb_port still waits for its reset at P4.
  task automatic access_after_abandoned_write(input bit write, input logic [15:0] address,
                                              input logic [31:0] wdata, output logic [31:0] rdata,
                                              output int status, output int waited);
    // ADDR write, sampled in its access phase at P0
    repeat (3) @(posedge pclk);
    direct_setup(1'b1, REG_ADDR, 32'h0000_3a6c);
    @(posedge pclk);
    #1.0 apb_penable = 1'b1;
    repeat (2) @(posedge pclk);

    // presetn pulse after P1
    #1.1;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #2.4 presetn = 1'b1;

    // next access from P2
    @(posedge pclk);
    direct_setup(write, address, wdata);
    direct_complete(rdata, status, waited);
    $display("%0s of %04h after an abandoned write: status %0d, %08h, %0d wait states",
             write ? "write" : "read", address, status, rdata, waited);
    repeat (4) @(posedge pclk);
  endtask

  // Core reset of length ns whose rst_n rises rise_offset ns after a pclk
  // edge R, the last before it. With stopped set, pclk stops after R for the
  // whole reset and runs again rise_offset + 20 ns after rst_n rises, so
  // that apb_port catches the reset only then, and R+1 is the first edge
  // after that.
  task automatic core_reset_rising(input real length, input real rise_offset, input bit stopped);
    @(posedge pclk);
    if (stopped) begin
      #1.0 pclk_run = 1'b0;
      #(PCLK_PERIOD + rise_offset);
    end else if (length > rise_offset) begin
      #(rise_offset + PCLK_PERIOD * $ceil((length - rise_offset) / PCLK_PERIOD) - length);
    end else begin
      #(rise_offset - length);
    end
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    if (stopped)
      #(rise_offset + 20.0) pclk_run = 1'b1;
  endtask

  // Access begun at edge R+start_edge after a core reset of length ns whose
  // rst_n rises rise_offset ns after R, with pclk stopped through it or not
  // (core_reset_rising). The access is driven after R+start_edge, sampled
  // in setup at the next edge and in its access phase at the one after. It
  // must complete, served with four wait states once apb_port has left the
  // reset or with apb_pslverr after one wait state and no effect. apb_port
  // sees the reset until R+3 or R+4 when pclk runs, and until R+3 when it
  // was stopped, so the access must be served from R+3 on, or from R+2 on
  // when pclk was stopped.
  task automatic access_after_core_reset(input bit write, input int start_edge, input real length,
                                         input real rise_offset, input bit stopped, output int status);
    logic [31:0] rdata;
    logic [31:0] word;
    logic [31:0] value;
    int          read_status_code;
    int          waited;
    string       name;
    int          first_served;
    name = $sformatf("%0s begun at R+%0d after a %0.1f ns core reset (rst_n rises %0.1f ns after R%0s)",
                     write ? "DATA3 write" : "STATUS read", start_edge, length, rise_offset,
                     stopped ? ", pclk stopped" : "");
    word = 32'h4d2c_9e00 | (start_edge << 4) | (length > 10.0 ? 32'h8 : 32'h0) | (stopped ? 32'h4 : 32'h0);
    first_served = stopped ? 2 : 3;

    core_reset_rising(length, rise_offset, stopped);
    repeat (start_edge) @(posedge pclk);
    direct_setup(write, write ? REG_DATA0 + 12 : REG_STATUS, word);
    direct_complete(rdata, status, waited);
    clear_model();

    if (status == APB_TIMEOUT) begin
      fail($sformatf("%0s did not complete in 40 pclk cycles", name));
    end else if (status == APB_ERROR) begin
      if (waited != 1)
        fail($sformatf("%0s ended with apb_pslverr after %0d wait states, expected 1", name, waited));
      if (start_edge >= first_served)
        fail($sformatf("%0s ended with apb_pslverr, although apb_port had left the reset", name));
    end else begin
      if (start_edge >= 3 && waited != 4)
        fail($sformatf("%0s was served with %0d wait states, expected 4", name, waited));
      if (!write && rdata !== (CLEAR_BUSY | CORE_RESET))
        fail($sformatf("%0s read %08h, expected %08h", name, rdata, CLEAR_BUSY | CORE_RESET));
    end

    // no effect unless served
    if (write && status != APB_TIMEOUT) begin
      apb_read(REG_DATA0 + 12, value, read_status_code);
      if (read_status_code != APB_OK || value !== (status == APB_OK ? word : 32'd0))
        fail($sformatf("DATA3 reads %08h (status %0d) after the %0s ended with status %0d", value,
                       read_status_code, name, status));
    end
    repeat (4) @(posedge pclk);
  endtask

  // Accesses at each of the first eight pclk edges after short and long
  // core resets, with rst_n rising at several phases against pclk, and
  // after the same resets while pclk is stopped
  task automatic accesses_after_core_reset();
    int status;
    for (int round = 0; round < 4; round++) begin
      real   length;
      bit    stopped;
      string outcome;
      length  = (round % 2 == 0) ? 2.3 : 61.7;
      stopped = (round >= 2);
      outcome = "";
      for (int start_edge = 1; start_edge <= 8; start_edge++) begin
        for (int write = 0; write < 2; write++) begin
          access_after_core_reset(1'(write), start_edge, length,
                                  0.3 + 3.0 * ((start_edge * 2 + write + round) % 4) + 0.08 * start_edge,
                                  stopped, status);
          outcome = {outcome, status == APB_OK ? "S" : status == APB_ERROR ? "E" : "T"};
        end
        outcome = {outcome, " "};
      end
      $display("accesses after a %0.1f ns core reset%0s, R+1 to R+8 (read, write; S served, E error, T none): %0s",
               length, stopped ? " with pclk stopped" : "", outcome);
    end
    apb_write(REG_DATA0 + 12, 32'd0);
    apb_read_check(REG_DATA0 + 12);
  endtask

  task automatic run_handshake();
    logic [31:0] rdata;
    logic [31:0] word;
    int          status;
    int          waited;
    power_on();

    // read of STATUS answered, then a 59.5 ns core reset after P3
    access_with_core_reset(1'b0, REG_STATUS, 32'd0, 3, 3.6, 59.5, rdata, status);
    if (!(status == APB_ERROR || (status == APB_OK && rdata === CORE_RESET)))
      fail($sformatf("STATUS read cut by a core reset ended with status %0d and %08h, expected %08h or an error",
                     status, rdata, CORE_RESET));
    expect_registers_after_reset();

    // the same with DATA0, long and short pulses
    for (int round = 0; round < 2; round++) begin
      word = 32'h6e1f_4c00 | round;
      apb_write(REG_DATA0, word);
      access_with_core_reset(1'b0, REG_DATA0, 32'd0, 3, 3.6, round == 0 ? 59.5 : 3.7, rdata, status);
      if (!(status == APB_ERROR || (status == APB_OK && rdata === word)))
        fail($sformatf("DATA0 read cut by a %0s core reset ended with status %0d and %08h, expected %08h or an error",
                       round == 0 ? "long" : "short", status, rdata, word));
    end

    // writes cut by a 3.7 ns core reset between P0 and P1
    access_with_core_reset(1'b1, REG_DATA0 + 12, 32'h28a6_3469, 0, 6.1, 3.7, rdata, status);
    if (status != APB_ERROR)
      fail($sformatf("DATA3 write cut by a core reset ended with status %0d, expected an error", status));
    apb_read(REG_DATA0 + 12, rdata, status);
    if (status != APB_OK || rdata !== 32'd0)
      fail($sformatf("DATA3 reads %08h (status %0d) after a write that failed in a core reset", rdata, status));

    access_with_core_reset(1'b1, REG_CTRL, 32'h1, 0, 6.1, 3.7, rdata, status);
    if (status != APB_ERROR)
      fail($sformatf("CTRL write cut by a core reset ended with status %0d, expected an error", status));
    apb_read(REG_CTRL, rdata, status);
    if (status != APB_OK || rdata !== 32'd0) begin
      fail($sformatf("CTRL reads %08h (status %0d) after a write that failed in a core reset", rdata, status));
      apb_write(REG_CTRL, 32'h0);
    end

    // TRIE_WRITE waiting for the clear, abandoned in an APB reset
    apb_write(REG_ADDR, 32'h0000_2155);
    apb_write(REG_DATA0, 32'h8d3e_17a2);
    apb_write(REG_DATA0 + 4, 32'h0000_0041);
    expect_status(CLEAR_BUSY | CORE_RESET);
    command_under_apb_reset({28'd0, CMD_TRIE_WRITE}, 2, "TRIE_WRITE");
    apb_write(REG_DATA0 + 8, 32'h19c4_5b70);
    apb_read_check(REG_DATA0 + 8);
    apb_read_check(REG_DATA0);
    apb_read_check(REG_ADDR);

    // access started right after an APB reset that cut an acknowledged write
    apb_write(REG_DATA0 + 12, 32'h3717_ceba);
    access_after_abandoned_write(1'b0, REG_DATA0 + 12, 32'h0, rdata, status, waited);
    if (status != APB_OK || rdata !== 32'h3717_ceba)
      fail($sformatf("DATA3 read after an abandoned write ended with status %0d and %08h, expected 3717ceba",
                     status, rdata));

    apb_write(REG_DATA0 + 8, 32'h6d29_e0a4);
    access_after_abandoned_write(1'b1, REG_DATA0 + 8, 32'h52b8_71c3, rdata, status, waited);
    if (status != APB_OK)
      fail($sformatf("DATA2 write after an abandoned write ended with status %0d", status));
    apb_read(REG_DATA0 + 8, rdata, status);
    if (status != APB_OK || rdata !== 32'h52b8_71c3)
      fail($sformatf("DATA2 reads %08h (status %0d) after a write that completed, expected 52b871c3", rdata,
                     status));

    // the abandoned TRIE_WRITE either ran or was never taken
    wait_clear(1'b1);
    apb_write(REG_ADDR, 32'h0000_2155);
    apb_write(REG_CMD, {28'd0, CMD_TRIE_READ});
    apb_read(REG_DATA0, rdata, status);
    apb_read(REG_DATA0 + 4, word, status);
    if (!({word, rdata} inside {64'd0, 64'h41_8d3e_17a2}))
      fail($sformatf("trie row of the abandoned TRIE_WRITE reads %02h_%08h", word[6:0], rdata));

    // accesses at each of the first eight pclk edges after a core reset
    accesses_after_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Two core resets close together
  // --------------------------------------------------------------------------
  // Between two core reset pulses rst_n stays high for at least five rising
  // pclk edges (interface description, section 6.1). +reset_gap_edges=N lets
  // the second pulse fall after the Nth edge instead, to show what the limit
  // prevents.
  localparam int STOP_NONE    = 0;   // pclk runs throughout
  localparam int STOP_FIRST   = 1;   // pclk stopped through the first pulse
  localparam int STOP_BETWEEN = 2;   // pclk stopped for 35 ns after R+2
  localparam int STOP_SECOND  = 3;   // pclk stopped through the second pulse

  int reset_gap_edges = 5;
  int pclk_edges      = 0;

  always @(posedge pclk)
    pclk_edges++;

  initial
    void'($value$plusargs("reset_gap_edges=%d", reset_gap_edges));

  // A DATA3 write begun at edge R+start_edge, where R is the last pclk edge
  // before rst_n rises at the end of a first core reset of length1 ns,
  // rise_offset ns after R. The second pulse, of length2 ns, falls
  // fall_offset ns after R+gap. The write must complete. One that ends with
  // apb_pslverr must have no effect, and one begun at the third edge after
  // the last pclk edge before the second pulse ends (the second with pclk
  // stopped through it) must be served with four wait states, since
  // apb_port has left that reset by then.
  task automatic write_between_core_resets(input int start_edge, input int gap, input real length1,
                                           input real rise_offset, input real fall_offset,
                                           input real length2, input int stop, output int status);
    logic [31:0] rdata;
    logic [31:0] word;
    logic [31:0] value;
    int          read_status_code;
    int          waited;
    int          first_rise;
    int          second_edges;
    string       name;
    name = $sformatf({"DATA3 write begun at R+%0d, between a %0.1f ns core reset and a %0.2f ns one ",
                      "%0.2f ns after R+%0d%0s"}, start_edge, length1, length2, fall_offset, gap,
                     stop == STOP_FIRST ? ", pclk stopped through the first" :
                     stop == STOP_BETWEEN ? ", pclk stopped after R+2" :
                     stop == STOP_SECOND ? ", pclk stopped through the second" : "");
    word = 32'he723_0000 | (start_edge << 8) | (gap << 4) | stop;

    core_reset_rising(length1, rise_offset, stop == STOP_FIRST);
    first_rise = pclk_edges;

    fork
      begin : second_pulse
        if (stop == STOP_BETWEEN) begin
          repeat (2) @(posedge pclk);
          #1.0 pclk_run = 1'b0;
          #35.0 pclk_run = 1'b1;
          repeat (gap - 2) @(posedge pclk);
        end else begin
          repeat (gap) @(posedge pclk);
        end
        if (stop == STOP_SECOND)
          #1.0 pclk_run = 1'b0;
        #(fall_offset);
        rst_n = 1'b0;
        #(length2);
        rst_n = 1'b1;
        second_edges = pclk_edges - first_rise;
        if (stop == STOP_SECOND)
          #(20.0) pclk_run = 1'b1;
      end
      begin : write
        repeat (start_edge) @(posedge pclk);
        direct_setup(1'b1, REG_DATA0 + 12, word);
        direct_complete(rdata, status, waited);
      end
    join

    // read back once apb_port has left the second reset
    repeat (5) @(posedge pclk);
    clear_model();
    if (status == APB_TIMEOUT) begin
      fail($sformatf("%0s did not complete in 40 pclk cycles", name));
    end else begin
      apb_read(REG_DATA0 + 12, value, read_status_code);
      if (read_status_code != APB_OK)
        fail($sformatf("DATA3 read after the %0s ended with status %0d", name, read_status_code));
      else if (status == APB_ERROR && value !== 32'd0)
        fail($sformatf("DATA3 reads %08h after the %0s ended with apb_pslverr", value, name));
      else if (status == APB_OK && value !== word && value !== 32'd0)
        fail($sformatf("DATA3 reads %08h after the %0s was served", value, name));
      if (start_edge >= second_edges + (stop == STOP_SECOND ? 2 : 3)) begin
        if (status != APB_OK || waited != 4 || value !== word)
          fail($sformatf("%0s ended with status %0d after %0d wait states and DATA3 reads %08h, expected 0, 4 and %08h",
                         name, status, waited, value, word));
      end
    end
    repeat (4) @(posedge pclk);
  endtask

  // Writes begun at each edge from the first after both pulses' rises back
  // to R+1, in rounds that vary the first pulse, the second pulse's phase
  // and length, and where pclk stops
  task automatic run_reset_spacing();
    int status;
    power_on();
    $display("second core reset pulse falls after R+%0d", reset_gap_edges);
    for (int round = 0; round < 6; round++) begin
      real   length1;
      int    stop;
      int    gap;
      int    first_edge;
      string outcome;
      length1    = (round % 2 == 0) ? 2.3 : 61.7;
      stop       = (round == 2) ? STOP_FIRST : (round == 3) ? STOP_BETWEEN : (round == 4) ? STOP_SECOND : STOP_NONE;
      gap        = reset_gap_edges + (round == 5 ? 1 : 0);
      first_edge = (stop == STOP_BETWEEN) ? 3 : (stop == STOP_SECOND) ? gap + 1 : 1;
      outcome    = "";
      for (int start_edge = first_edge; start_edge <= gap + 5; start_edge++) begin
        real fall_offset;
        real length2;
        fall_offset = 0.3 + 2.9 * ((start_edge + round) % 4) + 0.05 * start_edge;
        length2     = (round == 5) ? 23.35 : 0.35 + 1.0 * ((start_edge * 3 + round) % 4);
        write_between_core_resets(start_edge, gap, length1, 0.3 + 3.0 * ((start_edge * 2 + round) % 4) +
                                  0.05 * start_edge, fall_offset, length2, stop, status);
        outcome = {outcome, status == APB_OK ? "S" : status == APB_ERROR ? "E" : "T"};
      end
      $display("writes from R+%0d to R+%0d, second pulse after R+%0d, round %0d (S served, E error, T none): %0s",
               first_edge, gap + 5, gap, round, outcome);
    end
    apb_write(REG_DATA0 + 12, 32'd0);
    apb_read_check(REG_DATA0 + 12);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each run has its own process, because the simulator inlines every task
  // into the process that calls it and one process for all runs compiles
  // into a single, very large function.
  event run_done;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("classifier_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"basic", "workload", "peak", "matches", "update", "backpressure", "core_reset",
                            "apb_reset", "reset_edges", "handshake", "reset_spacing"}))
      fail($sformatf("unknown test %s", test_name));
    @(run_done);
    wait_cycles(20);
    if (res_valid !== 1'b0)
      fail("res_valid high after the last result");
    $display("%0s: %0d headers taken, %0d results, %0d lost to resets, %0d APB accesses, %0d cycles",
             test_name, accepted_total, completed, lost, apb_accesses, cycle);
    finish_run();
  end

  initial begin
    #0.01;
    if (test_name == "basic") begin
      run_basic();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "workload") begin
      run_rate("workload", "cycles_per_packet", 4.0);
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "peak") begin
      run_rate("peak", "peak_cycles_per_packet", 2.0, 1500);
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "matches") begin
      run_matches();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "update") begin
      run_update();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "backpressure") begin
      run_backpressure();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "core_reset") begin
      run_core_reset();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "apb_reset") begin
      run_apb_reset();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_edges") begin
      run_reset_edges();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "handshake") begin
      run_handshake();
      ->run_done;
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_spacing") begin
      run_reset_spacing();
      ->run_done;
    end
  end

  // Watchdog, about twice the normal length of each run
  initial begin
    real limit_us;
    #1.0;
    case (test_name)
      "basic":     limit_us = 600.0;
      "workload":  limit_us = 250.0;
      "peak":      limit_us = 300.0;
      "matches":   limit_us = 150.0;
      "update":    limit_us = 60.0;
      "core_reset": limit_us = 250.0;
      "handshake":  limit_us = 40.0;
      "reset_spacing": limit_us = 60.0;
      default:     limit_us = 150.0;
    endcase
    #(limit_us * 1000.0);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
