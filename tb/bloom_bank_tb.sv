// ============================================================================
// bloom_bank_tb.sv -- self-checking testbench of one Bloom-filter bank
// ============================================================================
`timescale 1ns / 1ps

module bloom_bank_tb;
  import hrs_pkg::*;

  // ==========================================================================
  // Run control, clock and reset
  // ==========================================================================
  string test_name = "filter";
  real   period_ns = 0.941;
  int    seed      = 1;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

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

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                probe_valid = 1'b0;
  logic [PROBE_W-1:0]  probe_data  = '0;
  logic                hit_credit  = 1'b0;
  logic                ctl_valid   = 1'b0;
  logic [2:0]          ctl_op      = '0;
  logic [10:0]         ctl_addr    = '0;
  logic [31:0]         ctl_wdata   = '0;
  logic                scan_en     = 1'b0;
  logic                scan_mode   = 1'b0;
  logic [3:0]          scan_in     = '0;

  wire                 probe_hold;
  wire                 filter_valid;
  wire                 filter_pass;
  wire [TAG_W-1:0]     filter_tag;
  wire                 credit_return;
  wire                 hit_valid;
  wire [HIT_W-1:0]     hit_data;
  wire                 ctl_done;
  wire [31:0]          ctl_rdata;
  wire [3:0]           scan_out;

  bloom_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .probe_valid   (probe_valid),
    .probe_data    (probe_data),
    .probe_hold    (probe_hold),
    .filter_valid  (filter_valid),
    .filter_pass   (filter_pass),
    .filter_tag    (filter_tag),
    .credit_return (credit_return),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_credit    (hit_credit),
    .ctl_valid     (ctl_valid),
    .ctl_op        (ctl_op),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_done      (ctl_done),
    .ctl_rdata     (ctl_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int unsigned cycle  = 0;
  int          errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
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

  // ==========================================================================
  // Hashes and table formats
  // ==========================================================================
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

  function automatic logic [7:0] index_hash(input logic [KEY_W-1:0] key);
    logic [7:0] hash;
    hash = '0;
    for (int i = 0; i < KEY_W; i++)
      if (key[i])
        hash ^= INDEX_HASH[i];
    return hash;
  endfunction

  function automatic logic [KEY_W-1:0] probe_key(input logic [PROBE_W-1:0] probe);
    return probe[74:49];
  endfunction

  function automatic logic [TAG_W-1:0] probe_tag(input logic [PROBE_W-1:0] probe);
    return probe[8:4];
  endfunction

  function automatic bit rule_match(input logic [127:0] rule, input logic [PROBE_W-1:0] probe);
    logic [15:0] source_port;
    logic [15:0] destination_port;
    source_port      = probe[48:33];
    destination_port = probe[32:17];
    return rule[111]
        && rule[12:0] == probe[74:62]
        && rule[25:13] == probe[61:49]
        && source_port >= rule[41:26] && source_port <= rule[57:42]
        && destination_port >= rule[73:58] && destination_port <= rule[89:74]
        && (rule[98] || rule[97:90] == probe[16:9]);
  endfunction

  function automatic logic [127:0] make_rule(input logic [KEY_W-1:0] key, input logic [11:0] id,
                                              input bit valid, input logic [15:0] sport_low,
                                              input logic [15:0] sport_high,
                                              input logic [15:0] dport_low,
                                              input logic [15:0] dport_high,
                                              input logic [7:0] protocol, input bit any_protocol);
    logic [127:0] rule;
    rule            = '0;
    rule[12:0]      = key[25:13];
    rule[25:13]     = key[12:0];
    rule[41:26]     = sport_low;
    rule[57:42]     = sport_high;
    rule[73:58]     = dport_low;
    rule[89:74]     = dport_high;
    rule[97:90]     = protocol;
    rule[98]        = any_protocol;
    rule[110:99]    = id;
    rule[111]       = valid;
    return rule;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================
  // Index and rule writes take effect in the model when they are issued and
  // are logged with the old value, so the bucket of any earlier version can be
  // rebuilt for a probe that was verified before the write landed.
  logic [63:0]  counter_table [3][256];
  logic [63:0]  index_table [256];
  logic [127:0] rule_table [2][256];
  logic [127:0] staging;

  typedef struct {
    int           target;
    int           row;
    logic [127:0] old_value;
  } table_write_t;

  table_write_t write_log [$];
  int           writes_done  = 0;
  int           last_version = 0;

  function automatic logic [127:0] table_at(input int target, input int row, input int version);
    logic [127:0] value;
    value = (target == 3) ? {64'd0, index_table[row]} : rule_table[target - 4][row];
    for (int k = write_log.size() - 1; k >= version; k--)
      if (write_log[k].target == target && write_log[k].row == row)
        value = write_log[k].old_value;
    return value;
  endfunction

  function automatic bit counters_pass(input logic [KEY_W-1:0] key);
    bit pass;
    pass = 1'b1;
    for (int k = 0; k < 3; k++) begin
      logic [11:0] hash;
      hash = filter_hash(k, key);
      if (counter_table[k][hash[11:4]][hash[3:0]*4 +: 4] == 4'd0)
        pass = 1'b0;
    end
    return pass;
  endfunction

  function automatic void counter_update(input logic [KEY_W-1:0] key, input bit increment);
    for (int k = 0; k < 3; k++) begin
      logic [11:0] hash;
      logic [3:0]  value;
      hash  = filter_hash(k, key);
      value = counter_table[k][hash[11:4]][hash[3:0]*4 +: 4];
      if (increment && value != 4'd15)
        value = value + 4'd1;
      else if (!increment && value != 4'd15 && value != 4'd0)
        value = value - 4'd1;
      counter_table[k][hash[11:4]][hash[3:0]*4 +: 4] = value;
    end
  endfunction

  function automatic void clear_model();
    for (int row = 0; row < 256; row++) begin
      for (int k = 0; k < 3; k++)
        counter_table[k][row] = '0;
      index_table[row]   = '0;
      rule_table[0][row] = '0;
      rule_table[1][row] = '0;
    end
    write_log.delete();
    writes_done  = 0;
    last_version = 0;
  endfunction

  // Records of one probe for one table version
  logic [31:0] expected_list [$];

  function automatic void expected_records(input logic [PROBE_W-1:0] probe, input int version);
    logic [127:0] index_entry;
    int           first_row;
    int           row_count;
    expected_list.delete();
    index_entry = table_at(3, int'(index_hash(probe_key(probe))), version);
    first_row   = int'(index_entry[7:0]);
    row_count   = int'(index_entry[12:8]);
    if (row_count == 0) begin
      expected_list.push_back({1'b1, 2'd0, probe_tag(probe), 24'd0});
      return;
    end
    for (int row = first_row; row < first_row + row_count; row++) begin
      logic [127:0] first_rule;
      logic [127:0] second_rule;
      bit           first_hit;
      bit           second_hit;
      bit           last;
      first_rule   = table_at(4, row, version);
      second_rule  = table_at(5, row, version);
      first_hit  = rule_match(first_rule, probe);
      second_hit = rule_match(second_rule, probe);
      last         = (row == first_row + row_count - 1);
      if (first_hit && second_hit)
        expected_list.push_back({last, 2'd2, probe_tag(probe), second_rule[110:99], first_rule[110:99]});
      else if (first_hit)
        expected_list.push_back({last, 2'd1, probe_tag(probe), 12'd0, first_rule[110:99]});
      else if (second_hit)
        expected_list.push_back({last, 2'd1, probe_tag(probe), 12'd0, second_rule[110:99]});
      else if (last)
        expected_list.push_back({last, 2'd0, probe_tag(probe), 24'd0});
    end
  endfunction

  // IDs beyond id_count carry no meaning, so they are masked
  function automatic bit record_equal(input logic [31:0] seen, input logic [31:0] expected);
    logic [31:0] mask;
    mask = 32'hff00_0000;
    if (expected[30:29] >= 2'd1)
      mask[11:0] = 12'hfff;
    if (expected[30:29] == 2'd2)
      mask[23:12] = 12'hfff;
    return (seen & mask) == (expected & mask);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  typedef struct {
    logic [PROBE_W-1:0] probe;
    int                 low_version;
    int                 pass_cycle;
  } passed_probe_t;

  typedef struct {
    logic [2:0]  op;
    logic [10:0] addr;
    logic [31:0] wdata;
    bit          blocked;
  } ctl_command_t;

  // filter pipeline, indexed by the negedge at which the result is due
  logic               expect_valid [8];
  logic               expect_pass  [8];
  logic [PROBE_W-1:0] expect_probe [8];
  int                 expect_low   [8];

  passed_probe_t      verify_fifo [$];
  logic [31:0]        record_buffer [$];
  int                 record_high_version = 0;

  longint probes_driven    = 0;
  longint filter_negative  = 0;
  longint filter_positive  = 0;
  longint credit_returns   = 0;
  longint records_received = 0;
  longint done_records     = 0;
  longint credits_driven   = 0;
  longint credits_at [4];
  logic [7:0] hold_history = '0;

  // control
  ctl_command_t ctl_queue [$];
  ctl_command_t ctl_current;
  int           ctl_pushed        = 0;
  int           ctl_completed     = 0;
  bit           ctl_busy          = 1'b0;
  int           ctl_issue_cycle   = 0;
  int           ctl_gap           = 0;
  bit           counter_access    = 1'b0;
  bit           counter_applied   = 1'b0;
  int           hold_rise         = -1;
  int           last_counter_done = -100;
  bit           rdata_hold        = 1'b0;
  logic [31:0]  rdata_expected    = '0;
  bit           timeout_reported  = 1'b0;

  // A probe already waiting in the queue finishes one cycle a bucket row (one
  // for an empty bucket) after the probe before it.
  bit     cost_check       = 1'b0;
  int     credit_full_from = 0;
  int     last_done_cycle  = -1000;
  longint cost_checked     = 0;

  // stimulus knobs, set by the run
  bit     probe_enable  = 1'b0;
  int     probe_budget  = 0;
  int     probe_percent = 100;
  int     rule_percent  = 0;
  int     known_percent = 0;
  int     credit_percent = 100;
  int     ctl_max_gap   = 2;
  longint window_probes = 0;
  bit     window_open   = 1'b0;

  logic [KEY_W-1:0]   key_list [$];
  logic [PROBE_W-1:0] directed_probes [$];
  logic [127:0]       rule_list [$];

  // Replay after a reset. Every register is reset, so the inputs recorded
  // after the first reset, driven again after a later one, must give the same
  // outputs. SRAM-derived outputs are compared once CLEAR has ended, because
  // the SRAMs hold different data before it.
  localparam int REPLAY_CYCLES = 6000;

  logic [123:0] replay_input  [REPLAY_CYCLES];
  logic [74:0]  replay_output [REPLAY_CYCLES];
  int           replay_mode       = 0;
  int           replay_armed      = 0;
  int           replay_index      = 0;
  int           replay_clear_done = REPLAY_CYCLES;
  int           replay_errors     = 0;
  longint       replay_probes     = 0;

  // reset as the bank saw it at the last rising edge
  logic reset_sampled = 1'b0;
  always @(posedge clk)
    reset_sampled <= rst_n;

  // ==========================================================================
  // Random helpers
  // ==========================================================================
  function automatic bit chance(input int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  function automatic logic [15:0] port_near(input logic [15:0] low, input logic [15:0] high);
    case ($urandom_range(7, 0))
      0:       return low;
      1:       return high;
      2:       return (low != 16'd0) ? low - 16'd1 : low;
      3:       return (high != 16'hffff) ? high + 16'd1 : high;
      4:       return 16'(low + $urandom_range(int'(high - low), 0));
      5:       return 16'($urandom);
      default: return 16'(low + (high - low) / 2);
    endcase
  endfunction

  function automatic logic [31:0] random_range();
    logic [15:0] low;
    logic [15:0] high;
    low = 16'($urandom);
    case ($urandom_range(3, 0))
      0: high = low;
      1: high = (int'(low) + 300 > 65535) ? 16'hffff : 16'(low + $urandom_range(300, 0));
      2: begin
        low  = 16'd0;
        high = 16'hffff;
      end
      default: high = 16'(low + $urandom_range(int'(16'hffff - low), 0));
    endcase
    return {high, low};
  endfunction

  function automatic logic [PROBE_W-1:0] make_probe();
    logic [KEY_W-1:0] key;
    logic [15:0]      source_port;
    logic [15:0]      destination_port;
    logic [7:0]       protocol;
    logic [127:0]     rule;
    int               choice;
    if (directed_probes.size() != 0)
      return directed_probes.pop_front();
    choice           = $urandom_range(99, 0);
    key              = KEY_W'($urandom);
    source_port      = 16'($urandom);
    destination_port = 16'($urandom);
    protocol         = 8'($urandom);
    if (choice < rule_percent && rule_list.size() > 0) begin
      rule             = rule_list[$urandom_range(rule_list.size() - 1, 0)];
      key              = {rule[12:0], rule[25:13]};
      source_port      = port_near(rule[41:26], rule[57:42]);
      destination_port = port_near(rule[73:58], rule[89:74]);
      if (chance(75))
        protocol = rule[97:90];
    end else if (choice < rule_percent + known_percent && key_list.size() > 0) begin
      key = key_list[$urandom_range(key_list.size() - 1, 0)];
    end
    return {key, source_port, destination_port, protocol, 5'($urandom), 4'($urandom)};
  endfunction

  // ==========================================================================
  // Per-cycle monitor and drivers
  // ==========================================================================
  // Outputs come from port registers, so they are sampled at the falling edge
  // and the inputs for the next rising edge are driven there too.
  bit clock_started = 1'b0;
  always @(posedge clk)
    clock_started <= 1'b1;

  always @(negedge clk) begin
    if (clock_started) begin
      cycle++;
      hold_history = {hold_history[6:0], probe_hold};
      // wait for a reset, then start at the first cycle after it
      if (replay_armed == 2 && !reset_sampled)
        replay_armed = 1;
      if (replay_armed == 1 && reset_sampled) begin
        replay_armed = 0;
        replay_index = 0;
      end
      if (replay_mode == 2 && replay_armed == 0) begin
        play_cycle();
      end else if (replay_mode == 3) begin
        probe_valid = 1'b0;
        hit_credit  = 1'b0;
        ctl_valid   = 1'b0;
      end else begin
        if (!reset_sampled) begin
          check_reset_outputs();
          flush_state();
        end else begin
          check_filter();
          check_credit_return();
          check_hit();
          check_control();
        end
        drive_probe();
        drive_hit_credit();
        drive_control();
        if (replay_mode == 1 && replay_armed == 0)
          record_cycle();
      end
    end
  end

  function automatic logic [74:0] output_word();
    return {probe_hold, filter_valid, filter_pass, filter_tag, credit_return, hit_valid, hit_data, ctl_done, ctl_rdata};
  endfunction

  function automatic void record_cycle();
    replay_output[replay_index] = output_word();
    replay_input[replay_index]  = {probe_valid, probe_data, hit_credit, ctl_valid, ctl_op, ctl_addr, ctl_wdata};
    replay_probes += longint'(probe_valid);
    replay_index++;
    if (replay_index == REPLAY_CYCLES)
      replay_mode = 0;
  endfunction

  function automatic void play_cycle();
    logic [74:0] mask;
    mask = '1;
    if (replay_index < replay_clear_done) begin
      mask[72]   = 1'b0;
      mask[64:33] = '0;
    end
    if (((output_word() ^ replay_output[replay_index]) & mask) != '0 && replay_errors < 3) begin
      replay_errors++;
      fail($sformatf("replay cycle %0d: outputs %019h, first run %019h", replay_index, output_word(),
                     replay_output[replay_index]));
    end
    {probe_valid, probe_data, hit_credit, ctl_valid, ctl_op, ctl_addr, ctl_wdata} = replay_input[replay_index];
    replay_index++;
    if (replay_index == REPLAY_CYCLES)
      replay_mode = 3;
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  function automatic void check_reset_outputs();
    if (filter_valid !== 1'b0 || credit_return !== 1'b0 || hit_valid !== 1'b0
        || ctl_done !== 1'b0 || probe_hold !== 1'b0)
      fail($sformatf("outputs in reset: filter_valid %b credit_return %b hit_valid %b ctl_done %b probe_hold %b",
                     filter_valid, credit_return, hit_valid, ctl_done, probe_hold));
  endfunction

  function automatic void flush_state();
    for (int i = 0; i < 8; i++)
      expect_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++)
      credits_at[i] = 0;
    verify_fifo.delete();
    record_buffer.delete();
    probes_driven     = 0;
    filter_negative   = 0;
    filter_positive   = 0;
    credit_returns    = 0;
    records_received  = 0;
    done_records      = 0;
    credits_driven    = 0;
    hold_history      = '0;
    ctl_queue.delete();
    ctl_completed     = ctl_pushed;
    ctl_busy          = 1'b0;
    counter_access    = 1'b0;
    hold_rise         = -1;
    last_counter_done = -100;
    rdata_hold        = 1'b0;
    last_version      = writes_done;
  endfunction

  // --------------------------------------------------------------------------
  // Filter results
  // --------------------------------------------------------------------------
  function automatic void check_filter();
    int slot;
    slot = cycle % 8;
    if (expect_valid[slot]) begin
      if (filter_valid !== 1'b1)
        fail($sformatf("filter_valid low, expected a result for tag %0d", probe_tag(expect_probe[slot])));
      else if (filter_pass !== expect_pass[slot] || filter_tag !== probe_tag(expect_probe[slot]))
        fail($sformatf("filter result pass %b tag %0d, expected pass %b tag %0d (key %07h)",
                       filter_pass, filter_tag, expect_pass[slot], probe_tag(expect_probe[slot]),
                       probe_key(expect_probe[slot])));
      if (expect_pass[slot]) begin
        verify_fifo.push_back('{expect_probe[slot], expect_low[slot], int'(cycle)});
        filter_positive++;
      end else begin
        filter_negative++;
      end
      expect_valid[slot] = 1'b0;
    end else if (filter_valid !== 1'b0) begin
      fail("filter_valid high with no probe due");
    end
  endfunction

  function automatic void check_credit_return();
    if (credit_return === 1'b1) begin
      credit_returns++;
      if (credit_returns > filter_positive)
        fail("credit_return pulse with no passed probe to free");
    end else if (credit_return !== 1'b0) begin
      fail("credit_return unknown");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Hit records
  // --------------------------------------------------------------------------
  function automatic void check_hit();
    if (hit_valid === 1'b1) begin
      records_received++;
      if (records_received > HIT_CREDITS + credits_at[(cycle + 2) % 4])
        fail($sformatf("hit record sent without a credit (%0d records, %0d credits returned)",
                       records_received, credits_at[(cycle + 2) % 4]));
      if (verify_fifo.size() == 0) begin
        fail($sformatf("hit record %08h with no passed probe waiting", hit_data));
      end else begin
        if (record_buffer.size() == 0)
          record_high_version = write_log.size();
        record_buffer.push_back(hit_data);
        if (hit_data[28:24] !== probe_tag(verify_fifo[0].probe))
          fail($sformatf("hit record %08h carries tag %0d, expected %0d", hit_data, hit_data[28:24],
                         probe_tag(verify_fifo[0].probe)));
        if (hit_data[31] === 1'b1) begin
          done_records++;
          match_records();
        end else if (record_buffer.size() > 16) begin
          fail("more than 16 records for one probe");
          record_buffer.delete();
          void'(verify_fifo.pop_front());
        end
      end
    end else if (hit_valid !== 1'b0) begin
      fail("hit_valid unknown");
    end
  endfunction

  // The probe sees one table version, no older than the writes completed when
  // it was sent and no newer than the writes issued when its first record came.
  function automatic void match_records();
    passed_probe_t head;
    int            low;
    bit            found;
    head  = verify_fifo.pop_front();
    low   = (head.low_version > last_version) ? head.low_version : last_version;
    found = 1'b0;
    for (int version = low; version <= record_high_version && !found; version++) begin
      expected_records(head.probe, version);
      if (expected_list.size() == record_buffer.size()) begin
        found = 1'b1;
        foreach (record_buffer[i])
          if (!record_equal(record_buffer[i], expected_list[i]))
            found = 1'b0;
        if (found) begin
          last_version = version;
          check_cost(head, version);
        end
      end
    end
    if (!found) begin
      string text;
      expected_records(head.probe, record_high_version);
      text = $sformatf("hit records of key %07h tag %0d sport %04h dport %04h protocol %02h:",
                       probe_key(head.probe), probe_tag(head.probe), head.probe[48:33],
                       head.probe[32:17], head.probe[16:9]);
      foreach (record_buffer[i])
        text = {text, $sformatf(" %08h", record_buffer[i])};
      text = {text, ", expected"};
      foreach (expected_list[i])
        text = {text, $sformatf(" %08h", expected_list[i])};
      fail(text);
    end
    record_buffer.delete();
  endfunction

  function automatic void check_cost(input passed_probe_t head, input int version);
    logic [127:0] index_entry;
    int           cost;
    index_entry = table_at(3, int'(index_hash(probe_key(head.probe))), version);
    cost        = (index_entry[12:8] == 5'd0) ? 1 : int'(index_entry[12:8]);
    if (cost_check && !ctl_busy && head.pass_cycle + 8 <= last_done_cycle
        && credit_full_from + 24 <= last_done_cycle) begin
      cost_checked++;
      if (int'(cycle) - last_done_cycle != cost)
        fail($sformatf("probe of key %07h finished %0d cycles after the one before, its bucket costs %0d",
                       probe_key(head.probe), int'(cycle) - last_done_cycle, cost));
    end
    last_done_cycle = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Control bus
  // --------------------------------------------------------------------------
  function automatic bit touches_counters(input ctl_command_t command);
    case (command.op)
      CTL_MEM_WRITE, CTL_MEM_READ: return command.addr[10:8] <= 3'd2;
      CTL_COUNTER_ADD, CTL_COUNTER_REMOVE, CTL_CLEAR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void apply_counter_effect();
    if (!ctl_current.blocked) begin
      case (ctl_current.op)
        CTL_MEM_WRITE:      counter_table[ctl_current.addr[9:8]][ctl_current.addr[7:0]] = staging[63:0];
        CTL_COUNTER_ADD:    counter_update(staging[25:0], 1'b1);
        CTL_COUNTER_REMOVE: counter_update(staging[25:0], 1'b0);
        default: ;
      endcase
    end
    counter_applied = 1'b1;
  endfunction

  function automatic void check_control();
    // probe_hold belongs to a counter access only
    if (probe_hold === 1'b1) begin
      if (ctl_busy && counter_access && cycle > ctl_issue_cycle) begin
        if (hold_rise < 0)
          hold_rise = cycle;
      end else if (int'(cycle) > last_counter_done + 2) begin
        fail("probe_hold high with no counter SRAM access pending");
      end
    end else if (probe_hold === 1'b0) begin
      if (ctl_busy && counter_access && hold_rise >= 0 && !counter_applied)
        apply_counter_effect();
    end else begin
      fail("probe_hold unknown");
    end

    if (rdata_hold && ctl_rdata !== rdata_expected)
      fail($sformatf("ctl_rdata %08h changed from %08h before the next command", ctl_rdata, rdata_expected));

    if (ctl_done === 1'b1) begin
      if (!ctl_busy)
        fail("ctl_done with no command outstanding");
      else
        complete_command();
    end else if (ctl_done !== 1'b0) begin
      fail("ctl_done unknown");
    end

    if (ctl_busy && int'(cycle) - ctl_issue_cycle > 5000 && !timeout_reported) begin
      fail($sformatf("command op %0d addr %03h not done after 5000 cycles", ctl_current.op, ctl_current.addr));
      timeout_reported = 1'b1;
    end
  endfunction

  function automatic void complete_command();
    int target;
    int row;
    target = int'(ctl_current.addr[10:8]);
    row    = int'(ctl_current.addr[7:0]);
    case (ctl_current.op)
      CTL_STAGE_WRITE: staging[32*ctl_current.addr[1:0] +: 32] = ctl_current.wdata;
      CTL_STAGE_READ: begin
        rdata_expected = staging[32*ctl_current.addr[1:0] +: 32];
        rdata_hold     = 1'b1;
        if (ctl_rdata !== rdata_expected)
          fail($sformatf("STAGE_READ word %0d gave %08h, expected %08h", ctl_current.addr[1:0],
                         ctl_rdata, rdata_expected));
      end
      CTL_MEM_WRITE: begin
        if (target <= 2 && !counter_applied)
          apply_counter_effect();
        else if (target >= 3 && target <= 5 && !ctl_current.blocked)
          writes_done++;
      end
      CTL_MEM_READ: begin
        if (target <= 2)
          staging = {64'd0, counter_table[target][row]};
        else if (target == 3)
          staging = {64'd0, index_table[row]};
        else if (target <= 5)
          staging = rule_table[target - 4][row];
      end
      CTL_COUNTER_ADD, CTL_COUNTER_REMOVE: begin
        if (!counter_applied)
          apply_counter_effect();
      end
      CTL_CLEAR: begin
        clear_model();
        if (replay_mode == 1 && replay_clear_done == REPLAY_CYCLES)
          replay_clear_done = replay_index + 10;
      end
      default: ;
    endcase
    if (counter_access) begin
      if (hold_rise < 0)
        fail($sformatf("op %0d on a counter SRAM completed without probe_hold", ctl_current.op));
      else if (int'(cycle) - hold_rise < HOLD_DRAIN + 1)
        fail($sformatf("op %0d completed %0d cycles after probe_hold rose, under the drain of %0d",
                       ctl_current.op, int'(cycle) - hold_rise, HOLD_DRAIN));
      last_counter_done = cycle;
    end
    ctl_busy = 1'b0;
    ctl_completed++;
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  // A probe sent at this edge was granted two cycles earlier by a crossbar
  // that saw probe_hold through the link register, hence the 3-cycle lag.
  function automatic void drive_probe();
    longint outstanding;
    outstanding = probes_driven - filter_negative - credit_returns;
    if (reset_sampled && rst_n && probe_enable && probe_budget > 0 && !hold_history[3]
        && outstanding < VQ_DEPTH && chance(probe_percent)) begin
      logic [PROBE_W-1:0] probe;
      int                 slot;
      probe = make_probe();
      slot  = (cycle + 4) % 8;
      expect_valid[slot] = 1'b1;
      expect_pass[slot]  = counters_pass(probe_key(probe));
      expect_probe[slot] = probe;
      expect_low[slot]   = writes_done;
      probe_valid  = 1'b1;
      probe_data   = probe;
      probes_driven++;
      probe_budget--;
      if (window_open)
        window_probes++;
    end else begin
      probe_valid = 1'b0;
      probe_data  = PROBE_W'({$urandom, $urandom, $urandom});
    end
  endfunction

  int credit_percent_seen = 100;

  function automatic void drive_hit_credit();
    if (credit_percent != credit_percent_seen) begin
      credit_percent_seen = credit_percent;
      credit_full_from    = cycle;
    end
    if (credit_percent != 100)
      credit_full_from = cycle;
    if (reset_sampled && rst_n && records_received > credits_driven && chance(credit_percent)) begin
      hit_credit = 1'b1;
      credits_driven++;
    end else begin
      hit_credit = 1'b0;
    end
    credits_at[cycle % 4] = credits_driven;
  endfunction

  function automatic void drive_control();
    if (reset_sampled && rst_n && !ctl_busy && ctl_queue.size() > 0 && ctl_gap == 0) begin
      ctl_current     = ctl_queue.pop_front();
      ctl_valid       = 1'b1;
      ctl_op          = ctl_current.op;
      ctl_addr        = ctl_current.addr;
      ctl_wdata       = ctl_current.wdata;
      ctl_busy        = 1'b1;
      ctl_issue_cycle = cycle;
      counter_access  = touches_counters(ctl_current);
      counter_applied = 1'b0;
      hold_rise       = -1;
      rdata_hold      = 1'b0;
      timeout_reported = 1'b0;
      ctl_gap         = $urandom_range(ctl_max_gap, 0);
      ctl_current.blocked = scan_mode;
      if (ctl_current.op == CTL_MEM_WRITE && ctl_current.addr[10:8] >= 3'd3
          && ctl_current.addr[10:8] <= 3'd5 && !ctl_current.blocked)
        log_table_write(int'(ctl_current.addr[10:8]), int'(ctl_current.addr[7:0]));
    end else begin
      if (ctl_gap > 0 && !ctl_busy)
        ctl_gap--;
      ctl_valid = 1'b0;
      ctl_op    = 3'($urandom);
      ctl_addr  = 11'($urandom);
      ctl_wdata = $urandom;
    end
  endfunction

  function automatic void log_table_write(input int target, input int row);
    if (target == 3) begin
      write_log.push_back('{target, row, {64'd0, index_table[row]}});
      index_table[row] = staging[63:0];
    end else begin
      write_log.push_back('{target, row, rule_table[target - 4][row]});
      rule_table[target - 4][row] = staging;
    end
  endfunction

  // ==========================================================================
  // Command sequences
  // ==========================================================================
  task automatic ctl_push(input logic [2:0] op, input int target, input int row, input logic [31:0] wdata);
    ctl_command_t command;
    command.op    = op;
    command.addr  = {3'(target), 8'(row)};
    command.wdata   = wdata;
    command.blocked = 1'b0;
    ctl_queue.push_back(command);
    ctl_pushed++;
  endtask

  task automatic ctl_wait();
    while (ctl_completed != ctl_pushed)
      @(negedge clk);
  endtask

  task automatic stage_push(input logic [127:0] data, input int words);
    for (int word = 0; word < words; word++)
      ctl_push(CTL_STAGE_WRITE, $urandom_range(7, 0), word, data[32*word +: 32]);
  endtask

  task automatic mem_write(input int target, input int row, input logic [127:0] data);
    stage_push(data, (target == 4 || target == 5) ? 4 : 2);
    ctl_push(CTL_MEM_WRITE, target, row, $urandom);
  endtask

  task automatic mem_read_check(input int target, input int row);
    ctl_push(CTL_MEM_READ, target, row, $urandom);
    for (int word = 0; word < 4; word++)
      ctl_push(CTL_STAGE_READ, $urandom_range(7, 0), word, $urandom);
  endtask

  task automatic counter_command(input logic [2:0] op, input logic [KEY_W-1:0] key);
    ctl_push(CTL_STAGE_WRITE, 0, 0, {6'($urandom), key});
    ctl_push(op, $urandom_range(7, 0), $urandom_range(255, 0), $urandom);
  endtask

  task automatic clear_tables();
    ctl_push(CTL_CLEAR, $urandom_range(7, 0), $urandom_range(255, 0), $urandom);
    ctl_wait();
    key_list.delete();
    rule_list.delete();
  endtask

  task automatic reset_bank(input int cycles);
    @(negedge clk);
    rst_n        = 1'b0;
    probe_enable = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Stop probes, then wait for every result, record and credit to come back
  task automatic drain();
    int waited;
    probe_budget = 0;
    waited       = 0;
    while ((probes_driven != filter_negative + credit_returns || verify_fifo.size() != 0
            || records_received != credits_driven || ctl_completed != ctl_pushed) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("drain timed out: %0d probes, %0d negative, %0d credit returns, %0d awaiting records",
                     probes_driven, filter_negative, credit_returns, verify_fifo.size()));
    repeat (12) @(negedge clk);
    if (credit_returns != filter_positive)
      fail($sformatf("%0d credit returns for %0d passed probes", credit_returns, filter_positive));
    if (done_records != filter_positive)
      fail($sformatf("%0d done records for %0d passed probes", done_records, filter_positive));
  endtask

  task automatic run_probes(input int count);
    probe_budget = count;
    probe_enable = 1'b1;
    while (probe_budget > 0)
      @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Table builder
  // --------------------------------------------------------------------------
  function automatic logic [KEY_W-1:0] key_in_bucket(input logic [7:0] bucket);
    logic [KEY_W-1:0] key;
    do
      key = KEY_W'($urandom);
    while (index_hash(key) != bucket);
    return key;
  endfunction

  function automatic logic [127:0] random_slot(input logic [KEY_W-1:0] keys [$]);
    logic [KEY_W-1:0] key;
    logic [31:0]      source_range;
    logic [31:0]      destination_range;
    int               choice;
    key               = keys[$urandom_range(keys.size() - 1, 0)];
    source_range      = random_range();
    destination_range = random_range();
    choice            = $urandom_range(99, 0);
    if (choice < 15)
      return '0;
    if (choice < 25)
      return make_rule(key, 12'($urandom), 1'b0, source_range[15:0], source_range[31:16],
                       destination_range[15:0], destination_range[31:16], 8'($urandom), chance(30));
    if (choice < 32)
      key[25:13] = 13'($urandom);
    else if (choice < 39)
      key[12:0] = 13'($urandom);
    return make_rule(key, 12'($urandom), 1'b1, source_range[15:0], source_range[31:16],
                     destination_range[15:0], destination_range[31:16], 8'($urandom), chance(30));
  endfunction

  // Buckets of one to max_rows rows from row 0 up, a few keys a bucket, and
  // extra keys with counters but an empty bucket.
  task automatic build_tables(input int buckets, input int max_rows, input int max_keys,
                              input int empty_keys);
    bit               used [256];
    int               next_row;
    logic [KEY_W-1:0] keys [$];
    foreach (used[i])
      used[i] = 1'b0;
    next_row = 0;
    for (int bucket = 0; bucket < buckets && next_row < 256; bucket++) begin
      logic [7:0]  slot;
      int          rows;
      logic [63:0] entry;
      do
        slot = 8'($urandom);
      while (used[slot]);
      used[slot] = 1'b1;
      keys.delete();
      for (int k = $urandom_range(max_keys, 1); k > 0; k--)
        keys.push_back(key_in_bucket(slot));
      rows = $urandom_range(max_rows, 1);
      if (rows > 256 - next_row)
        rows = 256 - next_row;
      entry = {51'd0, 5'(rows), 8'(next_row)};
      mem_write(3, slot, {64'd0, entry});
      for (int row = next_row; row < next_row + rows; row++) begin
        for (int half = 0; half < 2; half++) begin
          logic [127:0] rule;
          rule = random_slot(keys);
          if (rule != '0)
            mem_write(4 + half, row, rule);
          if (rule[111])
            rule_list.push_back(rule);
        end
      end
      next_row += rows;
      foreach (keys[i]) begin
        key_list.push_back(keys[i]);
        counter_command(CTL_COUNTER_ADD, keys[i]);
        if (chance(20))
          counter_command(CTL_COUNTER_ADD, keys[i]);
      end
    end
    // Empty buckets point at a row holding a rule of their own key, which
    // must not match because the row count is 0.
    for (int k = 0; k < empty_keys; k++) begin
      logic [KEY_W-1:0] key;
      logic [127:0]     rule;
      int               row;
      do
        key = KEY_W'($urandom);
      while (used[index_hash(key)]);
      used[index_hash(key)] = 1'b1;
      row  = $urandom_range(next_row - 1, 0);
      rule = make_rule(key, 12'($urandom), 1'b1, 16'd0, 16'hffff, 16'd0, 16'hffff, 8'($urandom), 1'b1);
      mem_write(4 + (k % 2), row, rule);
      mem_write(3, index_hash(key), {120'd0, 8'(row)});
      rule_list.push_back(rule);
      key_list.push_back(key);
      counter_command(CTL_COUNTER_ADD, key);
    end
    ctl_wait();
  endtask

  // Counter words with each nibble nonzero at the given percentage
  task automatic fill_counters(input int nonzero_percent);
    for (int k = 0; k < 3; k++) begin
      for (int row = 0; row < 256; row++) begin
        logic [63:0] word;
        for (int nibble = 0; nibble < 16; nibble++)
          word[4*nibble +: 4] = !chance(nonzero_percent) ? 4'd0 :
                                chance(50) ? 4'd1 << $urandom_range(3, 0) : 4'($urandom_range(15, 1));
        mem_write(k, row, {64'($urandom), word});
      end
    end
    ctl_wait();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic start();
    clear_model();
    staging = '0;
    for (int i = 0; i < 8; i++)
      expect_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++)
      credits_at[i] = 0;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    clear_tables();
  endtask

  // Hashes, nibble select and the all-nonzero test on random counter words
  task automatic run_filter();
    start();
    fill_counters(55);
    rule_percent  = 0;
    known_percent = 0;
    for (int phase = 0; phase < 6; phase++) begin
      probe_percent  = (phase % 3 == 0) ? 100 : $urandom_range(90, 30);
      credit_percent = (phase == 2) ? 5 : $urandom_range(100, 40);
      run_probes(1000);
    end
    drain();

    // every nibble of every counter SRAM with each single bit, and with 0
    for (int k = 0; k < 3; k++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        for (int value = 0; value < 5; value++) begin
          logic [KEY_W-1:0] key;
          do
            key = KEY_W'($urandom);
          while (filter_hash(k, key) % 16 != nibble);
          for (int m = 0; m < 3; m++) begin
            logic [11:0] hash;
            logic [63:0] word;
            hash = filter_hash(m, key);
            word = counter_table[m][hash[11:4]];
            word[4*hash[3:0] +: 4] = (m != k) ? 4'($urandom_range(15, 1)) : (value == 4) ? 4'd0 : 4'd1 << value;
            mem_write(m, hash[11:4], {64'd0, word});
          end
          ctl_wait();
          directed_probes.push_back({key, 16'($urandom), 16'($urandom), 8'($urandom), 5'($urandom), 4'($urandom)});
          run_probes(1);
        end
      end
    end
    drain();

    // saturation seen through the filter
    begin
      logic [KEY_W-1:0] key;
      key = KEY_W'($urandom);
      key_list.delete();
      key_list.push_back(key);
      for (int k = 0; k < 3; k++) begin
        logic [11:0] hash;
        hash = filter_hash(k, key);
        mem_write(k, hash[11:4], {64'd0, counter_table[k][hash[11:4]] & ~(64'hf << 4*hash[3:0])});
      end
      for (int i = 0; i < 17; i++)
        counter_command(CTL_COUNTER_ADD, key);
      for (int i = 0; i < 3; i++)
        counter_command(CTL_COUNTER_REMOVE, key);
      ctl_wait();
      known_percent = 50;
      run_probes(200);
      drain();
    end
  endtask

  // Buckets of up to 16 rows, two-rule rows and exact records
  task automatic run_verify();
    start();
    build_tables(40, 16, 3, 12);
    cost_check = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      rule_percent   = 70;
      known_percent  = 20;
      probe_percent  = (phase % 2 == 0) ? 100 : $urandom_range(80, 20);
      credit_percent = (phase == 3) ? 10 : (phase % 3 == 0) ? 100 : $urandom_range(99, 30);
      run_probes(700);
    end
    drain();
    $display("verify cost checked on %0d probes", cost_checked);
    if (cost_checked < 200)
      fail("too few probes waited in the queue to check the verify cost");
  endtask

  // Every control operation, saturation, targets 6 and 7, CLEAR
  task automatic run_control();
    logic [KEY_W-1:0] key;
    start();
    ctl_max_gap = 0;

    // staging
    for (int word = 0; word < 4; word++)
      ctl_push(CTL_STAGE_WRITE, $urandom_range(7, 0), word, $urandom);
    for (int word = 0; word < 4; word++)
      ctl_push(CTL_STAGE_READ, $urandom_range(7, 0), word ^ 1, $urandom);
    ctl_push(3'd7, $urandom_range(7, 0), $urandom_range(255, 0), $urandom);
    for (int word = 0; word < 4; word++)
      ctl_push(CTL_STAGE_READ, 0, word + 4 * $urandom_range(63, 0), $urandom);
    ctl_wait();

    // every target, first and last rows and random ones
    for (int target = 0; target < 8; target++) begin
      int rows [$];
      rows = '{0, 255, $urandom_range(254, 1), $urandom_range(254, 1)};
      foreach (rows[i])
        mem_write(target, rows[i], {$urandom, $urandom, $urandom, $urandom});
      foreach (rows[i]) begin
        stage_push({$urandom, $urandom, $urandom, $urandom}, 4);
        mem_read_check(target, rows[i]);
      end
    end
    ctl_wait();

    // scan_mode holds every SRAM chip enable low, so writes in it are lost
    for (int target = 0; target < 6; target++)
      mem_write(target, 77, {$urandom, $urandom, $urandom, $urandom});
    ctl_wait();
    @(negedge clk);
    scan_mode = 1'b1;
    for (int target = 0; target < 6; target++)
      mem_write(target, 77, {$urandom, $urandom, $urandom, $urandom});
    ctl_wait();
    @(negedge clk);
    scan_mode = 1'b0;
    for (int target = 0; target < 6; target++)
      mem_read_check(target, 77);
    ctl_wait();

    // saturation at 15, no decrement at 15 or 0
    key = KEY_W'($urandom);
    for (int k = 0; k < 3; k++) begin
      logic [11:0] hash;
      hash = filter_hash(k, key);
      mem_write(k, hash[11:4], {64'd0, {16{4'h5}} & ~(64'hf << 4*hash[3:0])});
    end
    for (int i = 0; i < 17; i++) begin
      counter_command(CTL_COUNTER_ADD, key);
      if (i % 4 == 0 || i >= 14)
        for (int k = 0; k < 3; k++)
          mem_read_check(k, filter_hash(k, key) >> 4);
    end
    for (int i = 0; i < 2; i++)
      counter_command(CTL_COUNTER_REMOVE, key);
    for (int k = 0; k < 3; k++)
      mem_read_check(k, filter_hash(k, key) >> 4);
    key = KEY_W'($urandom);
    for (int i = 0; i < 3; i++)
      counter_command(CTL_COUNTER_ADD, key);
    for (int i = 0; i < 5; i++) begin
      counter_command(CTL_COUNTER_REMOVE, key);
      for (int k = 0; k < 3; k++)
        mem_read_check(k, filter_hash(k, key) >> 4);
    end
    ctl_wait();

    // read-modify-write of every nibble of every counter SRAM, one bit set
    for (int k = 0; k < 3; k++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        logic [11:0] hash;
        do
          key = KEY_W'($urandom);
        while (filter_hash(k, key) % 16 != nibble);
        hash = filter_hash(k, key);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          logic [63:0] word;
          word = counter_table[k][hash[11:4]];
          word[4*nibble +: 4] = 4'd1 << bit_index;
          mem_write(k, hash[11:4], {64'd0, word});
          counter_command(bit_index % 2 == 1 ? CTL_COUNTER_REMOVE : CTL_COUNTER_ADD, key);
          mem_read_check(k, hash[11:4]);
          ctl_wait();
        end
      end
    end

    // counter commands while probes of the same keys run
    key_list.delete();
    for (int i = 0; i < 8; i++)
      key_list.push_back(KEY_W'($urandom));
    known_percent  = 80;
    probe_percent  = 100;
    credit_percent = 100;
    probe_budget   = 100000;
    probe_enable   = 1'b1;
    for (int i = 0; i < 60; i++) begin
      counter_command(chance(60) ? CTL_COUNTER_ADD : CTL_COUNTER_REMOVE,
                      key_list[$urandom_range(key_list.size() - 1, 0)]);
      if (chance(20)) begin
        int target;
        target = $urandom_range(2, 0);
        mem_read_check(target, filter_hash(target, key_list[0]) >> 4);
      end
      ctl_wait();
      repeat ($urandom_range(20, 0)) @(negedge clk);
    end
    drain();

    // clear, then every row of every target reads zero
    clear_tables();
    for (int target = 0; target < 6; target++)
      for (int i = 0; i < 6; i++)
        mem_read_check(target, $urandom_range(255, 0));
    ctl_wait();
  endtask

  // Counter, index and rule writes on the entries that running probes use
  task automatic run_update_traffic();
    start();
    build_tables(24, 4, 2, 6);
    rule_percent   = 70;
    known_percent  = 25;
    probe_percent  = 100;
    credit_percent = 60;
    probe_budget   = 1000000;
    probe_enable   = 1'b1;
    repeat (50) @(negedge clk);
    for (int i = 0; i < 120; i++) begin
      int choice;
      choice = $urandom_range(99, 0);
      if (choice < 40) begin
        counter_command(chance(50) ? CTL_COUNTER_ADD : CTL_COUNTER_REMOVE,
                        key_list[$urandom_range(key_list.size() - 1, 0)]);
      end else if (choice < 55) begin
        logic [KEY_W-1:0] key;
        logic [63:0]      entry;
        int               first;
        int               rows;
        key   = key_list[$urandom_range(key_list.size() - 1, 0)];
        first = $urandom_range(250, 0);
        rows  = chance(15) ? 0 : $urandom_range(5, 1);
        entry = {51'd0, 5'(rows), 8'(first)};
        mem_write(3, index_hash(key), {64'd0, entry});
      end else if (choice < 90) begin
        logic [KEY_W-1:0] keys [$];
        logic [127:0]     rule;
        keys.push_back(key_list[$urandom_range(key_list.size() - 1, 0)]);
        rule = random_slot(keys);
        if (rule[111])
          rule_list.push_back(rule);
        mem_write($urandom_range(5, 4), $urandom_range(120, 0), rule);
      end else begin
        int target;
        target = $urandom_range(5, 0);
        mem_read_check(target, $urandom_range(255, 0));
      end
      if (i == 60)
        credit_percent = 8;
      if (i == 80)
        credit_percent = 100;
      ctl_wait();
      repeat ($urandom_range(30, 0)) @(negedge clk);
    end
    drain();
  endtask

  // Sustained probes at one a cycle with about 1% false positives
  task automatic run_workload();
    int start_cycle;
    start();
    fill_counters(22);
    build_tables(60, 3, 1, 0);
    rule_percent   = 8;
    known_percent  = 4;
    probe_percent  = 100;
    credit_percent = 100;
    cost_check     = 1'b1;
    run_probes(500);
    start_cycle   = cycle;
    window_probes = 0;
    window_open   = 1'b1;
    run_probes(6000);
    window_open = 1'b0;
    $display("FIGURE bank_probes_per_cycle %0.2f", real'(window_probes) / real'(int'(cycle) - start_cycle));
    drain();
  endtask

  // Reset with probes, records and a command in flight
  task automatic run_reset();
    replay_mode  = 1;
    replay_armed = 2;
    start();
    build_tables(12, 5, 2, 4);
    rule_percent   = 70;
    known_percent  = 20;
    probe_percent  = 100;
    credit_percent = 60;
    probe_budget   = 1000000;
    probe_enable   = 1'b1;
    while (replay_mode == 1)
      @(negedge clk);
    credit_percent = 100;
    repeat (40) @(negedge clk);
    reset_bank(3);
    probe_enable = 1'b0;
    repeat (20) @(negedge clk);

    // tables are unknown after a reset, as they are at the top
    clear_tables();
    build_tables(20, 6, 2, 4);
    probe_budget = 1000000;
    probe_enable = 1'b1;
    repeat (200) @(negedge clk);

    // reset during a counter command, during CLEAR and during a row write
    counter_command(CTL_COUNTER_ADD, key_list[0]);
    repeat (10) @(negedge clk);
    reset_bank(1);
    probe_enable = 1'b0;
    ctl_push(CTL_CLEAR, 0, 0, 0);
    repeat (100) @(negedge clk);
    reset_bank(2);
    mem_write(4, 3, {$urandom, $urandom, $urandom, $urandom});
    repeat (5) @(negedge clk);
    reset_bank(2);

    clear_tables();
    build_tables(20, 6, 2, 4);
    credit_percent = 70;
    run_probes(1500);
    drain();

    // replay the first run's inputs after a reset in mid-traffic
    if (replay_probes < 500)
      fail($sformatf("only %0d probes in the recorded cycles", replay_probes));
    probe_budget = 1000000;
    repeat (150) @(negedge clk);
    replay_mode  = 2;
    replay_armed = 2;
    reset_bank(2);
    while (replay_mode == 2)
      @(negedge clk);
    $display("replayed %0d cycles with %0d probes after the reset", REPLAY_CYCLES, replay_probes);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("bloom_bank_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "filter":         run_filter();
      "verify":         run_verify();
      "control":        run_control();
      "update_traffic": run_update_traffic();
      "workload":       run_workload();
      "reset":          run_reset();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(negedge clk);
    $display("%0s: %0d probes, %0d passed, %0d records, %0d commands, %0d cycles",
             test_name, probes_driven, filter_positive, records_received, ctl_completed, cycle);
    finish_run();
  end

  // Watchdog
  initial begin
    #(150_000.0 * period_ns);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
