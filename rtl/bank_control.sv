// ============================================================================
// bank_control.sv -- bank control bus, staging register and table access
// ============================================================================
module bank_control
  import hrs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // control bus
  input  logic              ctl_valid,
  input  logic [2:0]        ctl_op,
  input  logic [10:0]       ctl_addr,
  input  logic [31:0]       ctl_wdata,
  output logic              ctl_done,
  output logic [31:0]       ctl_rdata,

  // shared access fields
  output logic [KEY_W-1:0]  access_key,
  output logic [7:0]        access_row,
  output logic              access_write,
  output logic [127:0]      access_data,

  // counter SRAMs
  output logic              counter_request,
  input  logic              counter_grant,
  output logic [2:0]        counter_enable,
  output logic              counter_hashed,
  output logic              counter_decrement,
  input  logic [2:0][63:0]  counter_rdata,

  // index and rule SRAMs
  output logic              table_request,
  input  logic              table_grant,
  output logic [2:0]        table_enable,
  input  logic [63:0]       index_rdata,
  input  logic [1:0][127:0] rule_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    MODIFY,
    WRITE,
    CAPTURE,
    CLEAR,
    DONE
  } control_state_t;

  control_state_t state;
  logic           command_valid;
  logic [2:0]     command_op;
  logic [10:0]    command_addr;
  logic [31:0]    command_wdata;
  logic [5:0]     target_select;
  logic [5:0]     command_select;
  logic           start;
  logic [5:0]     select;
  logic           granted;
  logic           access;
  logic           finish;
  logic [7:0]     row;
  logic [1:0]     word;
  logic [127:0]   read_data;
  logic           stage_write;
  logic           capture;
  logic [127:0]   staging;
  logic [31:0]    staging_word [4];
  logic [3:0]     staging_enable;
  logic [3:0]     staging_clock;

  // ------------------------------------------------------------------------
  // Control input register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op    <= '0;
      command_addr  <= '0;
      command_wdata <= '0;
    end else begin
      command_valid <= ctl_valid;
      command_op    <= ctl_op;
      command_addr  <= ctl_addr;
      command_wdata <= ctl_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Command decode
  // ------------------------------------------------------------------------
  // select holds one bit per SRAM: counters 0..2, index, rule 0, rule 1.
  // Targets 6 and 7 shift out of the mask, so their commands do nothing.
  assign target_select = 6'b000001 << command_addr[10:8];

  always_comb begin
    case (command_op)
      CTL_MEM_WRITE,
      CTL_MEM_READ       : command_select = target_select;
      CTL_COUNTER_ADD,
      CTL_COUNTER_REMOVE : command_select = 6'b000111;
      CTL_CLEAR          : command_select = 6'b111111;
      default            : command_select = 6'b000000;
    endcase
  end

  assign start       = command_valid & (state == IDLE);
  assign stage_write = start & (command_op == CTL_STAGE_WRITE);
  assign capture     = state == CAPTURE;

  // ------------------------------------------------------------------------
  // Access requests and grants
  // ------------------------------------------------------------------------
  assign counter_request = |select[2:0];
  assign table_request   = |select[5:3];
  assign granted         = (counter_grant | ~counter_request) & (table_grant | ~table_request);
  assign access          = granted & (state inside {READ, MODIFY, WRITE, CLEAR});
  assign access_write    = state inside {MODIFY, WRITE, CLEAR};
  assign access_row      = row;
  assign access_key      = staging[KEY_W-1:0];
  assign access_data     = (state == CLEAR) ? '0 : staging;
  assign counter_enable  = access ? select[2:0] : 3'b000;
  assign table_enable    = access ? select[5:3] : 3'b000;

  // ------------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------------
  // An access is decided here and reaches the SRAM pins a cycle later, from
  // the SRAM input registers. Read data is out two cycles after the decision,
  // and a counter update decides its write-back in that cycle (MODIFY). DONE
  // is the cycle in which the last write is at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      select            <= '0;
      row               <= '0;
      counter_hashed    <= 1'b0;
      counter_decrement <= 1'b0;
    end else begin
      case (state)
        IDLE : begin
          if (command_valid) begin
            select            <= command_select;
            row               <= (command_op == CTL_CLEAR) ? 8'd0 : command_addr[7:0];
            counter_hashed    <= command_op inside {CTL_COUNTER_ADD, CTL_COUNTER_REMOVE};
            counter_decrement <= command_op == CTL_COUNTER_REMOVE;
            if (command_select != '0) begin
              case (command_op)
                CTL_MEM_WRITE : state <= WRITE;
                CTL_CLEAR     : state <= CLEAR;
                default       : state <= READ;
              endcase
            end
          end
        end
        READ : begin
          if (granted) begin
            state <= WAIT;
          end
        end
        WAIT : begin
          state <= counter_hashed ? MODIFY : CAPTURE;
        end
        MODIFY : begin
          state <= DONE;
        end
        WRITE : begin
          if (granted) begin
            state <= DONE;
          end
        end
        CAPTURE : begin
          select <= '0;
          state  <= IDLE;
        end
        CLEAR : begin
          if (granted) begin
            row <= row + 8'd1;
            if (row == 8'hff) begin
              state <= DONE;
            end
          end
        end
        DONE : begin
          select <= '0;
          state  <= IDLE;
        end
        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Done and read data
  // ------------------------------------------------------------------------
  assign finish = (start & (command_select == '0)) | capture | (state == DONE);
  assign word   = command_valid ? command_addr[1:0] : row[1:0];

  // ctl_rdata follows the addressed staging word, which only a command can
  // change, so it holds until the next command.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ctl_done <= 1'b0;
    end else begin
      ctl_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else begin
      ctl_rdata <= staging_word[word];
    end
  end

  // ------------------------------------------------------------------------
  // Staging register
  // ------------------------------------------------------------------------
  assign read_data[63:0]   = ({64{select[0]}} & counter_rdata[0])
                           | ({64{select[1]}} & counter_rdata[1])
                           | ({64{select[2]}} & counter_rdata[2])
                           | ({64{select[3]}} & index_rdata)
                           | ({64{select[4]}} & rule_rdata[0][63:0])
                           | ({64{select[5]}} & rule_rdata[1][63:0]);
  assign read_data[127:64] = ({64{select[4]}} & rule_rdata[0][127:64])
                           | ({64{select[5]}} & rule_rdata[1][127:64]);

  for (genvar w = 0; w < 4; w++) begin : g_staging

    assign staging_enable[w] = ~rst_n | capture | (stage_write & (command_addr[1:0] == 2'(w)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (staging_clock[w])
    );

    logic [31:0] stored;

    always_ff @(posedge staging_clock[w]) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (capture) begin
        stored <= read_data[32*w +: 32];
      end else begin
        stored <= command_wdata;
      end
    end

    assign staging_word[w]     = stored;
    assign staging[32*w +: 32] = stored;

  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  command_while_busy : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) command_valid |-> (state == IDLE)
  ) else $error("bank command arrived before the previous one was done");

  // The counter grant holds while counter_request is high.
  write_back_granted : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) (state == MODIFY) |-> granted
  ) else $error("counter write-back without the grant");

endmodule
