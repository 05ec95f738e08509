// ============================================================================
// hit_collector.sv -- per-tag completion, hit store and result beats
// ============================================================================
module hit_collector
  import hrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,

  // filter results
  input  logic [BANKS-1:0]            result_valid,
  input  logic [BANKS-1:0]            result_pass,
  input  logic [BANKS-1:0][TAG_W-1:0] result_tag,

  // hit records
  input  logic [BANKS-1:0]            link_hit_valid,
  input  logic [BANKS-1:0][HIT_W-1:0] link_hit_data,
  output logic [BANKS-1:0]            collector_hit_credit,

  // tag allocation
  input  logic                        alloc_valid,
  input  logic [TAG_W-1:0]            alloc_tag,
  input  logic [4:0]                  alloc_count,
  input  logic [15:0]                 alloc_handle,
  output logic                        release_valid,

  // result beats
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RES_W-1:0]            res_data,
  output logic                        res_last
);

  localparam int SLOTS        = 5;
  localparam int MAX_MATCHES  = 10;
  localparam int OUT_ENTRIES  = 2;

  // record buffers and arbitration
  logic [BANKS-1:0]                buffer_valid;
  logic [BANKS-1:0][HIT_W-1:0]     buffer_data;
  logic [BANKS-1:0]                buffer_grant;
  logic [BANKS-1:0]                buffer_pop;
  logic [HIT_W-1:0]                granted;
  logic                            take_record;
  logic                            record_enable;
  logic                            record_clk;
  logic                            record_valid;
  logic [HIT_W-1:0]                record;
  logic                            split_done;
  logic [TAG_W-1:0]                split_tag;
  logic [RULE_ID_W-1:0]            split_id;

  // record update
  logic [TAG_W-1:0]                record_tag;
  logic                            record_done;
  logic                            has_first;
  logic                            has_second;
  logic [RULE_ID_W-1:0]            first_id;
  logic [RULE_ID_W-1:0]            second_id;
  logic [3:0]                      filled;
  logic [3:0]                      total;
  logic                            crossing;
  logic                            split;
  logic                            record_update;
  logic [3:0]                      new_count;
  logic                            new_overflow;
  logic                            upper_word;
  logic [2:0]                      first_slot;
  logic [2:0]                      second_slot;
  logic                            write_first;
  logic                            write_second;
  logic [SLOTS-1:0]                slot_enable;
  logic [SLOTS-1:0]                slot_second;
  logic                            done_valid;
  logic [TAG_W-1:0]                done_tag;

  // hit store
  logic                            store_write;
  logic [5:0]                      store_word;
  logic [SLOTS-1:0]                store_enable;
  logic [SLOTS-1:0]                store_second;
  logic [RULE_ID_W-1:0]            store_first_id;
  logic [RULE_ID_W-1:0]            store_second_id;
  logic [63:0]                     store_data;
  logic [63:0]                     store_mask;
  logic                            read_enable;
  logic [5:0]                      read_addr;
  logic [63:0]                     read_data;

  // per-tag tables
  logic [TAGS-1:0][15:0]           handle;
  logic [TAGS-1:0][3:0]            match_count;
  logic [TAGS-1:0]                 overflow;
  logic [TAGS-1:0][4:0]            remaining;

  // release and beats
  logic [TAG_W-1:0]                format_tag;
  logic [1:0]                      beat;
  logic [TAG_W:0]                  pending;
  logic [1:0]                      out_room;
  logic                            take;
  logic                            oldest_done;
  logic [3:0]                      oldest_count;
  logic                            beat_last;
  logic                            issue;
  logic                            arrive;
  logic [1:0]                      arrive_beat;
  logic                            arrive_last;
  logic [3:0]                      arrive_count;
  logic                            arrive_overflow;
  logic [15:0]                     arrive_handle;
  logic [SLOTS-1:0][RULE_ID_W-1:0] read_id;
  logic [2:0][RULE_ID_W-1:0]       hold;
  logic                            hold_enable;
  logic                            hold_clk;
  logic [3:0][RULE_ID_W-1:0]       beat_id;
  logic [3:0]                      first_index;
  logic [RES_W-1:0]                beat_data;
  logic                            out_free;
  logic                            skid_valid;
  logic                            skid_last;
  logic [RES_W-1:0]                skid_data;
  logic                            skid_enable;
  logic                            skid_clk;

  // ==========================================================================
  // Record buffers and arbitration
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    dp_record_fifo #(
      .WIDTH (HIT_W),
      .DEPTH (HIT_CREDITS)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (link_hit_valid[b]),
      .write_data (link_hit_data[b]),
      .head_valid (buffer_valid[b]),
      .head_data  (buffer_data[b]),
      .pop        (buffer_pop[b])
    );
  end

  // No record is taken in the second cycle of a split record, while the
  // record register holds the next one.
  assign take_record = !split && buffer_valid != '0;
  assign buffer_pop = split ? '0 : buffer_grant;

  dp_round_robin #(
    .N (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (buffer_valid),
    .advance (take_record),
    .grant   (buffer_grant)
  );

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | (buffer_data[b] & {HIT_W{buffer_grant[b]}});
    end
  end

  // record register, and what a split record still has to write
  assign record_enable = !split || !rst_n;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record <= '0;
      split_done <= 1'b0;
      split_tag <= '0;
      split_id <= '0;
    end else begin
      record_valid <= take_record;
      record <= granted;
      split_done <= record_done;
      split_tag <= record_tag;
      split_id <= second_id;
    end
  end

  // a credit returns for every record taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collector_hit_credit <= '0;
    end else begin
      collector_hit_credit <= buffer_pop;
    end
  end

  // ==========================================================================
  // Record update
  // ==========================================================================
  assign record_done = record[31];
  assign has_first = record[30:29] != 2'd0;
  assign has_second = record[30];
  assign record_tag = record[28:24];
  assign second_id = record[23:12];
  assign first_id = record[11:0];

  // match count, read and written in this cycle
  assign filled = match_count[record_tag];
  assign total = filled + 4'(has_first) + 4'(has_second);
  assign new_count = (total > 4'(MAX_MATCHES)) ? 4'(MAX_MATCHES) : total;
  assign new_overflow = overflow[record_tag] || total > 4'(MAX_MATCHES);
  assign record_update = record_valid && !split;

  // A two-ID record from slot 4 writes slot 4 now and slot 5 (word 1, slot 0)
  // in the next cycle, from the split registers.
  assign crossing = record_update && has_second && filled == 4'(SLOTS - 1);

  // slots within the word
  assign upper_word = filled >= 4'(SLOTS);
  assign first_slot = upper_word ? 3'(filled - 4'(SLOTS)) : 3'(filled);
  assign second_slot = first_slot + 3'd1;
  assign write_first = has_first && filled < 4'(MAX_MATCHES);
  assign write_second = has_second && filled < 4'(MAX_MATCHES - 1) && filled != 4'(SLOTS - 1);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (split) begin
        slot_enable[s] = s == 0;
        slot_second[s] = s == 0;
      end else begin
        slot_enable[s] = (write_first && first_slot == 3'(s)) || (write_second && second_slot == 3'(s));
        slot_second[s] = write_second && second_slot == 3'(s);
      end
    end
  end

  // The done record counts once its last write is registered, so the hit
  // store holds every ID before the tag can complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split <= 1'b0;
      store_write <= 1'b0;
      store_word <= '0;
      store_enable <= '0;
      store_second <= '0;
      store_first_id <= '0;
      store_second_id <= '0;
      done_valid <= 1'b0;
      done_tag <= '0;
    end else begin
      split <= crossing;
      store_write <= split || (record_valid && slot_enable != '0);
      store_word <= split ? {split_tag, 1'b1} : {record_tag, upper_word};
      store_enable <= slot_enable;
      store_second <= slot_second;
      store_first_id <= first_id;
      store_second_id <= split ? split_id : second_id;
      done_valid <= split ? split_done : record_valid && record_done && !crossing;
      done_tag <= split ? split_tag : record_tag;
    end
  end

  // ==========================================================================
  // Hit store
  // ==========================================================================
  always_comb begin
    store_data = '0;
    store_mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      store_data[RULE_ID_W*s +: RULE_ID_W] = store_second[s] ? store_second_id : store_first_id;
      store_mask[RULE_ID_W*s +: RULE_ID_W] = {RULE_ID_W{store_enable[s]}};
    end
  end

  regfile_64x64 u_store (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (store_write),
    .write_addr   (store_word),
    .write_data   (store_data),
    .write_mask   (store_mask)
  );

  // ==========================================================================
  // Per-tag tables
  // ==========================================================================
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic        allocate;
    logic        handle_enable;
    logic        handle_clk;
    logic [15:0] handle_value;
    logic        match_enable;
    logic        match_clk;
    logic [3:0]  count_value;
    logic        overflow_value;
    logic [3:0]  reject_sum;
    logic [3:0]  rejects;
    logic [4:0]  remaining_value;

    assign allocate = alloc_valid && alloc_tag == TAG_W'(t);

    // packet handle
    assign handle_enable = allocate || !rst_n;

    clock_gate u_handle_gate (
      .clk         (clk),
      .enable      (handle_enable),
      .test_enable (scan_en),
      .gated_clk   (handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      if (!rst_n) begin
        handle_value <= '0;
      end else begin
        handle_value <= alloc_handle;
      end
    end

    // match count and overflow, cleared at allocation
    assign match_enable = allocate || (record_update && record_tag == TAG_W'(t)) || !rst_n;

    clock_gate u_match_gate (
      .clk         (clk),
      .enable      (match_enable),
      .test_enable (scan_en),
      .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
      if (!rst_n || allocate) begin
        count_value <= '0;
        overflow_value <= 1'b0;
      end else begin
        count_value <= new_count;
        overflow_value <= new_overflow;
      end
    end

    // negative filter results this cycle, from up to eight banks
    always_comb begin
      reject_sum = '0;
      for (int b = 0; b < BANKS; b++) begin
        reject_sum = reject_sum + 4'(result_valid[b] && !result_pass[b] && result_tag[b] == TAG_W'(t));
      end
    end

    // probes still to complete, counted down from the allocation
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rejects <= '0;
        remaining_value <= '0;
      end else begin
        rejects <= reject_sum;
        if (allocate) begin
          remaining_value <= alloc_count;
        end else begin
          remaining_value <= remaining_value - 5'(rejects) - 5'(done_valid && done_tag == TAG_W'(t));
        end
      end
    end

    assign handle[t] = handle_value;
    assign match_count[t] = count_value;
    assign overflow[t] = overflow_value;
    assign remaining[t] = remaining_value;
  end

  // ==========================================================================
  // Release of the oldest tag
  // ==========================================================================
  assign take = res_valid && res_ready;
  assign oldest_done = pending != '0 && remaining[format_tag] == '0;
  assign oldest_count = match_count[format_tag];
  assign beat_last = beat == 2'd2 || (beat == 2'd1 && oldest_count < 4'd8) || (beat == 2'd0 && oldest_count < 4'd4);

  // The store is read whether or not the beat can issue, so res_ready only
  // reaches registers. Beat 2 needs no read.
  assign read_enable = oldest_done && beat != 2'd2;
  assign read_addr = {format_tag, beat[0]};
  assign issue = oldest_done && (out_room != '0 || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_tag <= '0;
      beat <= '0;
      pending <= '0;
      out_room <= 2'(OUT_ENTRIES);
      arrive <= 1'b0;
      arrive_beat <= '0;
      arrive_last <= 1'b0;
      arrive_count <= '0;
      arrive_overflow <= 1'b0;
      arrive_handle <= '0;
    end else begin
      if (issue) begin
        beat <= beat_last ? 2'd0 : beat + 2'd1;
        format_tag <= format_tag + TAG_W'(beat_last);
      end
      pending <= pending + (TAG_W + 1)'(alloc_valid) - (TAG_W + 1)'(issue && beat_last);
      out_room <= out_room - 2'(issue) + 2'(take);
      arrive <= issue;
      arrive_beat <= beat;
      arrive_last <= beat_last;
      arrive_count <= oldest_count;
      arrive_overflow <= overflow[format_tag];
      arrive_handle <= handle[format_tag];
    end
  end

  // ==========================================================================
  // Beat formatting
  // ==========================================================================
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_id[s] = read_data[RULE_ID_W*s +: RULE_ID_W];
    end
  end

  // Beat 0 takes IDs 0 to 2 from word 0. Beat 1 takes IDs 3 and 4 held from
  // word 0 and IDs 5 and 6 from word 1. Beat 2 takes IDs 7 to 9 held from
  // word 1.
  always_comb begin
    case (arrive_beat)
      2'd0: begin
        beat_id[0] = read_id[0];
        beat_id[1] = read_id[1];
        beat_id[2] = read_id[2];
        beat_id[3] = '0;
        first_index = 4'd0;
      end
      2'd1: begin
        beat_id[0] = hold[0];
        beat_id[1] = hold[1];
        beat_id[2] = read_id[0];
        beat_id[3] = read_id[1];
        first_index = 4'd3;
      end
      default: begin
        beat_id[0] = hold[0];
        beat_id[1] = hold[1];
        beat_id[2] = hold[2];
        beat_id[3] = '0;
        first_index = 4'd7;
      end
    endcase
    for (int k = 0; k < 4; k++) begin
      if (arrive_count <= first_index + 4'(k)) begin
        beat_id[k] = '0;
      end
    end
  end

  always_comb begin
    beat_data = {arrive_beat, 14'd0, beat_id[3], beat_id[2], beat_id[1], beat_id[0]};
    if (arrive_beat == 2'd0) begin
      beat_data[61:36] = {arrive_handle, arrive_count, arrive_overflow, 5'd0};
    end
  end

  // slots not yet sent, kept for the next beat
  assign hold_enable = (arrive && arrive_beat != 2'd2) || !rst_n;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold[2] <= read_id[4];
      hold[1] <= (arrive_beat == 2'd0) ? read_id[4] : read_id[3];
      hold[0] <= (arrive_beat == 2'd0) ? read_id[3] : read_id[2];
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  // The skid register takes a beat that arrives while the result register
  // waits for res_ready. The output register has no clock gate, to keep the
  // port registers on the ungated tree.
  assign out_free = !res_valid || res_ready;
  assign skid_enable = arrive || !rst_n;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_last <= arrive_last;
      skid_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
      skid_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (out_free) begin
        res_valid <= skid_valid || arrive;
        res_last <= skid_valid ? skid_last : arrive_last;
        res_data <= skid_valid ? skid_data : beat_data;
        skid_valid <= skid_valid && arrive;
      end else begin
        skid_valid <= skid_valid || arrive;
      end
      release_valid <= take && res_last;
    end
  end

endmodule
