// Scheduler: fits a queue's SDUs into the earliest accepted grant
//
// We take one grant at a time, send its record to the burst unit, and then
// fit one frame per step from a working copy of the descriptor at the fetch
// position: the rest of the SDU whole if it fits, else a fragment, always
// leaving a fill of zero or at least two 4-byte units. The grant ends when
// its space is used up or the queue is empty; the position then goes back to
// the queue state and the grant table, and an end marker follows the frames.
// A grant continues the open burst when it is chained to it, and otherwise
// opens a burst and pays for the header; we close the open burst for the
// burst unit once the intake has finished its chain. Chained grants of the
// open burst are taken as soon as they are offered and wait for the fit in
// a queue of their own.

module bpe_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  // grant table
  input  logic         next_valid,
  input  logic [3:0]   next_queue,
  input  logic [1:0]   next_frame,
  input  logic [15:0]  next_start,
  input  logic [14:0]  next_words,
  input  logic         next_ploamu,
  input  logic         next_dbru,
  input  logic [1:0]   next_profile,
  input  logic         next_fwi,
  input  logic         next_chained,
  input  logic [5:0]   next_chain,
  input  logic         next_flagged,
  input  logic         accepted_present,
  input  logic         accepted_chained,
  input  logic         table_full,
  input  logic [5:0]   head_chain,
  input  logic         chain_open,
  input  logic [5:0]   chain_open_number,
  input  logic [1:0]   chain_held,
  input  logic [11:0]  chain_held_number,
  output logic         sched_take,
  output logic         sched_opening,
  output logic         sched_delete,
  output logic         sched_acting,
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
  output logic [31:0]  fragment_address,
  output logic [13:0]  fragment_bytes,
  output logic [15:0]  fragment_port,
  output logic         fragment_lf,
  output logic         fragment_end,

  // burst unit
  output logic         record_valid,
  input  logic         burst_done,
  output logic [1:0]   record_frame,
  output logic [15:0]  record_start,
  output logic [14:0]  record_words,
  output logic [1:0]   record_profile,
  output logic         record_fwi,
  output logic         record_ploam,
  output logic         record_dbru,
  output logic         record_chained,
  output logic [3:0]   record_queue,
  output logic         record_close,
  output logic         record_end_valid,
  output logic [14:0]  record_end_ring_words,
  output logic         record_end_bridge,

  output logic         event_small_delete,
  output logic         event_chain_lost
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

  // During a rewind only a grant of a committed burst goes on, until the
  // flush is done.
  logic allowed;

  assign allowed        = !rewind_execute && (!rewind_request || sched_continue);
  assign current_queue  = queue_q;
  assign current_active = busy_q && allowed;

  // Opening or chained
  // The open burst is the one of the last record sent, until we close it,
  // with the chain number of its grants. A chained entry continues it only
  // if it belongs to the same chain; otherwise its burst was closed without
  // it and it is deleted.
  logic        burst_open_q;
  logic [5:0]  burst_chain_q;
  logic        opening;
  logic        chain_lost;
  logic [2:0]  open_overhead;
  logic [2:0]  overhead_words;
  logic        too_small;

  assign opening        = !next_chained;
  assign chain_lost     = next_chained && !(burst_open_q && next_chain == burst_chain_q);
  assign open_overhead  = 3'd2 + (next_ploamu ? 3'd3 : 3'd0) + (next_dbru ? 3'd1 : 3'd0);
  assign overhead_words = opening ? open_overhead : 3'd1 + {2'd0, next_dbru};
  assign too_small      = opening && (next_words < 15'(open_overhead));

  logic [14:0] payload_words;

  assign payload_words = next_words - 15'(overhead_words);

  // Take or delete the earliest accepted grant
  // The record is offered one cycle after the take. A flagged first entry is
  // deleted without waiting for a record slot, and so is a grant that has to
  // open a burst but cannot hold the header and trailer.
  // The burst unit holds 16 records and frees one with every grant end, so
  // we hand a record over only while we hold a credit for it. The count is
  // exact whatever the delay of the boundary registers between us.
  logic       record_pending_q;
  logic       record_offer_q;
  logic [4:0] record_credit_q;
  logic       record_free;
  logic       accepting;
  logic       fit_free;
  logic       burst_waits;
  logic       take_ready;
  logic       take;
  logic       take_direct;
  logic       take_ahead;
  logic       flagged_delete;
  logic       small_delete;
  logic       lost_delete;
  logic       waiting_present;
  logic       waiting_full;
  logic       chain_growing;

  // A chained grant of the open burst is taken even while an earlier grant
  // is being fitted. The burst is offered only once all its records are
  // here, and the fit of an earlier grant larger than the ring waits for
  // that burst to start. For the same reason a flagged or lost chained grant
  // is deleted at once, since it holds the burst open. An opening grant
  // waits for the fit, and also while the open burst's chain may still
  // grow, because its record closes that burst.
  assign record_valid = record_offer_q && (record_credit_q != 5'd0);
  assign record_free  = !record_pending_q && (!record_offer_q || record_valid);
  assign accepting    = !rewind_request && !rewind_execute;
  assign fit_free     = !busy_q && !waiting_present;
  assign take_ready   = opening ? (fit_free && !burst_waits) : (fit_free || !waiting_full);
  assign take         = accepting && next_valid && record_free && !next_flagged && !too_small && !chain_lost && take_ready;
  assign take_direct  = take && fit_free;
  assign take_ahead   = take && !fit_free;
  assign small_delete = accepting && next_valid && !next_flagged && too_small && fit_free;
  assign lost_delete  = accepting && next_valid && !next_flagged && chain_lost;

  // The table's own chained bit of its first accepted entry is used here,
  // because the head register is stale in the cycle after a change.
  assign flagged_delete = accepting && next_flagged && (fit_free || accepted_chained);

  assign sched_take    = take;
  assign sched_opening = opening;
  assign sched_delete  = flagged_delete || small_delete || lost_delete;

  // The table holds inserts back in every cycle in which we may take or
  // delete, so that its insert guard need not wait for the take decision.
  // An opening grant that waits for the fit or for the open burst's chain
  // must not hold them back, or the chain could never come in. A full
  // table takes no insert anyway, so the chain's growth is tested here
  // without the full-table exception.
  assign sched_acting = accepting && ((next_flagged && (fit_free || accepted_chained)) ||
                                      (next_valid && (next_chained ||
                                                      (fit_free && (too_small || !(burst_open_q && chain_growing))))));

  // Taken grants waiting for the fit, in key order
  localparam int WAITING_DEPTH = 16;

  logic [3:0]  waiting_queue_q [WAITING_DEPTH];
  logic [14:0] waiting_words_q [WAITING_DEPTH];
  logic [3:0]  waiting_read_q;
  logic [3:0]  waiting_write_q;
  logic [4:0]  waiting_count_q;
  logic        start_waiting;
  logic        start;

  assign waiting_present = (waiting_count_q != 5'd0);
  assign waiting_full    = (waiting_count_q == 5'(WAITING_DEPTH));
  assign start_waiting   = !busy_q && waiting_present && allowed;
  assign start           = take_direct || start_waiting;

  // The next fit starts from the oldest waiting grant if there is one, else
  // from the offered grant, so the queue state, the head descriptor and the
  // producer index are read for that grant's queue.
  logic [3:0]  start_queue;
  logic [14:0] start_words;
  logic [61:0] taken_descriptor;

  assign start_queue      = waiting_present ? waiting_queue_q[waiting_read_q] : next_queue;
  assign start_words      = waiting_present ? waiting_words_q[waiting_read_q] : payload_words;
  assign select_queue     = busy_q ? queue_q : start_queue;
  assign position_queue   = start_queue;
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

  // Close of the open burst
  // Sent only while no record waits, so that it follows the burst's last
  // record. The burst can still grow while the first accepted entry is
  // chained, or while the intake has the burst's chain open or holds a
  // chained structure of it. A table that is full with this burst from rank
  // 0 on can free no entry before the burst is sent, so the burst is closed
  // then too.
  logic chain_stuck;
  logic close;

  assign chain_growing = (chain_open && chain_open_number == burst_chain_q) ||
                         (chain_held[0] && chain_held_number[5:0] == burst_chain_q) ||
                         (chain_held[1] && chain_held_number[11:6] == burst_chain_q);
  assign chain_stuck   = table_full && (head_chain == burst_chain_q);
  assign burst_waits   = burst_open_q && chain_growing && !chain_stuck;
  assign close         = burst_open_q && !take && !record_pending_q && !record_offer_q && !rewind_request &&
                         !rewind_execute && !(accepted_present && accepted_chained) && !burst_waits;

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q             <= 1'b0;
      full_q             <= 1'b0;
      descriptor_valid_q <= 1'b0;
      record_offer_q     <= 1'b0;
      record_credit_q    <= 5'd16;
      record_pending_q   <= 1'b0;
      record_end_valid   <= 1'b0;
      record_close       <= 1'b0;
      burst_open_q       <= 1'b0;
      event_small_delete <= 1'b0;
      event_chain_lost   <= 1'b0;
      waiting_read_q     <= '0;
      waiting_write_q    <= '0;
      waiting_count_q    <= '0;
    end else if (rewind_execute) begin
      busy_q             <= 1'b0;
      full_q             <= 1'b0;
      descriptor_valid_q <= 1'b0;
      record_offer_q     <= 1'b0;
      record_credit_q    <= 5'd16;
      record_pending_q   <= 1'b0;
      record_end_valid   <= 1'b0;
      record_close       <= 1'b0;
      burst_open_q       <= 1'b0;
      event_small_delete <= 1'b0;
      event_chain_lost   <= 1'b0;
      waiting_read_q     <= '0;
      waiting_write_q    <= '0;
      waiting_count_q    <= '0;
    end else begin
      record_end_valid   <= finish;
      record_pending_q   <= take;
      record_close       <= close;
      event_small_delete <= small_delete;
      event_chain_lost   <= lost_delete;
      if (take) begin
        burst_open_q <= 1'b1;
      end else if (close) begin
        burst_open_q <= 1'b0;
      end
      if (start || finish) begin
        full_q <= 1'b0;
      end else if (nothing_fits && !(space_q == 17'd0 || queue_empty)) begin
        full_q <= 1'b1;
      end
      if (record_pending_q) begin
        record_offer_q <= 1'b1;
      end else if (record_valid) begin
        record_offer_q <= 1'b0;
      end
      record_credit_q <= record_credit_q - 5'(record_valid) + 5'(burst_done);
      if (take_ahead) begin
        waiting_write_q <= waiting_write_q + 4'd1;
      end
      if (start_waiting) begin
        waiting_read_q <= waiting_read_q + 4'd1;
      end
      waiting_count_q <= waiting_count_q + 5'(take_ahead) - 5'(start_waiting);
      if (start) begin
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
    if (take) begin
      burst_chain_q <= next_chain;
    end
    if (take_ahead) begin
      waiting_queue_q[waiting_write_q] <= next_queue;
      waiting_words_q[waiting_write_q] <= payload_words;
    end
    // While the record is free its fields follow the offered grant, so that
    // only the pending flag waits for the take decision.
    if (record_free) begin
      record_frame   <= next_frame;
      record_start   <= next_start;
      record_profile <= next_profile;
      record_fwi     <= next_fwi;
      record_words   <= next_words;
      record_ploam   <= next_ploamu && opening;
      record_dbru    <= next_dbru;
      record_chained <= !opening;
      record_queue   <= next_queue;
    end
    // While no grant is being fitted the grant fields follow the next one to
    // start, so that only the busy flag waits for the start decision.
    if (!busy_q) begin
      // The queue stays while no grant is waiting or offered, so the cache's
      // window stays on the last grant's queue and not on a stale slot's.
      if (waiting_present || next_valid) begin
        queue_q <= start_queue;
      end
      space_q      <= {start_words, 2'b00};
      total_q      <= {start_words, 2'b00};
      index_q      <= position_index;
      offset_q     <= position_offset;
      producer_q   <= cfg_producer[16*start_queue+:16];
      descriptor_q <= taken_descriptor;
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
