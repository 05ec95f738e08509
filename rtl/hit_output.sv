// ============================================================================
// hit_output.sv -- hit record FIFO sent against collector credits
// ============================================================================
module hit_output
  import hrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  // records from the verify engine
  input  logic                             record_write,
  input  logic                             record_push,
  input  logic [HIT_W-1:0]                 record,
  output logic [$clog2(HIT_CREDITS+2)-1:0] record_space,

  // hit port
  output logic                             hit_valid,
  output logic [HIT_W-1:0]                 hit_data,
  input  logic                             hit_credit
);

  // One entry for every record the collector can hold, and one more because
  // the verify engine keeps room for a row at the SRAM input registers too.
  localparam int DEPTH     = HIT_CREDITS + 1;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [HIT_W-1:0]     entry [DEPTH];
  logic [DEPTH-1:0]     entry_enable;
  logic [DEPTH-1:0]     entry_clock;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   credits;
  logic                 hit_credit_q;
  logic                 send;
  logic [COUNT_W-1:0]   count_kept;
  logic [COUNT_W-1:0]   count_pushed;

  function automatic logic [POINTER_W-1:0] next(input logic [POINTER_W-1:0] pointer);
    next = (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  // Every compare result is written in the tail slot, and record_push keeps
  // it. The verify engine stalls so that the tail slot is always free.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry

    assign entry_enable[j] = ~rst_n | (record_write & (write_pointer == POINTER_W'(j)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[j])
    );

    logic [HIT_W-1:0] stored;

    always_ff @(posedge entry_clock[j]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= record;
      end
    end

    assign entry[j] = stored;

  end

  // ------------------------------------------------------------------------
  // Send against credits
  // ------------------------------------------------------------------------
  assign send         = (count != '0) & (credits != '0);
  assign record_space = COUNT_W'(DEPTH) - count;

  // record_push comes late from the rule compare, so it only selects
  assign count_kept   = count - COUNT_W'(send);
  assign count_pushed = count + 1'b1 - COUNT_W'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= COUNT_W'(HIT_CREDITS);
      hit_credit_q  <= 1'b0;
      hit_data      <= '0;
    end else begin
      if (record_push) begin
        write_pointer <= next(write_pointer);
      end
      if (send) begin
        read_pointer <= next(read_pointer);
      end
      count        <= record_push ? count_pushed : count_kept;
      credits      <= credits + COUNT_W'(hit_credit_q) - COUNT_W'(send);
      hit_credit_q <= hit_credit;
      hit_data     <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= send;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  hit_fifo_overflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) record_write |-> (count < COUNT_W'(DEPTH))
  ) else $error("hit FIFO overflow");

endmodule
