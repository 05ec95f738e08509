// ============================================================================
// control_engine.sv -- register map, commands and table clear
// ============================================================================
module control_engine
  import hrs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // APB request, held while apb_req is high
  input  logic                  apb_req,
  input  logic                  apb_req_write,
  input  logic [15:0]           apb_req_addr,
  input  logic [31:0]           apb_req_wdata,
  output logic                  core_ack,
  output logic [31:0]           core_ack_rdata,
  output logic                  core_ack_error,
  input  logic                  apb_core_running,

  // trie table ports
  output logic [3:0]            src_table_read,
  output logic [3:0]            src_table_write,
  output logic [3:0]            dst_table_read,
  output logic [3:0]            dst_table_write,
  output logic [10:0]           table_row,
  output logic [38:0]           table_wdata,
  output logic                  table_busy,
  input  logic [38:0]           src_table_rdata,
  input  logic [38:0]           dst_table_rdata,

  // bank control bus
  output logic [BANKS-1:0]      ctl_valid,
  output logic [2:0]            ctl_op,
  output logic [10:0]           ctl_addr,
  output logic [31:0]           ctl_wdata,
  input  logic [BANKS-1:0]      ctl_done,
  input  logic [BANKS-1:0][31:0] ctl_rdata,

  // header admission
  output logic                  stage_enable
);

  localparam logic [2:0] REG_CTRL   = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_ADDR   = 3'd2;
  localparam logic [2:0] REG_CMD    = 3'd3;

  localparam int TRIE_ROWS = 2048;

  typedef enum logic [2:0] {
    STATE_RELEASE,
    STATE_IDLE,
    STATE_TRIE_ACCESS,
    STATE_TRIE_DATA,
    STATE_BANK_ISSUE,
    STATE_BANK_WAIT
  } state_t;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  state_t              state;
  logic                request;
  logic                abandoned;
  logic                port_running;
  logic                port_saw_reset;
  logic                request_dropped;

  logic                ctrl_enable;
  logic                status_core_reset;
  logic                status_cmd_error;
  logic [10:0]         addr_row;
  logic [2:0]          addr_target;
  logic                addr_field;
  logic [3:0][31:0]    data;

  logic [3:0]          command_op;
  logic [2:0]          command_bank;
  logic [2:0]          step;

  logic                trie_clear;
  logic                bank_clear_start;
  logic [BANKS-1:0]    bank_cleared;
  logic                clear_busy;

  logic [1:0][3:0]     table_read_strobe;
  logic [1:0][3:0]     table_write_strobe;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  // It resets to a high request, so that nothing in the engine counts a low
  // of req that it has not sampled.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (request)
  );

  // APB port's view of the core reset
  // After a core reset the engine takes no request until it has seen the
  // APB port's copy of its reset catcher low and then high again. A short
  // reset ends here within eight clk cycles, while the port sees it two or
  // three pclk edges after rst_n falls, and could raise a request in between
  // for an access that it then ends with apb_pslverr. The port holds req low
  // in every pclk cycle in which the copy is low, so such a request has
  // fallen before the copy rises again, and a request seen after that was
  // raised once the port had left the reset. The port may raise it at the
  // edge at which the copy rises, and the two synchronizers carry the two
  // levels independently, so the engine never needs one level to hold at the
  // edge at which it sees the other. The low that the engine sees belongs to
  // its own reset because rst_n stays high for five pclk edges between two
  // pulses (interface description, section 6.1): the copy has risen after
  // one reset before the engine leaves the next.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_port_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_core_running),
    .q     (port_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_saw_reset <= 1'b0;
    end else if (!port_running) begin
      port_saw_reset <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  logic        offset_mapped;
  logic [2:0]  offset_index;
  logic        data_select;
  logic [1:0]  data_word;
  logic [3:0]  request_op;
  logic        request_is_command;
  logic        op_trie;
  logic        op_bank_table;
  logic        command_bad;
  logic [31:0] read_value;

  assign offset_mapped      = (apb_req_addr[15:5] == '0) && (apb_req_addr[1:0] == 2'b00);
  assign offset_index       = apb_req_addr[4:2];
  assign data_select        = offset_index[2];
  assign data_word          = offset_index[1:0];
  assign request_op         = apb_req_wdata[3:0];
  assign request_is_command = apb_req_write && (offset_index == REG_CMD);
  assign op_trie            = (request_op == CMD_TRIE_WRITE) || (request_op == CMD_TRIE_READ);
  assign op_bank_table      = (request_op == CMD_BANK_WRITE) || (request_op == CMD_BANK_READ);

  // bad op or target
  always_comb begin
    command_bad = 1'b0;
    if ((request_op < CMD_TRIE_WRITE) || (request_op > CMD_COUNTER_REMOVE)) begin
      command_bad = 1'b1;
    end
    if (op_trie && addr_target[2]) begin
      command_bad = 1'b1;
    end
    if (op_bank_table && (addr_target > TARGET_RULE1)) begin
      command_bad = 1'b1;
    end
  end

  // register read value
  always_comb begin
    read_value = '0;
    if (data_select) begin
      read_value = data[data_word];
    end else begin
      case (offset_index)
        REG_CTRL: begin
          read_value[0] = ctrl_enable;
        end
        REG_STATUS: begin
          read_value[2:0] = {status_cmd_error, status_core_reset, clear_busy};
        end
        REG_ADDR: begin
          read_value[15:0] = {addr_field, addr_target, 1'b0, addr_row};
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bank command steps
  // --------------------------------------------------------------------------
  // A bank write stages all four words and then writes the row, also for a
  // 64-bit target. A bank read reads the row and then all four staging words,
  // whose upper two the bank zeroes for a 64-bit target. A counter command
  // stages its key in word 0.
  logic       step_last;
  logic [2:0] step_op;
  logic [1:0] step_word;
  logic       step_memory;

  always_comb begin
    step_last   = (step == 3'd4);
    step_op     = CTL_STAGE_WRITE;
    step_word   = step[1:0];
    step_memory = 1'b0;
    case (command_op)
      CMD_BANK_WRITE: begin
        if (step == 3'd4) begin
          step_op     = CTL_MEM_WRITE;
          step_memory = 1'b1;
        end
      end
      CMD_BANK_READ: begin
        step_word = step[1:0] - 2'd1;
        if (step == 3'd0) begin
          step_op     = CTL_MEM_READ;
          step_memory = 1'b1;
        end else begin
          step_op     = CTL_STAGE_READ;
        end
      end
      default: begin
        step_last = (step == 3'd1);
        if (step == 3'd1) begin
          step_op = (command_op == CMD_COUNTER_ADD) ? CTL_COUNTER_ADD : CTL_COUNTER_REMOVE;
        end
      end
    endcase
  end

  logic bank_done;

  assign bank_done = ctl_done[command_bank];

  // --------------------------------------------------------------------------
  // Command and access sequencer
  // --------------------------------------------------------------------------
  // The core reset leaves core_ack_rdata and core_ack_error as they are. The
  // APB port can still take them for two pclk edges after the reset has
  // dropped core_ack, so the reset must not change them under the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= STATE_RELEASE;
      abandoned          <= 1'b0;
      request_dropped    <= 1'b1;
      core_ack           <= 1'b0;
      ctrl_enable        <= 1'b0;
      status_core_reset  <= 1'b1;
      status_cmd_error   <= 1'b0;
      addr_row           <= '0;
      addr_target        <= '0;
      addr_field         <= 1'b0;
      data               <= '0;
      command_op         <= '0;
      command_bank       <= '0;
      step               <= '0;
      table_read_strobe  <= '0;
      table_write_strobe <= '0;
      table_row          <= '0;
      table_busy         <= 1'b0;
      ctl_valid          <= '0;
      ctl_op             <= '0;
      ctl_addr           <= '0;
      ctl_wdata          <= '0;
      trie_clear         <= 1'b1;
      bank_clear_start   <= 1'b1;
    end else begin
      table_read_strobe  <= '0;
      table_write_strobe <= '0;
      table_busy         <= 1'b0;
      ctl_valid          <= '0;

      // trie clear, every row of all eight SRAMs
      if (trie_clear) begin
        table_write_strobe <= '1;
        table_busy         <= 1'b1;
        if (table_busy) begin
          table_row <= table_row + 11'd1;
          if (table_row == 11'(TRIE_ROWS - 1)) begin
            table_write_strobe <= '0;
            table_busy         <= 1'b0;
            trie_clear         <= 1'b0;
          end
        end
      end

      // bank clear, broadcast once
      if (bank_clear_start) begin
        ctl_valid        <= '1;
        ctl_op           <= CTL_CLEAR;
        bank_clear_start <= 1'b0;
      end

      // A request that falls during a command was ended by an APB reset.
      if (!request) begin
        abandoned <= 1'b1;
      end

      case (state)
        // The engine leaves once it has seen the synchronized request low at
        // this edge or at any edge since STATE_IDLE last saw it high, and
        // has seen the APB port's copy low since the reset and high at this
        // edge. After a core reset no request of the engine's is left to
        // wait for, so request_dropped resets to 1.
        STATE_RELEASE: begin
          if (!request) begin
            core_ack        <= 1'b0;
            request_dropped <= 1'b1;
          end
          if ((request_dropped || !request) && port_saw_reset && port_running) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (request) begin
            request_dropped <= 1'b0;
            core_ack_rdata <= '0;
            core_ack_error <= 1'b0;
            if (!offset_mapped) begin
              core_ack_error <= 1'b1;
              core_ack       <= 1'b1;
              state          <= STATE_RELEASE;
            end else if (!apb_req_write) begin
              core_ack_rdata <= read_value;
              core_ack       <= 1'b1;
              state          <= STATE_RELEASE;
            end else if (!request_is_command) begin
              if (data_select) begin
                data[data_word] <= apb_req_wdata;
              end
              case (offset_index)
                REG_CTRL: begin
                  ctrl_enable <= apb_req_wdata[0];
                end
                REG_STATUS: begin
                  status_core_reset <= status_core_reset & ~apb_req_wdata[1];
                  status_cmd_error  <= status_cmd_error & ~apb_req_wdata[2];
                end
                REG_ADDR: begin
                  addr_row    <= apb_req_wdata[10:0];
                  addr_target <= apb_req_wdata[14:12];
                  addr_field  <= apb_req_wdata[15];
                end
                default: begin
                end
              endcase
              core_ack <= 1'b1;
              state    <= STATE_RELEASE;
            end else if (!clear_busy) begin
              command_op   <= request_op;
              command_bank <= apb_req_wdata[6:4];
              step         <= '0;
              if (command_bad) begin
                status_cmd_error <= 1'b1;
                core_ack_error   <= 1'b1;
                core_ack         <= 1'b1;
                state            <= STATE_RELEASE;
              end else if (op_trie) begin
                table_read_strobe[addr_field][addr_target[1:0]]  <= (request_op == CMD_TRIE_READ);
                table_write_strobe[addr_field][addr_target[1:0]] <= (request_op == CMD_TRIE_WRITE);
                table_row                                         <= addr_row;
                table_busy                                        <= 1'b1;
                state                                             <= STATE_TRIE_ACCESS;
              end else begin
                state <= STATE_BANK_ISSUE;
              end
            end
          end
        end

        STATE_TRIE_ACCESS: begin
          if (command_op == CMD_TRIE_READ) begin
            state <= STATE_TRIE_DATA;
          end else begin
            core_ack <= request && !abandoned;
            state    <= (request && !abandoned) ? STATE_RELEASE : STATE_IDLE;
          end
        end

        STATE_TRIE_DATA: begin
          data[0]  <= addr_field ? dst_table_rdata[31:0] : src_table_rdata[31:0];
          data[1]  <= {25'd0, addr_field ? dst_table_rdata[38:32] : src_table_rdata[38:32]};
          data[2]  <= '0;
          data[3]  <= '0;
          core_ack <= request && !abandoned;
          state    <= (request && !abandoned) ? STATE_RELEASE : STATE_IDLE;
        end

        STATE_BANK_ISSUE: begin
          ctl_valid[command_bank] <= 1'b1;
          ctl_op                  <= step_op;
          ctl_addr                <= step_memory ? {addr_target, addr_row[7:0]} : {9'd0, step_word};
          ctl_wdata               <= data[step_word];
          state                   <= STATE_BANK_WAIT;
        end

        STATE_BANK_WAIT: begin
          if (bank_done) begin
            if (step_op == CTL_STAGE_READ) begin
              data[step_word] <= ctl_rdata[command_bank];
            end
            step <= step + 3'd1;
            if (step_last) begin
              core_ack <= request && !abandoned;
              state    <= (request && !abandoned) ? STATE_RELEASE : STATE_IDLE;
            end else begin
              state <= STATE_BANK_ISSUE;
            end
          end
        end

        default: begin
          state <= STATE_RELEASE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bank clear completion
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cleared <= '0;
    end else begin
      bank_cleared <= bank_cleared | ctl_done;
    end
  end

  assign clear_busy = trie_clear || (bank_cleared != '1);

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign src_table_read  = table_read_strobe[0];
  assign src_table_write = table_write_strobe[0];
  assign dst_table_read  = table_read_strobe[1];
  assign dst_table_write = table_write_strobe[1];

  // The clear writes zeros while software may already load DATA.
  assign table_wdata = {data[1][6:0], data[0]} & {39{~trie_clear}};

  assign stage_enable = ctrl_enable & ~clear_busy;

endmodule
