// Scheduler: fits a queue's SDUs into the earliest accepted grant
//
// We take one grant at a time, send its record to the burst unit, and then
// fit one frame per step from a working copy of the descriptor at the fetch
// position: the rest of the SDU whole if it fits, else a fragment, always
// leaving a fill of zero or at least two 4-byte units. The grant ends when
// its space is used up or the queue is empty; the position then goes back to
// the queue state and the grant table, and an end marker follows the frames.

module bpe_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  // grant table
  input  logic         next_valid,
  input  logic [3:0]   next_queue,
  input  logic [1:0]   next_frame,
  input  logic [15:0]  next_start,
  input  logic [14:0]  next_payload,
  input  logic         next_ploamu,
  input  logic         next_dbru,
  input  logic [1:0]   next_profile,
  input  logic         next_fwi,
  input  logic         next_flagged,
  output logic         sched_take,
  output logic         sched_delete,
  output logic         sched_finish,
  output logic [15:0]  sched_finish_index,
  output logic [13:0]  sched_finish_offset,
  input  logic         sched_continue,
  input  logic         rewind_request,
  input  logic         rewind_execute,

  // queue state
  output logic [3:0]   position_queue,
  input  logic [15:0]  position_index,
  input  logic [13:0]  position_offset,

  input  logic [255:0] cfg_producer,

  // descriptor cache
  output logic [3:0]   select_queue,
  input  logic         head_valid,
  output logic [3:0]   current_queue,
  output logic         current_active,
  output logic         consume,
  input  logic         next_descriptor_valid,
  // bits [47:46] of a descriptor are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  head_descriptor,
  input  logic [63:0]  next_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */

  // fragment FIFO of the fetch issuer
  output logic         fragment_valid,
  input  logic         fragment_ready,
  output logic [3:0]   fragment_queue,
  output logic [31:0]  fragment_address,
  output logic [13:0]  fragment_bytes,
  output logic [15:0]  fragment_port,
  output logic         fragment_lf,
  output logic         fragment_end,

  // burst unit
  output logic         record_valid,
  input  logic         record_ready,
  output logic [1:0]   record_frame,
  output logic [15:0]  record_start,
  output logic [14:0]  record_words,
  output logic [1:0]   record_profile,
  output logic         record_fwi,
  output logic         record_ploam,
  output logic         record_dbru,
  output logic [3:0]   record_queue,
  output logic         record_end_valid,
  output logic [14:0]  record_end_ring_words,
  output logic         record_end_bridge
);

  // Grant in progress
  logic        busy_q;
  logic [3:0]  queue_q;
  logic [16:0] space_q;
  logic [16:0] total_q;
  logic [15:0] index_q;
  logic [13:0] offset_q;
  logic [15:0] producer_q;
  logic        descriptor_valid_q;
  logic [61:0] descriptor_q;

  // During a rewind only the grant whose burst is running goes on.
  logic allowed;

  assign allowed        = !rewind_execute && (!rewind_request || sched_continue);
  assign current_queue  = queue_q;
  assign current_active = busy_q && allowed;

  // Take or delete the earliest accepted grant
  // The record is offered one cycle after the take, once W has been formed
  // again from the payload words and the overhead. A flagged first entry is
  // deleted without waiting for a record slot, and the delete does not look
  // at next_valid, which depends on the insert port.
  logic       record_pending_q;
  logic       record_free;
  logic [2:0] overhead_words;
  logic       able;
  logic       take;

  assign overhead_words = 3'd2 + (record_ploam ? 3'd3 : 3'd0) + (record_dbru ? 3'd1 : 3'd0);
  assign record_free    = !record_pending_q && (!record_valid || record_ready);
  assign able           = !busy_q && !rewind_request && !rewind_execute && next_valid && record_free;
  assign take           = able && !next_flagged;

  assign sched_take   = take;
  assign sched_delete = !busy_q && !rewind_request && !rewind_execute && next_flagged;

  // The offered grant comes from the table's head register, so the queue
  // state, the head descriptor and the producer index are read for its queue.
  logic [61:0] taken_descriptor;

  assign select_queue     = busy_q ? queue_q : next_queue;
  assign position_queue   = next_queue;
  assign taken_descriptor = {head_descriptor[63:48], head_descriptor[45:0]};

  // Fit of one frame
  // Offsets are always whole 4-byte units, so one sum, the balance
  // D = S - 2 - ceil(length / 4) + offset / 4, decides: D >= 0 sends the
  // rest whole unless D = 1, which leaves room only for a shorter fragment.
  // The new offsets are formed beside it so that no adder waits for another.
  logic [31:0] buffer_address;
  logic [13:0] sdu_length;
  logic [15:0] port;
  logic [11:0] length_high;
  logic        length_partial;
  logic [13:0] rest;
  logic [17:0] balance;
  logic        rest_two_units;
  logic        queue_empty;
  logic        fits_whole;
  logic        fits_fragment;
  logic        fits_short;
  logic [13:0] fragment_size;
  logic [13:0] offset_after;
  logic [13:0] offset_fragment;
  logic [13:0] offset_short;
  logic [16:0] space_after;

  assign buffer_address = descriptor_q[31:0];
  assign sdu_length     = descriptor_q[45:32];
  assign port           = descriptor_q[61:46];
  assign length_high    = sdu_length[13:2];
  assign length_partial = sdu_length[1:0] != 2'd0;
  assign rest           = sdu_length - offset_q;
  assign balance        = 18'(space_q) + 18'(offset_q[13:2]) + {6'h3F, ~length_high} + 18'(!length_partial) + 18'h3FFFE;
  assign rest_two_units = (13'(length_high) + 13'(length_partial)) >= (13'(offset_q[13:2]) + 13'd2);
  assign queue_empty    = (index_q == producer_q);

  assign fits_whole    = !balance[17] && (balance != 18'd1);
  assign fits_fragment = balance[17] && (space_q >= 17'd3);
  assign fits_short    = (balance == 18'd1) && rest_two_units;

  assign offset_fragment = offset_q + 14'((space_q - 17'd2) << 2);
  assign offset_short    = offset_q + 14'((space_q - 17'd4) << 2);

  // The offsets are picked with an AND-OR rather than a multiplexer, so that
  // synthesis does not share their adders behind the fit decision.
  assign offset_after = ({14{fits_fragment}} & offset_fragment) | ({14{fits_short}} & offset_short);

  always_comb begin
    fragment_size = 14'((space_q - 17'd2) << 2);
    space_after   = 17'd0;
    if (fits_whole) begin
      fragment_size = rest;
      space_after   = balance[16:0];
    end else if (fits_short) begin
      fragment_size = 14'((space_q - 17'd4) << 2);
      space_after   = 17'd2;
    end
  end

  // Step decision
  logic stepping;
  logic finish;
  logic skip;
  logic send;
  logic room;

  assign stepping = busy_q && allowed;
  assign room     = fragment_ready;

  // When nothing fits, the grant is finished one step later, so that the
  // finish pulse and the end marker come straight from flops and not from
  // the fit.
  logic full_q;
  logic nothing_fits;

  assign nothing_fits = stepping && descriptor_valid_q && (sdu_length != 14'd0) &&
                        !(fits_whole || fits_fragment || fits_short);

  always_comb begin
    finish = 1'b0;
    skip   = 1'b0;
    send   = 1'b0;
    if (stepping) begin
      if (space_q == 17'd0 || queue_empty || full_q) begin
        finish = room && record_free;
      end else if (descriptor_valid_q) begin
        if (sdu_length == 14'd0) begin
          skip = room;
        end else if (fits_whole || fits_fragment || fits_short) begin
          send = room;
        end
      end
    end
  end

  assign consume = skip || (send && fits_whole);

  // Fragment FIFO entry
  assign fragment_valid   = finish || skip || send;
  assign fragment_queue   = queue_q;
  assign fragment_address = buffer_address + 32'(offset_q);
  assign fragment_bytes   = (skip || finish) ? 14'd0 : fragment_size;
  assign fragment_port    = port;
  assign fragment_lf      = skip || fits_whole;
  assign fragment_end     = finish;

  // Finish
  logic [16:0] used_units;

  assign used_units          = total_q - space_q;
  assign sched_finish        = finish;
  assign sched_finish_index  = index_q;
  assign sched_finish_offset = offset_q;

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q             <= 1'b0;
      full_q             <= 1'b0;
      descriptor_valid_q <= 1'b0;
      record_valid       <= 1'b0;
      record_pending_q   <= 1'b0;
      record_end_valid   <= 1'b0;
    end else if (rewind_execute) begin
      busy_q             <= 1'b0;
      full_q             <= 1'b0;
      descriptor_valid_q <= 1'b0;
      record_valid       <= 1'b0;
      record_pending_q   <= 1'b0;
      record_end_valid   <= 1'b0;
    end else begin
      record_end_valid <= finish;
      record_pending_q <= take;
      if (take || finish) begin
        full_q <= 1'b0;
      end else if (nothing_fits && !(space_q == 17'd0 || queue_empty)) begin
        full_q <= 1'b1;
      end
      if (record_pending_q) begin
        record_valid <= 1'b1;
      end else if (record_valid && record_ready) begin
        record_valid <= 1'b0;
      end
      if (take) begin
        busy_q             <= 1'b1;
        descriptor_valid_q <= head_valid;
      end else begin
        if (finish) begin
          busy_q <= 1'b0;
        end
        if (consume) begin
          descriptor_valid_q <= next_descriptor_valid;
        end else if (!descriptor_valid_q) begin
          descriptor_valid_q <= head_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_pending_q) begin
      record_words <= total_q[16:2] + 15'(overhead_words);
    end
    // While idle the grant fields follow the offered grant, so that only the
    // busy flag waits for the take decision.
    if (!busy_q) begin
      queue_q        <= next_queue;
      space_q        <= {next_payload, 2'b00};
      total_q        <= {next_payload, 2'b00};
      index_q        <= position_index;
      offset_q       <= position_offset;
      producer_q     <= cfg_producer[16*next_queue+:16];
      descriptor_q   <= taken_descriptor;
      record_frame   <= next_frame;
      record_start   <= next_start;
      record_profile <= next_profile;
      record_fwi     <= next_fwi;
      record_ploam   <= next_ploamu;
      record_dbru    <= next_dbru;
      record_queue   <= next_queue;
    end else begin
      producer_q <= cfg_producer[16*queue_q+:16];
      if (skip) begin
        index_q  <= index_q + 16'd1;
        offset_q <= 14'd0;
      end else if (send) begin
        space_q  <= space_after;
        offset_q <= offset_after;
        if (fits_whole) begin
          index_q <= index_q + 16'd1;
        end
      end
      if (consume) begin
        descriptor_q <= {next_descriptor[63:48], next_descriptor[45:0]};
      end else if (!descriptor_valid_q) begin
        descriptor_q <= {head_descriptor[63:48], head_descriptor[45:0]};
      end
    end
    if (finish) begin
      record_end_ring_words <= 15'((used_units + 17'd3) >> 2);
      record_end_bridge     <= (used_units[1:0] == 2'd3);
    end
  end

endmodule
