// ============================================================================
// verify_queue.sv -- passed probes waiting for verification
// ============================================================================
module verify_queue #(
  parameter int VQ_DEPTH = hrs_pkg::VQ_DEPTH
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // write from the filter
  input  logic                                            write,
  input  logic                                            push,
  input  logic [hrs_pkg::PROBE_W-1:hrs_pkg::PROBE_TAG_LSB] write_probe,
  input  logic [7:0]                                      write_index_hash,

  // index read
  output logic                                            index_ready,
  output logic [7:0]                                      index_hash,
  input  logic                                            index_take,

  // head under verification
  output logic [hrs_pkg::PROBE_W-1:hrs_pkg::PROBE_TAG_LSB] head_probe,
  input  logic                                            head_release
);

  localparam int PROBE_W   = hrs_pkg::PROBE_W - hrs_pkg::PROBE_TAG_LSB;
  localparam int ENTRY_W   = PROBE_W + 8;
  localparam int POINTER_W = $clog2(VQ_DEPTH);
  localparam int COUNT_W   = $clog2(VQ_DEPTH + 1);

  logic [ENTRY_W-1:0]   entry [VQ_DEPTH];
  logic [VQ_DEPTH-1:0]  entry_enable;
  logic [VQ_DEPTH-1:0]  entry_clock;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] index_pointer;
  logic [POINTER_W-1:0] head_pointer;
  logic [POINTER_W-1:0] head_after;
  logic [POINTER_W-1:0] head_next;
  logic [COUNT_W-1:0]   waiting;
  logic [COUNT_W-1:0]   occupied;

  function automatic logic [POINTER_W-1:0] next(input logic [POINTER_W-1:0] pointer);
    next = (pointer == POINTER_W'(VQ_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // count step with the late push as the last select
  function automatic logic [COUNT_W-1:0] step(
    input logic [COUNT_W-1:0] count,
    input logic               up,
    input logic               down
  );
    logic [COUNT_W-1:0] kept;
    logic [COUNT_W-1:0] raised;
    kept   = down ? count - 1'b1 : count;
    raised = down ? count : count + 1'b1;
    step   = up ? raised : kept;
  endfunction

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  for (genvar j = 0; j < VQ_DEPTH; j++) begin : g_entry

    assign entry_enable[j] = ~rst_n | (write & (write_pointer == POINTER_W'(j)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[j])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clock[j]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {write_index_hash, write_probe};
      end
    end

    assign entry[j] = stored;

  end

  // ------------------------------------------------------------------------
  // Pointers and counts
  // ------------------------------------------------------------------------
  // waiting counts entries not yet indexed, occupied all entries held
  // head_after holds next(head_pointer), which keeps the incrementer off the
  // select of the head copy.
  assign head_next = head_release ? head_after : head_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      index_pointer <= '0;
      head_pointer  <= '0;
      head_after    <= POINTER_W'(1);
      waiting       <= '0;
      occupied      <= '0;
    end else begin
      if (push) begin
        write_pointer <= next(write_pointer);
      end
      if (index_take) begin
        index_pointer <= next(index_pointer);
      end
      if (head_release) begin
        head_after <= next(head_after);
      end
      head_pointer <= head_next;
      waiting      <= step(waiting, push, index_take);
      occupied     <= step(occupied, push, head_release);
    end
  end

  // ------------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------------
  assign index_ready = waiting != '0;
  assign index_hash  = entry[index_pointer][ENTRY_W-1 -: 8];

  // head register
  // The rule compare starts from this copy of the head entry, reloaded every
  // cycle from the slot that is the head in the next cycle. A probe is
  // written at least two cycles before its first compare, so the copy holds
  // it by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_probe <= '0;
    end else begin
      head_probe <= entry[head_next][PROBE_W-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  // A probe in the filter holds a crossbar credit, so its tail slot is free.
  queue_overflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) write |-> (occupied < COUNT_W'(VQ_DEPTH))
  ) else $error("verify queue overflow");

endmodule
