// ============================================================================
// dp_lane_fifo.sv -- probe lane FIFO behind its head register
// ============================================================================
module dp_lane_fifo #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             almost_full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [PTR_W-1:0]   write_next;
  logic [PTR_W-1:0]   read_next;
  logic [COUNT_W-1:0] count_written;
  logic [COUNT_W-1:0] count_popped;
  logic [COUNT_W-1:0] count_idle;
  logic               refill_idle;
  logic               refill;

  // occupancy, head register excluded
  assign full = count == COUNT_W'(DEPTH);
  assign almost_full = count >= COUNT_W'(DEPTH - 1);

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    assign enable = (write && write_ptr == PTR_W'(i)) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[i] = value;
  end

  // head register, refilled from the oldest entry
  assign refill_idle = !head_valid && count != '0;
  assign refill = pop ? count != '0 : refill_idle;

  // The head register takes a load multiplexer instead of a clock gate,
  // because its enable follows the grant late in the cycle and a gate needs
  // its enable ahead of the clock tree below it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (refill) begin
      head_data <= entry[read_ptr];
    end
  end

  // Pop comes late from the crossbar, so the next states with and without it
  // are formed ahead and pop only selects between them.
  assign write_next = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_next = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign count_written = count + COUNT_W'(write);
  assign count_popped = (count != '0) ? count_written - 1'b1 : count_written;
  assign count_idle = refill_idle ? count_written - 1'b1 : count_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_next;
      end
      if (refill) begin
        read_ptr <= read_next;
      end
      count <= pop ? count_popped : count_idle;
      head_valid <= pop ? count != '0 : head_valid || count != '0;
    end
  end

endmodule
