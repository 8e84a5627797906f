// Burst unit: PHY schedules, burst words, output FIFO and strobe answers
//
// Each scheduled grant leaves a record here, and the records of one chain
// form a burst. Once a burst's last record is known we offer its schedule to
// the PHY with the summed length. A loader builds every burst's words in
// order into an eight-word output FIFO under credit: the header and PLOAMu
// once, then each grant's DBRu word, ring words, fill and last word, which
// is the trailer for the burst's last grant.
// A strobe pops the FIFO into the pop register and then the output register,
// where the BIP goes into the trailer, and the pop stage reports each grant's
// end at the last of its W strobes. A strobe that finds its word missing
// turns the rest of its burst into idle words, the first of which closes a
// frame that the last ring word left open with LF 0.

module bpe_burst (
  input  logic                  clk,
  input  logic                  rst_n,

  // records from the scheduler
  input  logic                  record_valid,
  input  logic [1:0]            record_frame,
  input  logic [15:0]           record_start,
  input  logic [14:0]           record_words,
  input  logic [1:0]            record_profile,
  input  logic                  record_fwi,
  input  logic                  record_ploam,
  input  logic                  record_dbru,
  input  logic                  record_chained,
  input  logic [3:0]            record_queue,
  input  logic                  record_close,
  input  logic                  record_end_valid,
  input  logic [14:0]           record_end_ring_words,
  input  logic                  record_end_bridge,

  // errored flags from the intake
  input  logic                  flag_valid,
  input  logic [1:0]            flag_frame,
  input  logic [15:0]           flag_start,

  // burst progress to the grant table
  output logic                  burst_committed,
  output logic [4:0]            burst_committed_grants,
  output logic                  burst_done,
  output logic                  burst_done_underrun,
  output logic [15:0]           burst_done_sdu_count,
  output logic                  burst_done_header_sent,
  output logic                  burst_last_strobe,
  output logic                  burst_underrun,
  output logic                  flush_done,
  output logic [10:0]           ring_read_pointer,

  // rewind
  input  logic                  rewind_request,
  input  logic                  rewind_execute,
  input  logic [10:0]           ring_reserve_pointer,

  // ring
  input  logic [10:0]           write_pointer,
  output logic                  read_valid,
  output logic [9:0]            read_address,
  input  logic [127:0]          read_data,

  // history of each ring word in the realign unit
  output logic [3:0]            history_open_address,
  input  logic [15:0]           history_count,
  input  logic                  history_open,
  input  logic [15:0]           history_open_port,
  input  logic                  history_open_lf,

  // registers
  input  logic [9:0]            cfg_onu_id,
  input  logic [8:0]            cfg_ind,
  input  logic                  ploam_pending,
  output logic [3:0]            occupancy_queue,
  input  logic [23:0]           occupancy,
  output logic [1:0]            ploam_index,
  input  logic [127:0]          ploam_words,
  output logic                  event_underrun,
  output logic                  event_burst_done,
  output logic                  event_word,
  output logic                  event_ploam_sent,
  output logic                  flush_status,

  // PHY
  output logic                  phy_sched_valid,
  input  logic                  phy_sched_ready,
  output logic [1:0]            phy_sched_frame,
  output logic [15:0]           phy_sched_start,
  output logic [14:0]           phy_sched_words,
  output logic [1:0]            phy_sched_profile,
  output logic                  phy_sched_fwi,
  output logic                  phy_flush,
  input  logic                  phy_flush_ack,
  input  logic                  phy_req,
  output logic [127:0]          phy_data
);

  localparam int RECORDS = 16;

  // Fixed words, byte 0 in bits [7:0]
  localparam logic [127:0] IDLE_WORD   = 128'h9E29_0000_FFFF_0000_9E29_0000_FFFF_0000;
  localparam logic [127:0] BRIDGE_WORD = 128'h9E29_0000_FFFF_0000_0000_0000_8D26_0000;

  // Header check bits
  // Bit j of a header is the coefficient of x^(j-1) once the data is shifted
  // up by x^12, so each check bit is the parity of a fixed mask. The 32-bit
  // burst header uses the low half of the same masks.
  localparam logic [12:0] GENERATOR = 13'b1_0101_0011_1001;

  function automatic logic [12*64-1:0] check_masks();
    logic [12*64-1:0] masks;
    logic [11:0] residue;
    masks = '0;
    residue = 12'd1;
    for (int j = 1; j < 64; j++) begin
      if (j >= 13) begin
        for (int k = 0; k < 12; k++) begin
          masks[64*k+j] = residue[k];
        end
      end
      if (residue[11]) begin
        residue = {residue[10:0], 1'b0} ^ GENERATOR[11:0];
      end else begin
        residue = {residue[10:0], 1'b0};
      end
    end
    return masks;
  endfunction

  localparam logic [12*64-1:0] CHECK_MASK = check_masks();

  function automatic logic [31:0] byte_swap(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // CRC-8 of the DBRu occupancy, x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] dbru_crc(input logic [23:0] value);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Boundary registers, inputs from the west
  // Every signal from the scheduler, grant table, fetch issuer, realign
  // unit, ring write side and registers is registered here once, because
  // the ring lies between them and this unit.
  logic         link_push_q;
  logic [1:0]   link_frame_q;
  logic [15:0]  link_start_q;
  logic [14:0]  link_words_q;
  logic [1:0]   link_profile_q;
  logic         link_fwi_q;
  logic         link_ploam_q;
  logic         link_dbru_q;
  logic         link_chained_q;
  logic [3:0]   link_queue_q;
  logic         link_close_q;
  logic         link_end_q;
  logic [14:0]  link_ring_words_q;
  logic         link_bridge_q;
  logic         link_rewind_request_q;
  logic         link_rewind_execute_q;
  logic [10:0]  link_reserve_pointer_q;
  logic [10:0]  link_write_pointer_q;
  logic [9:0]   link_onu_id_q;
  logic [8:0]   link_ind_q;
  logic         link_ploam_pending_q;
  logic [23:0]  link_occupancy_q;
  logic [127:0] link_ploam_words_q;
  logic [15:0]  link_count_q;
  logic         link_open_q;
  logic [15:0]  link_port_q;
  logic         link_lf_q;
  logic         link_flag_q;
  logic [1:0]   link_flag_frame_q;
  logic [15:0]  link_flag_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_push_q           <= 1'b0;
      link_close_q          <= 1'b0;
      link_end_q            <= 1'b0;
      link_rewind_request_q <= 1'b0;
      link_rewind_execute_q <= 1'b0;
      link_write_pointer_q  <= '0;
      link_flag_q           <= 1'b0;
    end else begin
      link_push_q           <= record_valid;
      link_close_q          <= record_close;
      link_end_q            <= record_end_valid;
      link_rewind_request_q <= rewind_request;
      link_rewind_execute_q <= rewind_execute;
      link_write_pointer_q  <= write_pointer;
      link_flag_q           <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_frame_q           <= record_frame;
    link_start_q           <= record_start;
    link_words_q           <= record_words;
    link_profile_q         <= record_profile;
    link_fwi_q             <= record_fwi;
    link_ploam_q           <= record_ploam;
    link_dbru_q            <= record_dbru;
    link_chained_q         <= record_chained;
    link_queue_q           <= record_queue;
    link_ring_words_q      <= record_end_ring_words;
    link_bridge_q          <= record_end_bridge;
    link_reserve_pointer_q <= ring_reserve_pointer;
    link_onu_id_q          <= cfg_onu_id;
    link_ind_q             <= cfg_ind;
    link_ploam_pending_q   <= ploam_pending;
    link_occupancy_q       <= occupancy;
    link_ploam_words_q     <= ploam_words;
    link_count_q           <= history_count;
    link_open_q            <= history_open;
    link_port_q            <= history_open_port;
    link_lf_q              <= history_open_lf;
    link_flag_frame_q      <= flag_frame;
    link_flag_start_q      <= flag_start;
  end

  // Record table

  logic [1:0]         record_frame_q      [RECORDS];
  logic [15:0]        record_start_q      [RECORDS];
  logic [14:0]        record_words_q      [RECORDS];
  logic [1:0]         record_profile_q    [RECORDS];
  logic               record_fwi_q        [RECORDS];
  logic               record_ploam_q      [RECORDS];
  logic               record_dbru_q       [RECORDS];
  logic [3:0]         record_queue_q      [RECORDS];
  logic [14:0]        record_ring_words_q [RECORDS];
  logic               record_bridge_q     [RECORDS];
  logic [14:0]        record_total_q      [RECORDS];
  logic [4:0]         record_count_q      [RECORDS];
  logic [RECORDS-1:0] record_last_q;
  logic [RECORDS-1:0] record_ended_q;
  logic [RECORDS-1:0] record_closed_q;
  logic [RECORDS-1:0] record_flagged_q;

  // Pointers, with a wrap bit
  logic [4:0] tail_q;
  logic [4:0] end_q;
  logic [4:0] offer_q;
  logic [4:0] start_q;
  logic [4:0] head_q;
  logic [4:0] load_q;

  logic [3:0] tail_slot;
  logic [3:0] newest_slot;
  logic [3:0] end_slot;

  assign tail_slot   = tail_q[3:0];
  assign newest_slot = tail_slot - 4'd1;
  assign end_slot    = end_q[3:0];

  // Bursts
  // While the records of the newest burst arrive we sum their words and
  // count them. A record that opens a burst, or a close, completes the burst
  // before it: its last record is marked and the sum and count are kept
  // with its opening record.
  logic        gather_active_q;
  logic [3:0]  gather_open_q;
  logic [14:0] gather_total_q;
  logic [4:0]  gather_count_q;
  logic        push_chained;
  logic        gather_store;

  assign push_chained = link_chained_q && gather_active_q;
  assign gather_store = gather_active_q && ((link_push_q && !push_chained) || link_close_q);

  always_ff @(posedge clk) begin
    if (link_push_q) begin
      record_frame_q[tail_slot]   <= link_frame_q;
      record_start_q[tail_slot]   <= link_start_q;
      record_words_q[tail_slot]   <= link_words_q;
      record_profile_q[tail_slot] <= link_profile_q;
      record_fwi_q[tail_slot]     <= link_fwi_q;
      record_ploam_q[tail_slot]   <= link_ploam_q;
      record_dbru_q[tail_slot]    <= link_dbru_q;
      record_queue_q[tail_slot]   <= link_queue_q;
      if (push_chained) begin
        gather_total_q <= gather_total_q + link_words_q;
        gather_count_q <= gather_count_q + 5'd1;
      end else begin
        gather_open_q  <= tail_slot;
        gather_total_q <= link_words_q;
        gather_count_q <= 5'd1;
      end
    end
    if (link_end_q) begin
      record_ring_words_q[end_slot] <= link_ring_words_q;
      record_bridge_q[end_slot]     <= link_bridge_q;
    end
    if (gather_store) begin
      record_total_q[gather_open_q] <= gather_total_q;
      record_count_q[gather_open_q] <= gather_count_q;
    end
  end

  // Flags
  // A flag that names a grant before the last strobe of its words counts as
  // during that grant, and the record is marked. The grant table applies
  // the same flag two cycles later, when its count of ended grants has
  // caught up with ours, so both sides take the same decision. Ended records
  // may be marked too, which is harmless because their ends have passed.
  logic [RECORDS-1:0] flag_hit;
  logic               incoming_hit;

  for (genvar i = 0; i < RECORDS; i++) begin : g_flag
    assign flag_hit[i] = link_flag_q && (record_frame_q[i] == link_flag_frame_q) &&
                         (record_start_q[i] == link_flag_start_q);
  end

  assign incoming_hit = link_flag_q && (link_frame_q == link_flag_frame_q) && (link_start_q == link_flag_start_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last_q    <= '0;
      record_ended_q   <= '0;
      record_closed_q  <= '0;
      record_flagged_q <= '0;
      gather_active_q  <= 1'b0;
    end else if (link_rewind_execute_q) begin
      record_last_q    <= '0;
      record_ended_q   <= '0;
      record_closed_q  <= '0;
      record_flagged_q <= '0;
      gather_active_q  <= 1'b0;
    end else begin
      record_flagged_q <= record_flagged_q | flag_hit;
      if (gather_store) begin
        record_last_q[newest_slot]     <= 1'b1;
        record_closed_q[gather_open_q] <= 1'b1;
      end
      if (link_end_q) begin
        record_ended_q[end_slot] <= 1'b1;
      end
      if (link_push_q) begin
        record_last_q[tail_slot]    <= 1'b0;
        record_ended_q[tail_slot]   <= 1'b0;
        record_closed_q[tail_slot]  <= 1'b0;
        record_flagged_q[tail_slot] <= incoming_hit;
        gather_active_q             <= 1'b1;
      end else if (link_close_q) begin
        gather_active_q <= 1'b0;
      end
    end
  end

  // PHY input flops

  logic request_q;
  logic flush_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q   <= 1'b0;
      flush_ack_q <= 1'b0;
    end else begin
      request_q   <= phy_req;
      flush_ack_q <= phy_flush_ack;
    end
  end

  // Schedules and flush

  typedef enum logic [1:0] {
    FLUSH,
    RELEASE,
    NORMAL
  } flush_state_t;

  flush_state_t flush_state_q;
  logic         flush_done_q;
  logic         handshake;
  logic         offer;
  logic [3:0]   offer_slot;
  logic [4:0]   offer_count_q;
  logic [2:0]   flag_hold_q;
  logic [4:0]   offer_passed;
  logic [3:0]   offer_last_slot;
  logic         offer_ready;

  // A record that arrives after a flag is not marked by it. If the flag names
  // that grant, the grant table's rewind request reaches us four cycles after
  // the flag, so no schedule is offered in between.
  // A burst of six words or fewer waits until its last grant is fitted and
  // the loader is not inside it. Started with the loader still inside it, it
  // would be given up too late for the next burst's first words.
  assign handshake       = phy_sched_valid && phy_sched_ready;
  assign offer_slot      = offer_q[3:0];
  assign offer_passed    = load_q - offer_q;
  assign offer_last_slot = offer_slot + record_count_q[offer_slot][3:0] - 4'd1;
  assign offer_ready     = (record_total_q[offer_slot] > 15'd6) ||
                           (record_ended_q[offer_last_slot] && offer_passed >= record_count_q[offer_slot]);
  assign offer           = (flush_state_q == NORMAL) && !link_rewind_request_q && !phy_sched_valid && (offer_q != tail_q) &&
                           record_closed_q[offer_slot] && offer_ready && !(|flag_hold_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state_q     <= FLUSH;
      phy_flush         <= 1'b1;
      phy_sched_valid   <= 1'b0;
      flag_hold_q       <= '0;
    end else begin
      flag_hold_q <= {flag_hold_q[1:0], link_flag_q};
      case (flush_state_q)
        NORMAL: begin
          if (link_rewind_request_q) begin
            flush_state_q   <= FLUSH;
            phy_flush       <= 1'b1;
            phy_sched_valid <= 1'b0;
          end else if (offer) begin
            phy_sched_valid <= 1'b1;
          end else if (handshake) begin
            // phy_sched_ready arrives late in the cycle, so it reaches only
            // this flop, the offer pointer and the commit report. An offer
            // needs valid low, so it never meets a handshake.
            phy_sched_valid <= 1'b0;
          end
        end

        FLUSH: begin
          if (link_rewind_execute_q || (flush_done_q && !link_rewind_request_q)) begin
            flush_state_q <= RELEASE;
            phy_flush     <= 1'b0;
          end
        end

        default: begin
          if (!flush_ack_q) begin
            flush_state_q <= NORMAL;
          end
        end
      endcase
    end
  end

  // Schedule fields
  // The fields follow the next record in every cycle without a schedule on
  // offer, so the offer decision, which settles late, reaches only the valid
  // flop and not the enables of these 41 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_sched_frame   <= '0;
      phy_sched_start   <= '0;
      phy_sched_words   <= '0;
      phy_sched_profile <= '0;
      phy_sched_fwi     <= 1'b0;
      offer_count_q     <= '0;
    end else if (!phy_sched_valid) begin
      phy_sched_frame   <= record_frame_q[offer_slot];
      phy_sched_start   <= record_start_q[offer_slot];
      phy_sched_words   <= record_total_q[offer_slot];
      phy_sched_profile <= record_profile_q[offer_slot];
      phy_sched_fwi     <= record_fwi_q[offer_slot];
      offer_count_q     <= record_count_q[offer_slot];
    end
  end

  // Loader

  typedef enum logic [2:0] {
    HEADER,
    PLOAM,
    DBRU,
    RING,
    FILL,
    LAST
  } phase_t;

  typedef enum logic [2:0] {
    ITEM_HEADER,
    ITEM_PLOAM,
    ITEM_DBRU,
    ITEM_RING,
    ITEM_BRIDGE,
    ITEM_IDLE,
    ITEM_TRAILER
  } item_t;

  phase_t      phase_q;
  logic [1:0]  ploam_index_q;
  logic [14:0] ring_loaded_q;
  logic [14:0] load_left_q;
  logic        ring_blocked_q;
  logic        ring_stopped_q;
  logic [3:0]  reserved_q;
  logic [10:0] ring_alloc_q;
  logic [10:0] read_pointer_q;

  logic [3:0]  load_slot;
  logic [3:0]  follow_slot;
  logic        load_present;
  logic        follow_present;
  logic        ring_complete;
  logic [10:0] write_ahead;
  logic        ring_written;
  logic        ring_ready;
  logic [14:0] left_now;
  logic        issue_wanted;
  logic        issue;
  logic        advance;
  item_t       item;
  phase_t      phase_after;
  phase_t      phase_next;
  phase_t      follow_phase;
  logic        new_underrun;
  logic        underrun_hold;
  logic        read_pending;
  logic        leave;

  assign load_slot      = load_q[3:0];
  assign follow_slot    = load_slot + 4'd1;
  assign load_present   = load_q != tail_q;
  assign follow_present = (load_q + 5'd1) != tail_q;
  assign ring_complete  = record_ended_q[load_slot] && (ring_loaded_q == record_ring_words_q[load_slot]);

  // A ring word gets its FIFO entry once it is written or, when the record
  // has ended, as soon as it is known to come, so that the words behind a
  // late ring word are still built in time. The allocation runs at most
  // eight words ahead of WP, which the sign test below relies on.
  assign write_ahead    = link_write_pointer_q - ring_alloc_q;
  assign ring_written   = (write_ahead != 11'd0) && !(&write_ahead[10:3]);
  assign ring_ready     = record_ended_q[load_slot] || ring_written;

  // Words of the record still to load, this cycle's included
  assign left_now = (phase_q == HEADER) ? record_words_q[load_slot] : load_left_q;

  // A chained record starts at its DBRu word, at its ring words, or, with a
  // single word, at its last word.
  always_comb begin
    if (record_words_q[follow_slot] == 15'd1) begin
      follow_phase = LAST;
    end else if (record_dbru_q[follow_slot]) begin
      follow_phase = DBRU;
    end else begin
      follow_phase = RING;
    end
  end

  always_comb begin
    issue_wanted = 1'b0;
    item         = ITEM_IDLE;
    phase_after  = phase_q;

    case (phase_q)
      HEADER: begin
        issue_wanted = 1'b1;
        item         = ITEM_HEADER;
        if (record_ploam_q[load_slot]) begin
          phase_after = PLOAM;
        end else if (record_dbru_q[load_slot]) begin
          phase_after = DBRU;
        end else begin
          phase_after = RING;
        end
      end

      PLOAM: begin
        issue_wanted = 1'b1;
        item         = ITEM_PLOAM;
        if (ploam_index_q == 2'd2 && record_dbru_q[load_slot]) begin
          phase_after = DBRU;
        end else if (ploam_index_q == 2'd2) begin
          phase_after = RING;
        end
      end

      DBRU: begin
        issue_wanted = 1'b1;
        item         = ITEM_DBRU;
        phase_after  = RING;
      end

      RING: begin
        if (ring_complete) begin
          issue_wanted = 1'b1;
          phase_after  = FILL;
          if (record_bridge_q[load_slot]) begin
            item = ITEM_BRIDGE;
          end
        end else if (ring_stopped_q) begin
          // Once ring reads have stopped, one entry that never fills stands
          // for the record's ring words, so the burst underruns there, and
          // the loader goes on to the fill.
          issue_wanted = 1'b1;
          item         = ITEM_RING;
          phase_after  = FILL;
        end else if (ring_ready) begin
          issue_wanted = 1'b1;
          item         = ITEM_RING;
        end
      end

      FILL: begin
        issue_wanted = 1'b1;
      end

      // The record's last word is the trailer if it ends its burst and an
      // idle word if a chained record follows. With neither known yet we
      // wait, which can only happen in a burst that has not been offered.
      default: begin
        issue_wanted = record_last_q[load_slot] || follow_present;
        if (record_last_q[load_slot]) begin
          item = ITEM_TRAILER;
        end
      end
    endcase

    // Leaving a given-up burst, one entry that never fills marks where it
    // underruns
    if (leave) begin
      issue_wanted = 1'b1;
      item         = ITEM_RING;
    end
  end

  always_comb begin
    issue      = issue_wanted;
    advance    = 1'b0;
    phase_next = phase_after;

    if (phase_q == LAST) begin
      advance    = issue_wanted;
      phase_next = !issue_wanted ? LAST : (record_last_q[load_slot] ? HEADER : follow_phase);
    end else if (issue_wanted && left_now == 15'd2) begin
      phase_next = LAST;
    end
    if (leave) begin
      advance    = 1'b1;
      phase_next = HEADER;
    end

    // A generated word waits while an older ring word is read, because both
    // would reach the FIFO in the same cycle.
    if (!load_present || reserved_q[3] || (new_underrun && underrun_hold) || (read_pending && item != ITEM_RING)) begin
      issue      = 1'b0;
      advance    = 1'b0;
      phase_next = phase_q;
    end
  end

  // Word pipeline, four stages in step with the ring read
  // Every issued word takes its FIFO entry at once, and a ring word enters
  // the pipeline when it is read, which may be later. Each stage therefore
  // carries the entry that it fills, with its wrap bit.

  logic [3:0]       stage_valid_q;
  item_t            stage_item_q  [4];
  logic [1:0]       stage_index_q [4];
  logic [3:0]       stage_entry_q [4];
  logic [3:0]       stage_queue_q;
  logic [3:0]       fifo_write_q;
  logic [3:0]       read_entry;

  always_ff @(posedge clk) begin
    stage_item_q[0]  <= read_pending ? ITEM_RING : item;
    stage_index_q[0] <= ploam_index_q;
    stage_entry_q[0] <= read_entry;
    stage_queue_q    <= record_queue_q[load_slot];
    for (int s = 1; s < 4; s++) begin
      stage_item_q[s]  <= stage_item_q[s-1];
      stage_index_q[s] <= stage_index_q[s-1];
      stage_entry_q[s] <= stage_entry_q[s-1];
    end
  end

  // Ring reader
  // Ring words are read in order, each once it is written and has its
  // entry. A word whose entry is taken in this cycle can be read at once,
  // which is the usual case, so the read data keeps its old timing.
  logic             allocate_ring;
  logic             ring_pending;
  logic             read_now;
  logic [3:0]       ring_entry_q [8];
  logic [3:0]       pending_distance;
  logic             read_yields;

  // A ring read with four or fewer words ahead of its entry comes too late
  // for a PHY that strobes in every cycle, so it waits while the loader has a
  // generated word with five or more words ahead.
  assign read_yields   = pending_distance <= 4'd4 && issue_wanted && item != ITEM_RING && load_present &&
                         reserved_q >= 4'd5 && !reserved_q[3];
  assign allocate_ring = issue && item == ITEM_RING && !ring_stopped_q;
  assign ring_pending  = read_pointer_q != ring_alloc_q;
  assign read_pending  = !ring_stopped_q && ring_pending && (read_pointer_q != link_write_pointer_q) && !read_yields;
  assign read_now      = read_pending || (allocate_ring && (read_pointer_q != link_write_pointer_q));
  assign read_entry    = read_pending ? ring_entry_q[read_pointer_q[2:0]] : fifo_write_q;

  always_ff @(posedge clk) begin
    if (allocate_ring) begin
      ring_entry_q[ring_alloc_q[2:0]] <= fifo_write_q;
    end
  end

  // Words are built as they enter the FIFO. The DBRu occupancy and the
  // PLOAMu words are selected in the register file on request from the first
  // stage and arrive, through both boundary registers, with the fourth.
  logic [31:0]  burst_header;
  logic [127:0] built_word;
  item_t        built_item;
  logic [1:0]   built_index;

  assign built_item  = stage_item_q[3];
  assign built_index = stage_index_q[3];

  always_comb begin
    burst_header = {link_onu_id_q, link_ind_q, 13'd0};
    for (int k = 0; k < 12; k++) begin
      burst_header[k+1] = ^(burst_header & CHECK_MASK[64*k+:32]);
    end
    burst_header[0] = ^burst_header[31:1];
  end

  always_comb begin
    case (built_item)
      ITEM_HEADER:  built_word = {96'd0, byte_swap(burst_header)};
      ITEM_PLOAM:   built_word = link_ploam_words_q;
      ITEM_DBRU:    built_word = {96'd0, byte_swap({link_occupancy_q, dbru_crc(link_occupancy_q)})};
      ITEM_RING:    built_word = read_data;
      ITEM_BRIDGE:  built_word = BRIDGE_WORD;
      ITEM_IDLE:    built_word = IDLE_WORD;
      default:      built_word = '0;
    endcase
  end

  // Output FIFO
  // An entry is taken when its word is issued and filled when the word is
  // built or read. Each ring word carries its history entry: the SDU count
  // and the frame left open at its end. Ring and bridge words are marked as
  // frame words, which a silenced grant sends as idle words. The first word
  // of every burst is marked too, so that the rest of a burst that underran
  // can be dropped without touching the next burst's words, and so that a
  // late ring read can be told to belong to the burst in progress.
  // An entry dropped before it filled may still get its word from the
  // pipeline after it has been taken again. Every write therefore compares
  // its wrap bit with the entry's own and is ignored on a mismatch.

  logic [127:0] fifo_data_q  [8];
  logic         fifo_ring_q  [8];
  logic         fifo_frame_q [8];
  logic         fifo_first_q [8];
  logic         fifo_lap_q   [8];
  logic         fifo_ready_q [8];
  logic         fifo_ploam_q [8];
  logic         fifo_open_q  [8];
  logic [15:0]  fifo_port_q  [8];
  logic         fifo_lf_q    [8];
  logic [15:0]  fifo_count_q [8];
  logic [3:0]   fifo_read_q;
  logic         fifo_push;
  logic [2:0]   push_slot;
  logic [2:0]   write_slot;
  logic [2:0]   fifo_head;
  logic         fifo_pop;

  assign write_slot = fifo_write_q[2:0];
  assign push_slot  = stage_entry_q[3][2:0];
  assign fifo_push  = stage_valid_q[3] && (fifo_lap_q[push_slot] == stage_entry_q[3][3]);
  assign fifo_head  = fifo_read_q[2:0];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data_q[push_slot]  <= built_word;
      fifo_ploam_q[push_slot] <= (built_item == ITEM_PLOAM) && (built_index == 2'd2) && link_ploam_pending_q;
      fifo_open_q[push_slot]  <= (built_item == ITEM_RING) && link_open_q;
      fifo_port_q[push_slot]  <= link_port_q;
      fifo_lf_q[push_slot]    <= link_lf_q;
      fifo_count_q[push_slot] <= link_count_q;
    end
    if (issue) begin
      fifo_ring_q[write_slot]  <= item == ITEM_RING;
      fifo_frame_q[write_slot] <= (item == ITEM_RING) || (item == ITEM_BRIDGE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        fifo_first_q[e] <= 1'b0;
        fifo_lap_q[e]   <= 1'b0;
        fifo_ready_q[e] <= 1'b0;
      end
    end else begin
      if (fifo_push) begin
        fifo_ready_q[push_slot] <= 1'b1;
      end
      if (issue) begin
        fifo_first_q[write_slot] <= item == ITEM_HEADER;
        fifo_lap_q[write_slot]   <= fifo_write_q[3];
        fifo_ready_q[write_slot] <= 1'b0;
      end
    end
  end

  // Pop stage
  // A burst runs from its opening record over its chained records, and each
  // grant takes exactly its own W words, the last of which is the trailer
  // for the burst's last grant.

  logic        burst_active_q;
  logic [4:0]  current_q;
  logic [14:0] part_rest_q;
  logic [4:0]  burst_first_q;
  logic [4:0]  burst_grants_q;
  logic        underrun_q;
  logic        part_underran_q;
  logic [14:0] ring_sent_q;

  logic [3:0]  start_slot;
  logic [4:0]  start_grants;
  logic        starting;
  logic        continuing;
  logic        burst_word;
  logic [4:0]  record_now;
  logic [3:0]  now_slot;
  logic [4:0]  follow_record;
  logic [14:0] start_rest;
  logic [14:0] follow_rest;
  logic        part_end;
  logic        last_word;
  logic        take_fifo;
  logic        head_present;
  logic        head_good;
  logic        pop_ring;
  logic [14:0] sent_now;
  logic [4:0]  first_now;
  logic [4:0]  grants_now;
  logic        loader_inside;

  assign start_slot    = start_q[3:0];
  assign start_grants  = record_count_q[start_slot];
  assign starting      = request_q && !burst_active_q && !flush_ack_q && (start_q != offer_q);
  assign continuing    = request_q && burst_active_q;
  assign burst_word    = starting || continuing;
  assign record_now    = starting ? start_q : current_q;
  assign now_slot      = record_now[3:0];
  assign start_rest    = record_words_q[start_slot];

  // The strobe arrives late in the cycle, so the counts that it steps are
  // formed beside it and it only selects among them. The AND-OR selects keep
  // synthesis from moving the adders behind it.
  logic        start_single;
  logic        part_single;
  logic [14:0] start_rest_after;
  logic [14:0] part_rest_after;
  logic [14:0] rest_after;
  logic [14:0] sent_after_pop;
  logic [14:0] sent_after;

  // The record after the current one, for a burst going on and for one
  // starting now, each with the length of its words
  logic [4:0]  current_follow;
  logic [4:0]  start_follow;
  logic [14:0] current_follow_rest;
  logic [14:0] start_follow_rest;

  assign current_follow      = current_q + 5'd1;
  assign start_follow        = start_q + 5'd1;
  assign current_follow_rest = record_words_q[current_follow[3:0]];
  assign start_follow_rest   = record_words_q[start_follow[3:0]];
  assign follow_record       = ({5{starting}} & start_follow) | ({5{!starting}} & current_follow);
  assign follow_rest         = ({15{starting}} & start_follow_rest) | ({15{!starting}} & current_follow_rest);

  assign start_single     = start_rest == 15'd1;
  assign part_single      = part_rest_q == 15'd1;
  assign start_rest_after = start_rest - 15'd1;
  assign part_rest_after  = part_rest_q - 15'd1;
  assign rest_after       = ({15{starting}} & start_rest_after) | ({15{!starting}} & part_rest_after);
  assign sent_after_pop   = ({15{starting}} & 15'd1) | ({15{!starting}} & (ring_sent_q + 15'd1));
  assign sent_after       = pop_ring ? sent_after_pop : sent_now;
  assign part_end         = burst_word && (starting ? start_single : part_single);
  assign last_word     = part_end && record_last_q[now_slot];

  // A strobe takes the head entry of its burst, and it is sent when filled.
  // From the underrun to the rewind no ring word is sent, so a burst that
  // starts in between underruns at its first ring word. After an underrun
  // each strobe drops one entry of its burst, up to the next burst's first.
  assign head_present  = fifo_write_q != fifo_read_q;
  assign head_good     = head_present && fifo_ready_q[fifo_head] && !(fifo_ring_q[fifo_head] && ring_blocked_q);
  assign take_fifo     = burst_word && !(continuing && underrun_q) && head_good;
  assign new_underrun  = burst_word && !(continuing && underrun_q) && !head_good;
  assign fifo_pop      = head_present && (continuing && underrun_q ? !fifo_first_q[fifo_head] : burst_word);
  assign pop_ring      = take_fifo && fifo_ring_q[fifo_head];
  assign sent_now      = starting ? 15'd0 : ring_sent_q;
  assign first_now     = starting ? start_q : burst_first_q;
  assign grants_now    = starting ? start_grants : burst_grants_q;
  assign loader_inside = 5'(load_q - first_now) < grants_now;

  // Loader at an underrun
  // The loader stops in the cycle of an underrun only while it is inside the
  // burst, which it then leaves. A loader that has passed the burst goes on,
  // or a burst started right behind it can find its header missing.
  // loader_inside is too slow for the issue gate, so we form it a cycle
  // early for both loader positions, and the registered advance picks one.
  logic [4:0] load_follow;
  logic       inside_after;
  logic       start_inside;
  logic       start_inside_after;
  logic       advance_q;
  logic [1:0] burst_inside_q;
  logic [1:0] start_inside_q;

  assign load_follow        = load_q + 5'd1;
  assign inside_after       = 5'(load_follow - first_now) < grants_now;
  assign start_inside       = 5'(load_q - start_q) < start_grants;
  assign start_inside_after = 5'(load_follow - start_q) < start_grants;
  assign underrun_hold      = starting ? start_inside_q[advance_q] : burst_inside_q[advance_q];

  // Giving up the burst in progress
  // A ring word still unwritten with five or fewer words ahead of it, or any
  // word that the loader issues with four or fewer ahead, cannot be built
  // before a PHY that strobes in every cycle takes it, so the burst will
  // underrun there anyway. From the next cycle we read and issue no ring
  // word, as after the underrun, which leaves the pipeline to the next
  // burst's first words. A loader with fewer than five words ahead also
  // leaves the burst, or it would reach the next burst too late. Only a
  // strobe in this cycle is counted, so a pause of the PHY postpones the
  // decision.
  logic [3:0] pending_entry;
  logic       pending_unwritten;
  logic [5:1] first_ahead;
  logic [5:1] before_pending;
  logic       pending_in_burst;
  logic       burst_going;
  logic       load_late;
  logic       read_late;
  logic       stop_now;
  logic       stop_started_q;
  logic       leave_inside;

  assign pending_entry     = ring_entry_q[read_pointer_q[2:0]];
  assign pending_distance  = pending_entry - fifo_read_q;
  assign pending_unwritten = read_pointer_q == link_write_pointer_q;

  for (genvar k = 1; k <= 5; k++) begin : g_ahead
    assign first_ahead[k]    = fifo_first_q[fifo_head + 3'(k)];
    assign before_pending[k] = pending_distance >= 4'(k);
  end

  assign pending_in_burst = !(|(first_ahead & before_pending));
  assign burst_going      = starting || (burst_active_q && !underrun_q);
  assign load_late        = load_present && loader_inside &&
                            (reserved_q <= 4'd4 ||
                             (reserved_q == 4'd5 && burst_word && phase_q == RING && !ring_complete && !ring_written));
  assign read_late        = ring_pending && pending_unwritten && pending_in_burst &&
                            (pending_distance <= 4'd4 || (pending_distance == 4'd5 && burst_word));
  assign stop_now         = burst_going && !ring_stopped_q && (load_late || read_late);
  assign leave_inside     = burst_active_q && 5'(load_q - burst_first_q) < burst_grants_q;
  assign leave            = stop_started_q && leave_inside && load_present && reserved_q <= 4'd4;

  // The pop stage keeps the history entry of the last ring word that it sent
  // of the current grant, for the grant's SDU count and for the closing
  // frame after an underrun.
  logic        sent_open_q;
  logic [15:0] sent_port_q;
  logic        sent_lf_q;
  logic [15:0] sent_count_q;

  // End report of a grant
  // The grant whose words held the first idle word underran; a grant after
  // it in the same burst sent nothing of its own. Every grant of a burst
  // that started between an underrun and its rewind is reported as underrun
  // too, with or without ring words. It was fitted from a position that the
  // rewind does not keep, so it must not move its queue.
  logic        burst_blocked_q;
  logic        blocked_now;
  logic        this_underran;
  logic        earlier_underran;
  logic        all_sent;
  logic        report_underrun;
  logic [15:0] report_count;
  logic        report_header;

  assign blocked_now      = starting ? ring_blocked_q : burst_blocked_q;
  assign this_underran    = new_underrun || (continuing && part_underran_q);
  assign earlier_underran = continuing && underrun_q && !part_underran_q;
  assign all_sent         = record_ended_q[now_slot] && (record_ring_words_q[now_slot] == sent_now);
  assign report_underrun  = blocked_now || (this_underran ? !all_sent : earlier_underran);
  assign report_count     = (this_underran && sent_now != 15'd0) ? sent_count_q : 16'd0;
  assign report_header    = this_underran && (sent_now != 15'd0) && (sent_count_q == 16'd0);

  // Closing frame
  // If an underrun cuts the frame that the last ring word sent left open,
  // and that frame is not the SDU's last fragment, the first idle word
  // starts with an empty LF 1 frame on its Port-ID, so that the OLT closes
  // the broken SDU instead of joining it to the resent one.
  logic [63:0] closing_header;
  logic        closing_due;

  always_comb begin
    closing_header = {16'd0, sent_port_q, 18'd0, 1'b1, 13'd0};
    for (int k = 0; k < 12; k++) begin
      closing_header[k+1] = ^(closing_header & CHECK_MASK[64*k+:64]);
    end
    closing_header[0] = ^closing_header[63:1];
  end

  assign closing_due = new_underrun && continuing && sent_open_q && !sent_lf_q;

  // Silenced grants
  // When a flagged grant ends, every later grant of its queue sends idle
  // words in place of its ring and bridge words until the rewind executes,
  // in this burst and in any burst that starts before the flush reaches the
  // PHY. The OLT discards the flagged grant, so those frames would otherwise
  // go out ahead of the SDUs that the rewind sends again. The DBRu word is
  // still sent.
  logic [15:0] silent_queue_q;
  logic        flagged_now;
  logic        silent_now;
  logic        silent_word;

  assign flagged_now = record_flagged_q[now_slot] || flag_hit[now_slot];
  assign silent_now  = continuing && silent_queue_q[record_queue_q[now_slot]];
  assign silent_word = silent_now && fifo_frame_q[fifo_head];

  // Pop and output registers
  logic         pop_valid_q;
  logic         pop_trailer_q;
  logic         pop_first_q;
  logic [127:0] pop_data_q;
  logic [127:0] closing_word;
  logic [31:0]  bip_q;
  logic [31:0]  folded;

  always_comb begin
    closing_word = IDLE_WORD;
    for (int j = 0; j < 8; j++) begin
      closing_word[8*j+:8] = closing_header[63-8*j-:8];
    end
  end

  assign folded = pop_data_q[31:0] ^ pop_data_q[63:32] ^ pop_data_q[95:64] ^ pop_data_q[127:96];

  always_ff @(posedge clk) begin
    if (take_fifo && !silent_word) begin
      pop_data_q <= fifo_data_q[fifo_head];
    end else if (closing_due) begin
      pop_data_q <= closing_word;
    end else begin
      pop_data_q <= IDLE_WORD;
    end
    if (pop_ring) begin
      sent_port_q  <= fifo_port_q[fifo_head];
      sent_lf_q    <= fifo_lf_q[fifo_head];
      sent_count_q <= fifo_count_q[fifo_head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid_q   <= 1'b0;
      pop_trailer_q <= 1'b0;
      pop_first_q   <= 1'b0;
      phy_data      <= '0;
      bip_q         <= '0;
    end else begin
      pop_valid_q   <= burst_word;
      pop_trailer_q <= last_word;
      pop_first_q   <= starting;

      if (!pop_valid_q) begin
        phy_data <= '0;
      end else if (pop_trailer_q) begin
        phy_data <= {96'd0, bip_q};
      end else begin
        phy_data <= pop_data_q;
      end

      if (pop_first_q) begin
        bip_q <= folded;
      end else if (pop_valid_q && !pop_trailer_q) begin
        bip_q <= bip_q ^ folded;
      end
    end
  end

  // Control state

  logic [3:0] reserved_next;

  always_comb begin
    case ({issue, fifo_pop})
      2'b10:   reserved_next = reserved_q + 4'd1;
      2'b01:   reserved_next = reserved_q - 4'd1;
      default: reserved_next = reserved_q;
    endcase
  end

  // Reports, registered here before their boundary register
  logic        committed_q;
  logic [4:0]  committed_grants_q;
  logic        done_q;
  logic        done_underrun_q;
  logic [15:0] done_count_q;
  logic        done_header_q;
  logic        last_strobe_q;
  logic        underrun_pulse_q;
  logic        event_word_q;
  logic        event_burst_done_q;
  logic        event_underrun_q;
  logic        event_ploam_sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q             <= '0;
      end_q              <= '0;
      offer_q            <= '0;
      start_q            <= '0;
      head_q             <= '0;
      load_q             <= '0;
      phase_q            <= HEADER;
      ploam_index_q      <= '0;
      ring_loaded_q      <= '0;
      load_left_q        <= '0;
      ring_blocked_q     <= 1'b0;
      ring_stopped_q     <= 1'b0;
      stop_started_q     <= 1'b0;
      reserved_q         <= '0;
      ring_alloc_q       <= '0;
      read_pointer_q     <= '0;
      read_valid         <= 1'b0;
      read_address       <= '0;
      stage_valid_q      <= '0;
      fifo_write_q       <= '0;
      fifo_read_q        <= '0;
      burst_active_q     <= 1'b0;
      current_q          <= '0;
      part_rest_q        <= '0;
      burst_first_q      <= '0;
      burst_grants_q     <= '0;
      underrun_q         <= 1'b0;
      part_underran_q    <= 1'b0;
      burst_blocked_q    <= 1'b0;
      ring_sent_q        <= '0;
      advance_q          <= 1'b0;
      burst_inside_q     <= 2'b11;
      start_inside_q     <= 2'b11;
      sent_open_q        <= 1'b0;
      silent_queue_q     <= '0;
      flush_done_q       <= 1'b0;
      committed_q        <= 1'b0;
      committed_grants_q <= '0;
      done_q             <= 1'b0;
      done_underrun_q    <= 1'b0;
      done_count_q       <= '0;
      done_header_q      <= 1'b0;
      last_strobe_q      <= 1'b0;
      underrun_pulse_q   <= 1'b0;
      event_word_q       <= 1'b0;
      event_burst_done_q <= 1'b0;
      event_underrun_q   <= 1'b0;
      event_ploam_sent_q <= 1'b0;
    end else begin
      // reports of this cycle
      committed_q        <= handshake;
      committed_grants_q <= offer_count_q;
      done_q             <= part_end;
      done_underrun_q    <= report_underrun;
      done_count_q       <= report_count;
      done_header_q      <= report_header;
      last_strobe_q      <= part_end;
      underrun_pulse_q   <= new_underrun;
      event_word_q       <= burst_word;
      event_burst_done_q <= last_word;
      event_underrun_q   <= new_underrun;
      event_ploam_sent_q <= take_fifo && fifo_ploam_q[fifo_head];

      // record table
      if (link_push_q) begin
        tail_q <= tail_q + 5'd1;
      end
      if (link_end_q) begin
        end_q <= end_q + 5'd1;
      end
      if (handshake) begin
        offer_q <= offer_q + offer_count_q;
      end

      // loader
      phase_q <= phase_next;
      if (advance) begin
        load_q        <= leave ? burst_first_q + burst_grants_q : load_q + 5'd1;
        ring_loaded_q <= '0;
      end else if (issue && item == ITEM_RING) begin
        ring_loaded_q <= ring_loaded_q + 15'd1;
      end
      if (advance) begin
        load_left_q <= record_words_q[follow_slot];
      end else if (issue) begin
        load_left_q <= left_now - 15'd1;
      end
      if (issue && item == ITEM_HEADER) begin
        ploam_index_q <= '0;
      end else if (issue && item == ITEM_PLOAM) begin
        ploam_index_q <= ploam_index_q + 2'd1;
      end
      if (allocate_ring) begin
        ring_alloc_q <= ring_alloc_q + 11'd1;
      end
      if (read_now) begin
        read_pointer_q <= read_pointer_q + 11'd1;
      end
      read_valid    <= read_now;
      read_address  <= read_pointer_q[9:0];
      stage_valid_q <= {stage_valid_q[2:0], (issue && item != ITEM_RING) || read_now};
      reserved_q    <= reserved_next;

      // FIFO
      if (issue) begin
        fifo_write_q <= fifo_write_q + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 4'd1;
      end

      // bursts
      if (starting) begin
        burst_active_q <= 1'b1;
        burst_first_q  <= start_q;
        burst_grants_q <= start_grants;
        start_q        <= start_q + start_grants;
      end
      if (burst_word) begin
        underrun_q <= (continuing && underrun_q) || new_underrun;
        if (part_end) begin
          head_q          <= head_q + 5'd1;
          current_q       <= follow_record;
          part_rest_q     <= follow_rest;
          part_underran_q <= 1'b0;
          ring_sent_q     <= '0;
          if (record_last_q[now_slot]) begin
            burst_active_q <= 1'b0;
          end
          // a grant that ends before its fitting finished has no end to wait for
          if (end_q == head_q && !link_end_q) begin
            end_q <= end_q + 5'd1;
          end
        end else begin
          current_q       <= record_now;
          part_rest_q     <= rest_after;
          part_underran_q <= (continuing && part_underran_q) || new_underrun;
          ring_sent_q     <= sent_after;
        end
      end
      if (pop_ring) begin
        sent_open_q <= fifo_open_q[fifo_head] && !silent_now;
      end else if (starting) begin
        sent_open_q <= 1'b0;
      end

      if (part_end && flagged_now) begin
        silent_queue_q[record_queue_q[now_slot]] <= 1'b1;
      end
      if (starting) begin
        burst_blocked_q <= ring_blocked_q;
      end

      // underrun
      // Ring reads stop until the rewind. The words of later bursts that are
      // already built stay in the FIFO, and a loader still inside this burst
      // moves on to the next one. The loader issued nothing in this cycle.
      stop_started_q <= stop_now;
      if (stop_now) begin
        ring_stopped_q <= 1'b1;
      end
      if (new_underrun) begin
        ring_blocked_q <= 1'b1;
        ring_stopped_q <= 1'b1;
        if (loader_inside) begin
          load_q        <= first_now + grants_now;
          phase_q       <= HEADER;
          ring_loaded_q <= '0;
        end
      end

      // loader position for an underrun in the next cycle
      // After a move or a rewind, and for the next burst after a start, the
      // position is not known a cycle early, so the loader stops.
      advance_q      <= advance;
      burst_inside_q <= {inside_after, loader_inside};
      start_inside_q <= {start_inside_after, start_inside};
      if (leave) begin
        burst_inside_q <= 2'b00;
        start_inside_q <= 2'b11;
      end
      if (new_underrun || link_rewind_execute_q) begin
        burst_inside_q <= 2'b11;
      end
      if (starting || new_underrun || link_rewind_execute_q) begin
        start_inside_q <= 2'b11;
      end

      flush_done_q <= phy_flush && flush_ack_q && !burst_active_q && !link_rewind_execute_q;

      // rewind
      if (link_rewind_execute_q) begin
        tail_q         <= '0;
        end_q          <= '0;
        offer_q        <= '0;
        start_q        <= '0;
        head_q         <= '0;
        load_q         <= '0;
        phase_q        <= HEADER;
        ring_loaded_q  <= '0;
        ring_blocked_q <= 1'b0;
        ring_stopped_q <= 1'b0;
        stop_started_q <= 1'b0;
        reserved_q     <= '0;
        ring_alloc_q   <= link_reserve_pointer_q;
        read_pointer_q <= link_reserve_pointer_q;
        read_valid     <= 1'b0;
        stage_valid_q  <= '0;
        fifo_write_q   <= '0;
        fifo_read_q    <= '0;
        sent_open_q    <= 1'b0;
        silent_queue_q <= '0;
      end
    end
  end

  // Boundary registers, outputs to the west

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_committed        <= 1'b0;
      burst_committed_grants <= '0;
      burst_done             <= 1'b0;
      burst_done_underrun    <= 1'b0;
      burst_done_sdu_count   <= '0;
      burst_done_header_sent <= 1'b0;
      burst_last_strobe      <= 1'b0;
      burst_underrun         <= 1'b0;
      flush_done             <= 1'b0;
      ring_read_pointer      <= '0;
      history_open_address   <= '0;
      occupancy_queue        <= '0;
      ploam_index            <= '0;
      event_underrun         <= 1'b0;
      event_burst_done       <= 1'b0;
      event_word             <= 1'b0;
      event_ploam_sent       <= 1'b0;
      flush_status           <= 1'b1;
    end else begin
      burst_committed        <= committed_q;
      burst_committed_grants <= committed_grants_q;
      burst_done             <= done_q;
      burst_done_underrun    <= done_underrun_q;
      burst_done_sdu_count   <= done_count_q;
      burst_done_header_sent <= done_header_q;
      burst_last_strobe      <= last_strobe_q;
      burst_underrun         <= underrun_pulse_q;
      flush_done             <= flush_done_q;
      ring_read_pointer      <= read_pointer_q;
      history_open_address   <= read_address[3:0];
      occupancy_queue        <= stage_queue_q;
      ploam_index            <= stage_index_q[0];
      event_underrun         <= event_underrun_q;
      event_burst_done       <= event_burst_done_q;
      event_word             <= event_word_q;
      event_ploam_sent       <= event_ploam_sent_q;
      flush_status           <= phy_flush;
    end
  end

endmodule
