// Burst unit: PHY schedules, burst words, output FIFO and strobe answers
//
// Each scheduled grant leaves a record here, and we offer the records'
// schedules to the PHY in order. A loader builds every record's words in
// burst order into an eight-word output FIFO under credit, with generated
// words travelling beside the ring reads so that the order holds. A strobe
// pops the FIFO into the pop register and then the output register, where
// the BIP goes into the trailer. A strobe that finds the FIFO empty turns
// the rest of its burst into idle words, the first of which closes a frame
// that the last ring word left open with LF 0.

module bpe_burst (
  input  logic                  clk,
  input  logic                  rst_n,

  // records from the scheduler
  input  logic                  record_valid,
  output logic                  record_ready,
  input  logic [1:0]            record_frame,
  input  logic [15:0]           record_start,
  input  logic [14:0]           record_words,
  input  logic [1:0]            record_profile,
  input  logic                  record_fwi,
  input  logic                  record_ploam,
  input  logic                  record_dbru,
  input  logic [3:0]            record_queue,
  input  logic                  record_end_valid,
  input  logic [14:0]           record_end_ring_words,
  input  logic                  record_end_bridge,

  // burst progress to the grant table
  output logic                  burst_committed,
  output logic                  burst_started,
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

  // SDU history in the realign unit
  output logic                  history_request,
  output logic [3:0]            history_address,
  input  logic [15:0]           history_count,
  output logic [3:0]            history_open_address,
  input  logic                  history_open,
  input  logic [15:0]           history_open_port,
  input  logic                  history_open_lf,

  // registers
  input  logic [9:0]            cfg_onu_id,
  input  logic [8:0]            cfg_ind,
  input  logic [15:0][23:0]     cfg_occupancy,
  input  logic [11:0][31:0]     cfg_ploam,
  input  logic                  ploam_pending,
  output logic                  event_underrun,
  output logic                  event_burst_done,
  output logic                  event_word,
  output logic                  event_ploam_sent,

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

  // Record table

  logic [1:0]  record_frame_q        [8];
  logic [15:0] record_start_q        [8];
  logic [14:0] record_words_q        [8];
  logic [1:0]  record_profile_q      [8];
  logic        record_fwi_q          [8];
  logic        record_ploam_q        [8];
  logic        record_dbru_q         [8];
  logic [3:0]  record_queue_q        [8];
  logic        record_ended_q        [8];
  logic [14:0] record_ring_words_q   [8];
  logic        record_bridge_q       [8];

  // Pointers, with a wrap bit
  logic [3:0] tail_q;
  logic [3:0] end_q;
  logic [3:0] offer_q;
  logic [3:0] start_q;
  logic [3:0] head_q;
  logic [3:0] load_q;

  logic       record_push;
  logic [2:0] end_slot;

  assign record_push    = record_valid && record_ready;
  assign end_slot       = end_q[2:0];

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_frame_q[tail_q[2:0]]   <= record_frame;
      record_start_q[tail_q[2:0]]   <= record_start;
      record_words_q[tail_q[2:0]]   <= record_words;
      record_profile_q[tail_q[2:0]] <= record_profile;
      record_fwi_q[tail_q[2:0]]     <= record_fwi;
      record_ploam_q[tail_q[2:0]]   <= record_ploam;
      record_dbru_q[tail_q[2:0]]    <= record_dbru;
      record_queue_q[tail_q[2:0]]   <= record_queue;
    end
    if (record_end_valid) begin
      record_ring_words_q[end_slot] <= record_end_ring_words;
      record_bridge_q[end_slot]     <= record_end_bridge;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        record_ended_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (rewind_execute) begin
          record_ended_q[i] <= 1'b0;
        end else if (record_end_valid && end_slot == 3'(i)) begin
          record_ended_q[i] <= 1'b1;
        end else if (record_push && tail_q[2:0] == 3'(i)) begin
          record_ended_q[i] <= 1'b0;
        end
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
  logic         handshake;
  logic         offer;
  logic [2:0]   offer_slot;

  assign handshake  = phy_sched_valid && phy_sched_ready;
  assign offer_slot = offer_q[2:0];
  assign offer      = (flush_state_q == NORMAL) && !rewind_request && !phy_sched_valid && (offer_q != tail_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state_q     <= FLUSH;
      phy_flush         <= 1'b1;
      phy_sched_valid   <= 1'b0;
      phy_sched_frame   <= '0;
      phy_sched_start   <= '0;
      phy_sched_words   <= '0;
      phy_sched_profile <= '0;
      phy_sched_fwi     <= 1'b0;
      burst_committed   <= 1'b0;
    end else begin
      burst_committed <= handshake;

      case (flush_state_q)
        NORMAL: begin
          if (rewind_request) begin
            flush_state_q   <= FLUSH;
            phy_flush       <= 1'b1;
            phy_sched_valid <= 1'b0;
          end else if (offer) begin
            phy_sched_valid   <= 1'b1;
            phy_sched_frame   <= record_frame_q[offer_slot];
            phy_sched_start   <= record_start_q[offer_slot];
            phy_sched_words   <= record_words_q[offer_slot];
            phy_sched_profile <= record_profile_q[offer_slot];
            phy_sched_fwi     <= record_fwi_q[offer_slot];
          end else if (handshake) begin
            // phy_sched_ready arrives late in the cycle, so it reaches only
            // this flop, the offer pointer and burst_committed. An offer needs
            // valid low, so it never meets a handshake.
            phy_sched_valid <= 1'b0;
          end
        end

        FLUSH: begin
          if (rewind_execute || (flush_done && !rewind_request)) begin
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

  // Loader

  typedef enum logic [2:0] {
    HEADER,
    PLOAM,
    DBRU,
    RING,
    FILL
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
  logic [3:0]  reserved_q;
  logic [10:0] read_pointer_q;

  logic [2:0]  load_slot;
  logic        load_present;
  logic        ring_complete;
  logic        ring_ready;
  logic        issue;
  item_t       item;
  phase_t      phase_next;
  logic        record_loaded;
  logic        trailer_due;

  assign load_slot     = load_q[2:0];
  assign load_present  = load_q != tail_q;
  assign ring_complete = record_ended_q[load_slot] && (ring_loaded_q == record_ring_words_q[load_slot]);
  assign ring_ready    = !ring_blocked_q && (read_pointer_q != write_pointer);
  assign trailer_due   = load_left_q == 15'd1;

  always_comb begin
    issue         = 1'b0;
    item          = ITEM_IDLE;
    phase_next    = phase_q;
    record_loaded = 1'b0;

    case (phase_q)
      HEADER: begin
        issue = 1'b1;
        item  = ITEM_HEADER;
        if (record_ploam_q[load_slot]) begin
          phase_next = PLOAM;
        end else if (record_dbru_q[load_slot]) begin
          phase_next = DBRU;
        end else begin
          phase_next = RING;
        end
      end

      PLOAM: begin
        issue = 1'b1;
        item  = ITEM_PLOAM;
        if (ploam_index_q == 2'd2 && record_dbru_q[load_slot]) begin
          phase_next = DBRU;
        end else if (ploam_index_q == 2'd2) begin
          phase_next = RING;
        end
      end

      DBRU: begin
        issue      = 1'b1;
        item       = ITEM_DBRU;
        phase_next = RING;
      end

      RING: begin
        if (ring_complete) begin
          issue      = 1'b1;
          phase_next = FILL;
          if (record_bridge_q[load_slot]) begin
            item = ITEM_BRIDGE;
          end else if (trailer_due) begin
            item          = ITEM_TRAILER;
            phase_next    = HEADER;
            record_loaded = 1'b1;
          end
        end else if (ring_ready) begin
          issue = 1'b1;
          item  = ITEM_RING;
        end
      end

      default: begin
        issue = 1'b1;
        if (trailer_due) begin
          item          = ITEM_TRAILER;
          phase_next    = HEADER;
          record_loaded = 1'b1;
        end
      end
    endcase

    if (!load_present || reserved_q[3]) begin
      issue         = 1'b0;
      phase_next    = phase_q;
      record_loaded = 1'b0;
    end
  end

  // Word pipeline, four stages in step with the ring read

  logic [3:0]       stage_valid_q;
  item_t            stage_item_q  [4];
  logic [1:0]       stage_index_q [4];
  logic [3:0]       stage_queue_q [4];

  always_ff @(posedge clk) begin
    stage_item_q[0]  <= item;
    stage_index_q[0] <= ploam_index_q;
    stage_queue_q[0] <= record_queue_q[load_slot];
    for (int s = 1; s < 4; s++) begin
      stage_item_q[s]  <= stage_item_q[s-1];
      stage_index_q[s] <= stage_index_q[s-1];
      stage_queue_q[s] <= stage_queue_q[s-1];
    end
  end

  // Open frame of each ring word, looked up in the realign history with
  // its read and carried to the FIFO beside the data
  logic        lookup_open_q [2];
  logic [15:0] lookup_port_q [2];
  logic        lookup_lf_q   [2];

  assign history_open_address = read_address[3:0];

  always_ff @(posedge clk) begin
    lookup_open_q[0] <= history_open;
    lookup_port_q[0] <= history_open_port;
    lookup_lf_q[0]   <= history_open_lf;
    lookup_open_q[1] <= lookup_open_q[0];
    lookup_port_q[1] <= lookup_port_q[0];
    lookup_lf_q[1]   <= lookup_lf_q[0];
  end

  // Words are built from the registers as they enter the FIFO
  logic [31:0]  burst_header;
  logic [23:0]  occupancy;
  logic [127:0] built_word;
  item_t        built_item;
  logic [1:0]   built_index;

  assign built_item  = stage_item_q[3];
  assign built_index = stage_index_q[3];
  assign occupancy   = cfg_occupancy[stage_queue_q[3]];

  always_comb begin
    burst_header = {cfg_onu_id, cfg_ind, 13'd0};
    for (int k = 0; k < 12; k++) begin
      burst_header[k+1] = ^(burst_header & CHECK_MASK[64*k+:32]);
    end
    burst_header[0] = ^burst_header[31:1];
  end

  always_comb begin
    case (built_item)
      ITEM_HEADER:  built_word = {96'd0, byte_swap(burst_header)};
      ITEM_PLOAM:   built_word = {cfg_ploam[4*built_index+3], cfg_ploam[4*built_index+2],
                                  cfg_ploam[4*built_index+1], cfg_ploam[4*built_index]};
      ITEM_DBRU:    built_word = {96'd0, byte_swap({occupancy, dbru_crc(occupancy)})};
      ITEM_RING:    built_word = read_data;
      ITEM_BRIDGE:  built_word = BRIDGE_WORD;
      ITEM_IDLE:    built_word = IDLE_WORD;
      default:      built_word = '0;
    endcase
  end

  // Output FIFO

  logic [127:0] fifo_data_q     [8];
  logic         fifo_ring_q     [8];
  logic         fifo_ploam_q    [8];
  logic         fifo_open_q     [8];
  logic [15:0]  fifo_port_q     [8];
  logic         fifo_lf_q       [8];
  logic [3:0]   fifo_write_q;
  logic [3:0]   fifo_read_q;
  logic         fifo_push;
  logic         fifo_empty;
  logic [2:0]   fifo_head;

  assign fifo_push  = stage_valid_q[3];
  assign fifo_empty = fifo_write_q == fifo_read_q;
  assign fifo_head  = fifo_read_q[2:0];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data_q[fifo_write_q[2:0]]  <= built_word;
      fifo_ring_q[fifo_write_q[2:0]]  <= built_item == ITEM_RING;
      fifo_ploam_q[fifo_write_q[2:0]] <= (built_item == ITEM_PLOAM) && (built_index == 2'd2) && ploam_pending;
      fifo_open_q[fifo_write_q[2:0]]  <= (built_item == ITEM_RING) && lookup_open_q[1];
      fifo_port_q[fifo_write_q[2:0]]  <= lookup_port_q[1];
      fifo_lf_q[fifo_write_q[2:0]]    <= lookup_lf_q[1];
    end
  end

  // Pop stage

  logic        burst_active_q;
  logic [14:0] remaining_q;
  logic [3:0]  burst_record_q;
  logic        underrun_q;
  logic [14:0] ring_sent_q;
  logic [10:0] sent_pointer_q;

  logic        starting;
  logic        continuing;
  logic        burst_word;
  logic        last_word;
  logic        take_fifo;
  logic        new_underrun;
  logic [3:0]  current_record;
  logic [14:0] current_sent;
  logic        all_sent;
  logic        pop_ring;

  assign starting       = request_q && !burst_active_q && !flush_ack_q && (start_q != offer_q);
  assign continuing     = request_q && burst_active_q;
  assign burst_word     = starting || continuing;
  assign last_word      = continuing && (remaining_q == 15'd1);
  assign take_fifo      = burst_word && !(continuing && underrun_q) && !fifo_empty;
  assign new_underrun   = burst_word && !(continuing && underrun_q) && fifo_empty;
  assign current_record = starting ? start_q : burst_record_q;
  assign current_sent   = starting ? 15'd0 : ring_sent_q;
  assign all_sent       = record_ended_q[burst_record_q[2:0]] && (record_ring_words_q[burst_record_q[2:0]] == ring_sent_q);
  assign pop_ring       = take_fifo && fifo_ring_q[fifo_head];

  // Burst reports, oldest first
  // A burst is reported once its last word is strobed and, after an
  // underrun, its SDU count has come back from the realign history. The
  // next burst may start meanwhile, so each burst gets its own entry.
  logic [3:0]  report_valid_q;
  logic [3:0]  report_started_q;
  logic [3:0]  report_ended_q;
  logic [3:0]  report_waiting_q;
  logic [3:0]  report_underrun_q;
  logic [15:0] report_count_q [4];
  logic [3:0]  report_header_q;
  logic [1:0]  report_head_q;
  logic [1:0]  report_tail_q;
  logic [1:0]  lookup_entry_q;
  logic        lookup_q;
  logic        underrun_seen_q;
  logic [1:0]  underrun_entry_q;
  logic [1:0]  current_entry;
  logic        start_now;
  logic        done_now;

  // Start and end are reported for the oldest burst only, start first, so
  // the grant table always sees them in burst order.
  assign current_entry = starting ? report_tail_q : report_tail_q - 2'd1;
  assign start_now     = report_valid_q[report_head_q] && !report_started_q[report_head_q];
  assign done_now      = report_valid_q[report_head_q] && report_started_q[report_head_q] &&
                         report_ended_q[report_head_q] && !report_waiting_q[report_head_q] && !underrun_seen_q;

  // Closing frame
  // The pop stage keeps the open frame of the last ring word it sent. If an
  // underrun cuts that frame and it is not the SDU's last fragment, the first
  // idle word starts with an empty LF 1 frame on its Port-ID, so that the OLT
  // closes the broken SDU instead of joining it to the resent one.
  logic        sent_open_q;
  logic [15:0] sent_port_q;
  logic        sent_lf_q;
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
    if (take_fifo) begin
      pop_data_q <= fifo_data_q[fifo_head];
    end else if (closing_due) begin
      pop_data_q <= closing_word;
    end else begin
      pop_data_q <= IDLE_WORD;
    end
    if (starting) begin
      report_count_q[report_tail_q]  <= '0;
      report_header_q[report_tail_q] <= 1'b0;
    end
    if (lookup_q) begin
      report_count_q[lookup_entry_q]  <= history_count;
      report_header_q[lookup_entry_q] <= history_count == 16'd0;
    end
    if (pop_ring) begin
      sent_port_q <= fifo_port_q[fifo_head];
      sent_lf_q   <= fifo_lf_q[fifo_head];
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
    case ({issue, take_fifo})
      2'b10:   reserved_next = reserved_q + 4'd1;
      2'b01:   reserved_next = reserved_q - 4'd1;
      default: reserved_next = reserved_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q                 <= '0;
      end_q                  <= '0;
      offer_q                <= '0;
      start_q                <= '0;
      head_q                 <= '0;
      load_q                 <= '0;
      record_ready           <= 1'b0;
      phase_q                <= HEADER;
      ploam_index_q          <= '0;
      ring_loaded_q          <= '0;
      load_left_q            <= '0;
      ring_blocked_q         <= 1'b0;
      reserved_q             <= '0;
      read_pointer_q         <= '0;
      read_valid             <= 1'b0;
      read_address           <= '0;
      stage_valid_q          <= '0;
      fifo_write_q           <= '0;
      fifo_read_q            <= '0;
      burst_active_q         <= 1'b0;
      remaining_q            <= '0;
      burst_record_q         <= '0;
      underrun_q             <= 1'b0;
      ring_sent_q            <= '0;
      sent_pointer_q         <= '0;
      history_request        <= 1'b0;
      history_address        <= '0;
      lookup_q               <= 1'b0;
      lookup_entry_q         <= '0;
      underrun_seen_q        <= 1'b0;
      underrun_entry_q       <= '0;
      report_valid_q         <= '0;
      report_started_q       <= '0;
      report_ended_q         <= '0;
      report_waiting_q       <= '0;
      report_underrun_q      <= '0;
      report_head_q          <= '0;
      report_tail_q          <= '0;
      burst_started          <= 1'b0;
      burst_done             <= 1'b0;
      burst_done_underrun    <= 1'b0;
      burst_done_sdu_count   <= '0;
      burst_done_header_sent <= 1'b0;
      burst_last_strobe      <= 1'b0;
      burst_underrun         <= 1'b0;
      sent_open_q            <= 1'b0;
      flush_done             <= 1'b0;
      event_underrun         <= 1'b0;
      event_burst_done       <= 1'b0;
      event_word             <= 1'b0;
      event_ploam_sent       <= 1'b0;
    end else begin
      // events of this strobe
      event_word        <= burst_word;
      event_burst_done  <= last_word;
      burst_last_strobe <= last_word;
      event_underrun    <= new_underrun;
      burst_underrun    <= new_underrun;
      event_ploam_sent  <= take_fifo && fifo_ploam_q[fifo_head];

      // record table
      if (record_push) begin
        tail_q <= tail_q + 4'd1;
      end
      if (record_end_valid) begin
        end_q <= end_q + 4'd1;
      end
      if (handshake) begin
        offer_q <= offer_q + 4'd1;
      end
      if (starting) begin
        start_q <= start_q + 4'd1;
      end
      if (done_now) begin
        head_q <= head_q + 4'd1;
        if (end_q == head_q && !record_end_valid) begin
          end_q <= end_q + 4'd1;
        end
      end
      record_ready <= (tail_q + 4'(record_push) - head_q) != 4'd8;

      // loader
      phase_q <= phase_next;
      if (record_loaded) begin
        load_q        <= load_q + 4'd1;
        ring_loaded_q <= '0;
      end
      if (issue && item == ITEM_HEADER) begin
        ploam_index_q <= '0;
      end else if (issue && item == ITEM_PLOAM) begin
        ploam_index_q <= ploam_index_q + 2'd1;
      end
      if (issue && item == ITEM_RING) begin
        ring_loaded_q  <= ring_loaded_q + 15'd1;
        read_pointer_q <= read_pointer_q + 11'd1;
      end
      if (issue && phase_q == HEADER) begin
        load_left_q <= record_words_q[load_slot] - 15'd1;
      end else if (issue) begin
        load_left_q <= load_left_q - 15'd1;
      end
      read_valid    <= issue && item == ITEM_RING;
      read_address  <= read_pointer_q[9:0];
      stage_valid_q <= {stage_valid_q[2:0], issue};
      reserved_q    <= reserved_next;

      // FIFO
      if (fifo_push) begin
        fifo_write_q <= fifo_write_q + 4'd1;
      end
      if (take_fifo) begin
        fifo_read_q <= fifo_read_q + 4'd1;
      end

      // bursts
      if (starting) begin
        burst_active_q <= 1'b1;
        remaining_q    <= record_words_q[start_q[2:0]] - 15'd1;
        burst_record_q <= start_q;
        underrun_q     <= 1'b0;
        ring_sent_q    <= '0;
      end else if (continuing) begin
        remaining_q <= remaining_q - 15'd1;
        if (last_word) begin
          burst_active_q <= 1'b0;
        end
      end
      if (pop_ring) begin
        ring_sent_q    <= current_sent + 15'd1;
        sent_pointer_q <= sent_pointer_q + 11'd1;
        sent_open_q    <= fifo_open_q[fifo_head];
      end else if (starting) begin
        sent_open_q    <= 1'b0;
      end

      // underrun: drop the FIFO and the words in flight, and move the
      // loader to the next record without further ring reads
      history_request <= 1'b0;
      lookup_q        <= history_request;
      underrun_seen_q <= new_underrun;
      if (new_underrun) begin
        underrun_q       <= 1'b1;
        underrun_entry_q <= current_entry;
        stage_valid_q    <= '0;
        read_valid       <= 1'b0;
        reserved_q       <= '0;
        fifo_write_q     <= '0;
        fifo_read_q      <= '0;
        load_q           <= current_record + 4'd1;
        phase_q          <= HEADER;
        ring_loaded_q    <= '0;
        ring_blocked_q   <= 1'b1;
      end

      // reports
      if (starting) begin
        report_valid_q[report_tail_q]    <= 1'b1;
        report_started_q[report_tail_q]  <= 1'b0;
        report_ended_q[report_tail_q]    <= 1'b0;
        report_waiting_q[report_tail_q]  <= 1'b0;
        report_underrun_q[report_tail_q] <= 1'b0;
        report_tail_q                    <= report_tail_q + 2'd1;
      end
      if (start_now) begin
        report_started_q[report_head_q] <= 1'b1;
      end
      // The underrun burst's record and ring words sent are in registers
      // from the next cycle on, so the SDU lookup is decided there.
      if (underrun_seen_q) begin
        report_underrun_q[underrun_entry_q] <= !all_sent;
        report_waiting_q[underrun_entry_q]  <= !all_sent && ring_sent_q != 15'd0;
        lookup_entry_q                      <= underrun_entry_q;
        history_request                     <= !all_sent && ring_sent_q != 15'd0;
        history_address                     <= sent_pointer_q[3:0] - 4'd1;
      end
      if (lookup_q) begin
        report_waiting_q[lookup_entry_q] <= 1'b0;
      end
      if (last_word) begin
        report_ended_q[current_entry] <= 1'b1;
      end
      if (done_now) begin
        report_valid_q[report_head_q] <= 1'b0;
        report_head_q                 <= report_head_q + 2'd1;
      end

      burst_started <= start_now;
      burst_done    <= done_now;
      if (done_now) begin
        burst_done_underrun    <= report_underrun_q[report_head_q];
        burst_done_sdu_count   <= report_count_q[report_head_q];
        burst_done_header_sent <= report_header_q[report_head_q];
      end

      flush_done <= phy_flush && flush_ack_q && !burst_active_q && (report_valid_q == 4'd0) && !rewind_execute;

      // rewind
      if (rewind_execute) begin
        tail_q         <= '0;
        end_q          <= '0;
        offer_q        <= '0;
        start_q        <= '0;
        head_q         <= '0;
        load_q         <= '0;
        record_ready   <= 1'b1;
        phase_q        <= HEADER;
        ring_loaded_q  <= '0;
        ring_blocked_q <= 1'b0;
        reserved_q     <= '0;
        read_pointer_q <= ring_reserve_pointer;
        sent_pointer_q <= ring_reserve_pointer;
        read_valid     <= 1'b0;
        stage_valid_q  <= '0;
        fifo_write_q   <= '0;
        fifo_read_q    <= '0;
        sent_open_q    <= 1'b0;
      end
    end
  end

  assign ring_read_pointer = read_pointer_q;

endmodule
