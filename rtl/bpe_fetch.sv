// Fetch issuer: turns frames into AXI reads and reserves their ring words
//
// The head of the fragment FIFO is the frame in progress and is updated in
// place. Each cycle one read is sized: it runs to the end of the frame if
// that comes before the next 256-byte boundary, else to the boundary. Both
// candidates, with their beat counts and ring reservations, are formed in
// parallel and one compare picks them, because a read may issue every cycle.
// The reservation counts the ring words that the read completes, tracked
// through the byte position of the grant's ring area modulo 16.

module bpe_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // fragment FIFO
  input  logic         fragment_valid,
  output logic         fragment_ready,
  input  logic [31:0]  fragment_address,
  input  logic [13:0]  fragment_bytes,
  input  logic [15:0]  fragment_port,
  input  logic         fragment_lf,
  input  logic         fragment_end,

  // AXI master
  output logic         payload_request_valid,
  input  logic         payload_request_ready,
  output logic [31:4]  payload_request_address,
  output logic [4:0]   payload_request_beats,

  // realign unit
  output logic         realign_cmd_valid,
  input  logic         realign_cmd_ready,
  output logic         realign_cmd_end,
  output logic [4:0]   realign_cmd_beats,
  output logic [3:0]   realign_cmd_offset,
  output logic [8:0]   realign_cmd_bytes,
  output logic         realign_cmd_header,
  output logic [13:0]  realign_cmd_pli,
  output logic [15:0]  realign_cmd_port,
  output logic         realign_cmd_lf,
  output logic         realign_cmd_frame_end,

  // ring pointers
  input  logic [10:0]  ring_read_pointer,
  output logic [10:0]  ring_reserve_pointer,

  // rewind and burst progress
  input  logic         rewind_request,
  input  logic         rewind_execute,
  input  logic [4:0]   continue_grants,
  input  logic         underrun_seen,
  input  logic         burst_done
);

  localparam int DEPTH = 4;

  // Fragment FIFO, head at entry 0
  logic        entry_valid_q   [DEPTH];
  logic [31:0] entry_address_q [DEPTH];
  logic [13:0] entry_left_q    [DEPTH];
  logic [13:0] entry_pli_q     [DEPTH];
  logic [15:0] entry_port_q    [DEPTH];
  logic        entry_lf_q      [DEPTH];
  logic        entry_end_q     [DEPTH];
  logic        entry_header_q  [DEPTH];

  assign fragment_ready = !entry_valid_q[DEPTH-1];

  // Grant in progress
  logic [3:0]  area_position_q;
  logic        grant_read_q;
  logic [5:0]  grants_passed_q;
  logic [10:0] reserve_q;

  // During a rewind only frames of a grant of a committed burst go on, until
  // the flush is done.
  logic allowed;

  assign allowed = !rewind_execute &&
                   (!rewind_request || (!underrun_seen && (grants_passed_q < 6'(continue_grants))));

  // Candidate reads
  logic [31:0] address;
  logic [13:0] left;
  logic [8:0]  boundary_bytes;
  logic        rest_fits;
  logic [4:0]  rest_beats;
  logic [4:0]  boundary_beats;
  logic [3:0]  header_bytes;
  logic [1:0]  padding;
  logic [9:0]  rest_span;
  logic [9:0]  boundary_span;
  logic [4:0]  rest_words;
  logic [4:0]  boundary_words;
  logic        open_word;

  assign address        = entry_address_q[0];
  assign left           = entry_left_q[0];
  assign boundary_bytes = 9'd256 - 9'(address[7:0]);
  assign rest_fits      = left <= 14'(boundary_bytes);
  assign rest_beats     = 5'((10'(address[3:0]) + 10'(left[8:0]) + 10'd15) >> 4);
  assign boundary_beats = 5'd16 - 5'(address[7:4]);
  assign header_bytes   = entry_header_q[0] ? 4'd8 : 4'd0;
  assign padding        = 2'd0 - entry_pli_q[0][1:0];
  assign open_word      = (area_position_q != 4'd0);

  assign rest_span      = 10'(area_position_q) + 10'(header_bytes) + 10'(left[8:0]) + 10'(padding);
  assign boundary_span  = 10'(area_position_q) + 10'(header_bytes) + 10'(boundary_bytes);
  assign rest_words     = 5'((rest_span + 10'd15) >> 4) - 5'(open_word);
  assign boundary_words = 5'((boundary_span + 10'd15) >> 4) - 5'(open_word);

  // Ring room, RP + k - DP <= 1024
  logic [10:0] ring_used;
  logic [10:0] ring_room;
  logic        rest_room;
  logic        boundary_room;

  assign ring_used     = reserve_q - ring_read_pointer;
  assign ring_room     = 11'd1024 - ring_used;
  assign rest_room     = 11'(rest_words) <= ring_room;
  assign boundary_room = 11'(boundary_words) <= ring_room;

  // Head entry kinds
  logic head_valid;
  logic head_end;
  logic head_empty;
  logic head_frame;

  assign head_valid = entry_valid_q[0] && allowed;
  assign head_end   = head_valid && entry_end_q[0];
  assign head_empty = head_valid && !entry_end_q[0] && (left == 14'd0);
  assign head_frame = head_valid && !entry_end_q[0] && (left != 14'd0);

  // Issue
  logic read_ready;
  logic issue;
  logic end_push;
  logic pop;
  logic [4:0] reserve_words;
  logic [3:0] span_end;

  assign read_ready = head_frame && realign_cmd_ready && (rest_fits ? rest_room : boundary_room);
  assign issue      = read_ready && payload_request_ready;
  assign end_push   = head_end && grant_read_q && realign_cmd_ready;
  assign pop        = (issue && rest_fits) || head_empty || end_push || (head_end && !grant_read_q);

  assign reserve_words = rest_fits ? rest_words : boundary_words;
  assign span_end      = rest_fits ? rest_span[3:0] : boundary_span[3:0];

  assign payload_request_valid   = read_ready;
  assign payload_request_address = address[31:4];
  assign payload_request_beats   = rest_fits ? rest_beats : boundary_beats;

  assign realign_cmd_valid     = issue || end_push;
  assign realign_cmd_end       = head_end;
  assign realign_cmd_beats     = payload_request_beats;
  assign realign_cmd_offset    = address[3:0];
  assign realign_cmd_bytes     = rest_fits ? left[8:0] : boundary_bytes;
  assign realign_cmd_header    = entry_header_q[0];
  assign realign_cmd_pli       = entry_pli_q[0];
  assign realign_cmd_port      = entry_port_q[0];
  assign realign_cmd_lf        = entry_lf_q[0];
  assign realign_cmd_frame_end = rest_fits;

  assign ring_reserve_pointer = reserve_q;

  // Grant state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_position_q <= '0;
      grant_read_q    <= 1'b0;
      grants_passed_q <= '0;
      reserve_q       <= '0;
    end else if (rewind_execute) begin
      area_position_q <= '0;
      grant_read_q    <= 1'b0;
      grants_passed_q <= '0;
    end else begin
      if (issue) begin
        area_position_q <= span_end;
        grant_read_q    <= 1'b1;
        reserve_q       <= reserve_q + 11'(reserve_words);
      end else if (head_end && pop) begin
        area_position_q <= '0;
        grant_read_q    <= 1'b0;
      end
      grants_passed_q <= grants_passed_q + 6'(head_end && pop) - 6'(burst_done);
    end
  end

  // FIFO moves
  // A push goes to the first free entry after this cycle's pop; a partial
  // read rewrites the head in place. That entry loads the scheduler's
  // fields in every cycle and only its valid bit waits for the push, because
  // the push comes late in the scheduler's fit cycle.
  logic [2:0] count;
  logic       push;

  always_comb begin
    count = 3'd0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + 3'(entry_valid_q[e]);
    end
  end

  assign push = fragment_valid && fragment_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam int NEXT = (e + 1) % DEPTH;

    logic write_here;
    logic load_here;
    logic shift_here;
    logic advance_here;

    // the entry after this cycle's pop, with both cases formed ahead of pop
    assign load_here    = pop ? (count == 3'(e + 1)) : (count == 3'(e));
    assign write_here   = push && load_here;
    assign shift_here   = pop && (e != DEPTH - 1) && entry_valid_q[NEXT];
    assign advance_here = (e == 0) && issue && !rest_fits;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[e] <= 1'b0;
      end else if (rewind_execute) begin
        entry_valid_q[e] <= 1'b0;
      end else if (write_here) begin
        entry_valid_q[e] <= 1'b1;
      end else if (pop) begin
        entry_valid_q[e] <= (e != DEPTH - 1) && entry_valid_q[NEXT];
      end
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        entry_address_q[e] <= fragment_address;
        entry_left_q[e]    <= fragment_bytes;
        entry_pli_q[e]     <= fragment_bytes;
        entry_port_q[e]    <= fragment_port;
        entry_lf_q[e]      <= fragment_lf;
        entry_end_q[e]     <= fragment_end;
        entry_header_q[e]  <= 1'b1;
      end else if (shift_here) begin
        entry_address_q[e] <= entry_address_q[NEXT];
        entry_left_q[e]    <= entry_left_q[NEXT];
        entry_pli_q[e]     <= entry_pli_q[NEXT];
        entry_port_q[e]    <= entry_port_q[NEXT];
        entry_lf_q[e]      <= entry_lf_q[NEXT];
        entry_end_q[e]     <= entry_end_q[NEXT];
        entry_header_q[e]  <= entry_header_q[NEXT];
      end else if (advance_here) begin
        entry_address_q[e] <= {address[31:8] + 24'd1, 8'd0};
        entry_left_q[e]    <= left - 14'(boundary_bytes);
        entry_header_q[e]  <= 1'b0;
      end
    end
  end

endmodule
