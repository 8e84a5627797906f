// Per-queue fetch and retired positions
//
// The fetch position is where the scheduler goes on in a queue, written back
// when it finishes a grant. The retired position follows the bursts that have
// ended and is what a rewind returns to; its index is the consumer index that
// software sees.

module bpe_queue_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // scheduler
  input  logic [3:0]   read_queue,
  output logic [15:0]  read_index,
  output logic [13:0]  read_offset,
  input  logic         write_valid,
  input  logic [3:0]   write_queue,
  input  logic [15:0]  write_index,
  input  logic [13:0]  write_offset,

  // retirement from the grant table
  input  logic         retire_valid,
  input  logic [3:0]   retire_queue,
  input  logic [1:0]   retire_mode,
  input  logic [15:0]  retire_index,
  input  logic [13:0]  retire_offset,
  input  logic [15:0]  retire_count,
  input  logic         retire_header_sent,

  input  logic         rewind_execute,

  output logic [255:0] consumer_index
);

  localparam logic [1:0] RETIRE_NORMAL   = 2'd0;
  localparam logic [1:0] RETIRE_UNDERRUN = 2'd2;

  logic [15:0] fetch_index    [16];
  logic [13:0] fetch_offset   [16];
  logic [15:0] retired_index  [16];

  // Retirement, registered on arrival because its fields come late from the
  // grant table. A rewind never executes in the cycle after a burst end, so
  // the update is always in place before the fetch positions copy it.
  logic        retire_valid_q;
  logic [3:0]  retire_queue_q;
  logic [1:0]  retire_mode_q;
  logic [15:0] retire_index_q;
  logic [13:0] retire_offset_q;
  logic [15:0] retire_count_q;
  logic        retire_header_sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      retire_queue_q       <= retire_queue;
      retire_mode_q        <= retire_mode;
      retire_index_q       <= retire_index;
      retire_offset_q      <= retire_offset;
      retire_count_q       <= retire_count;
      retire_header_sent_q <= retire_header_sent;
    end
  end

  // Retired position after a burst
  // A flagged burst leaves it alone. An underrun moves it past the SDUs that
  // went out whole, or back to byte 0 of the first frame's SDU once that
  // frame's header has gone out, because the OLT drops the broken SDU.
  logic        retire_move;
  logic [15:0] retired_index_next;
  logic [13:0] retired_offset_next;

  always_comb begin
    retire_move         = 1'b0;
    retired_index_next  = retire_index_q;
    retired_offset_next = retire_offset_q;
    if (retire_mode_q == RETIRE_NORMAL) begin
      retire_move = 1'b1;
    end else if (retire_mode_q == RETIRE_UNDERRUN && (retire_count_q != 16'd0 || retire_header_sent_q)) begin
      retire_move         = 1'b1;
      retired_index_next  = retired_index[retire_queue_q] + retire_count_q;
      retired_offset_next = 14'd0;
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_queue
    logic fetch_enable;
    logic retired_enable;
    logic fetch_clk;
    logic retired_clk;

    assign fetch_enable   = rewind_execute || (write_valid && write_queue == 4'(q));
    assign retired_enable = retire_valid_q && retire_move && retire_queue_q == 4'(q);

    bpe_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_enable),
      .test_enable (scan_en),
      .gclk        (fetch_clk)
    );

    bpe_clock_gate u_retired_gate (
      .clk         (clk),
      .enable      (retired_enable),
      .test_enable (scan_en),
      .gclk        (retired_clk)
    );

    logic [15:0] fetch_index_q;
    logic [13:0] fetch_offset_q;
    logic [15:0] retired_index_q;
    logic [13:0] retired_offset_q;

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_index_q  <= '0;
        fetch_offset_q <= '0;
      end else if (rewind_execute) begin
        fetch_index_q  <= retired_index_q;
        fetch_offset_q <= retired_offset_q;
      end else begin
        fetch_index_q  <= write_index;
        fetch_offset_q <= write_offset;
      end
    end

    always_ff @(posedge retired_clk or negedge rst_n) begin
      if (!rst_n) begin
        retired_index_q  <= '0;
        retired_offset_q <= '0;
      end else begin
        retired_index_q  <= retired_index_next;
        retired_offset_q <= retired_offset_next;
      end
    end

    assign fetch_index[q]    = fetch_index_q;
    assign fetch_offset[q]   = fetch_offset_q;
    assign retired_index[q]  = retired_index_q;

    assign consumer_index[16*q+:16] = retired_index_q;
  end

  // Fetch position of the grant that the scheduler is offered
  assign read_index  = fetch_index[read_queue];
  assign read_offset = fetch_offset[read_queue];

endmodule
