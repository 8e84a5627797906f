// Realign: payload beats and commands into ring words
//
// Each read command says where its bytes sit in the beats, and whether an
// XGEM header goes in front or padding behind. The first stage takes the
// command for each beat from the FIFO and works out the header and the byte
// counts, the second places them after the accumulator's fill level, and
// the third moves the bytes and writes every full word, at most two per
// cycle. An END command closes a grant by completing its last word with
// idle fill. A 16-entry history keeps, for every word written, the SDU
// count and the frame left open at its end, for the burst unit's underrun
// handling.

module bpe_realign (
  input  logic              clk,
  input  logic              rst_n,

  // commands from the fetch issuer
  input  logic              realign_cmd_valid,
  output logic              realign_cmd_ready,
  input  logic              realign_cmd_end,
  input  logic [4:0]        realign_cmd_beats,
  input  logic [3:0]        realign_cmd_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]        realign_cmd_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              realign_cmd_header,
  input  logic [13:0]       realign_cmd_pli,
  input  logic [15:0]       realign_cmd_port,
  input  logic              realign_cmd_lf,
  input  logic              realign_cmd_frame_end,

  // payload beats
  input  logic              realign_beat_valid,
  input  logic [127:0]      realign_beat_data,

  // ring writes
  output logic [1:0]        write_valid,
  output logic [1:0][127:0] write_data,
  input  logic [3:0]        write_pointer,

  // SDU history for the underrun rule
  input  logic [3:0]        history_open_address,
  output logic [15:0]       history_count,
  output logic              history_open,
  output logic [15:0]       history_open_port,
  output logic              history_open_lf,

  input  logic              rewind_execute,
  output logic              realign_idle
);

  // XGEM header check bits
  // Bit j of the header is the coefficient of x^(j-1) once the data is
  // shifted up by x^12, so each check bit is the parity of a fixed mask.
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

  // Idle fill that completes a grant's last word, by fill level
  localparam logic [127:0] FILL_AT_4  = 128'h0000_0000_8D26_0000_FFFF_1000_0000_0000;
  localparam logic [127:0] FILL_AT_8  = 128'h9E29_0000_FFFF_0000_0000_0000_0000_0000;
  localparam logic [127:0] FILL_AT_12 = 128'hFFFF_1000_0000_0000_0000_0000_0000_0000;

  // Command FIFO

  typedef struct packed {
    logic [3:0]  last_beat;
    logic [3:0]  offset;
    logic [3:0]  last_end;
    logic        header;
    logic [13:0] pli;
    logic [15:0] port;
    logic        lf;
    logic        frame_end;
  } command_t;

  command_t   fifo_q [16];
  logic       fifo_end_q [16];
  logic [3:0] fifo_write_q;
  logic [3:0] fifo_read_q;
  logic [3:0] fifo_second_q;
  logic [4:0] fifo_count_q;
  logic       push;
  command_t   incoming;

  assign push = realign_cmd_valid && realign_cmd_ready;

  assign incoming.last_beat = 4'(realign_cmd_beats - 5'd1);
  assign incoming.offset    = realign_cmd_offset;
  assign incoming.last_end  = realign_cmd_offset + realign_cmd_bytes[3:0] - 4'd1;
  assign incoming.header    = realign_cmd_header;
  assign incoming.pli       = realign_cmd_pli;
  assign incoming.port      = realign_cmd_port;
  assign incoming.lf        = realign_cmd_lf;
  assign incoming.frame_end = realign_cmd_frame_end;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[fifo_write_q]     <= incoming;
      fifo_end_q[fifo_write_q] <= realign_cmd_end;
    end
  end

  // Stage 1: command of each beat

  // An END at the head is taken together with the first beat of the next
  // grant, whose command is the second entry. Whether the head is an END
  // is kept in a flop, because it steers the whole stage.
  logic       head_end_q;
  command_t   active;
  logic       end_now;
  logic [3:0] beat_index_q;
  logic       first_beat;
  logic       last_beat;
  logic       read_done;
  logic       advance;
  logic [1:0] pops;

  assign end_now    = head_end_q;
  assign active     = end_now ? fifo_q[fifo_second_q] : fifo_q[fifo_read_q];
  assign first_beat = beat_index_q == 4'd0;
  assign last_beat  = beat_index_q == active.last_beat;
  assign read_done  = realign_beat_valid && last_beat;
  assign advance    = realign_beat_valid || end_now;
  assign pops       = 2'(end_now) + 2'(read_done);

  // Byte counts of the beat
  logic [3:0] beat_start;
  logic [4:0] beat_stop;

  assign beat_start = first_beat ? active.offset : 4'd0;
  assign beat_stop  = last_beat ? {1'b0, active.last_end} + 5'd1 : 5'd16;

  // Stage 1 registers
  logic             step_valid_q;
  logic             step_end_q;
  logic             step_header_q;
  logic [3:0]       step_start_q;
  logic [4:0]       step_stop_q;
  logic [1:0]       step_pad_q;
  logic             step_sdu_q;
  logic             step_frame_end_q;
  logic [13:0]      step_pli_q;
  logic [15:0]      step_port_q;
  logic             step_lf_q;
  logic [15:0][7:0] step_beat_q;

  always_ff @(posedge clk) begin
    step_end_q       <= end_now;
    step_header_q    <= realign_beat_valid && first_beat && active.header;
    step_start_q     <= realign_beat_valid ? beat_start : 4'd0;
    step_stop_q      <= realign_beat_valid ? beat_stop : 5'd0;
    step_pad_q       <= (read_done && active.frame_end) ? 2'd0 - active.pli[1:0] : 2'd0;
    step_sdu_q       <= read_done && active.frame_end && active.lf;
    step_frame_end_q <= read_done && active.frame_end;
    step_pli_q       <= active.pli;
    step_port_q      <= active.port;
    step_lf_q        <= active.lf;
    step_beat_q      <= realign_beat_data;
  end

  // Stage 2: positions

  // Only the fill level loops from one step to the next, so this stage
  // works out where each part of the step goes and the placement follows
  // in the next stage.
  logic [3:0]  fill_q;
  logic [4:0]  start;
  logic [5:0]  payload_at;
  logic [5:0]  pad_at;
  logic [5:0]  total;
  logic [15:0] sdu_count_q;
  logic [15:0] sdu_base;

  assign start      = (step_end_q && fill_q != 4'd0) ? 5'd16 : {1'b0, fill_q};
  assign payload_at = {1'b0, start} + (step_header_q ? 6'd8 : 6'd0);
  assign pad_at     = payload_at + {1'b0, step_stop_q} - {2'b0, step_start_q};
  assign total      = pad_at + {4'b0, step_pad_q};
  assign sdu_base   = step_end_q ? 16'd0 : sdu_count_q;

  // Open frame at the end of each word
  // A frame is open from the end of its header to its last byte. The header
  // always comes whole with a read's first beat, so a frame that was open
  // before the step is the one that the step continues.
  logic        open_q;
  logic [15:0] open_port_q;
  logic        open_lf_q;
  logic        frame_before;
  logic        open_after;
  logic [1:0]  open_word;

  assign frame_before = open_q && !step_end_q;
  assign open_after   = (step_header_q || frame_before) && !step_frame_end_q;

  always_comb begin
    for (int word = 0; word < 2; word++) begin
      open_word[word] = (step_header_q ? (payload_at <= 6'(16 * (word + 1))) : frame_before) &&
                        !(step_frame_end_q && total <= 6'(16 * (word + 1)));
    end
  end

  // XGEM header
  logic [63:0] xgem_header;

  always_comb begin
    xgem_header = {step_pli_q, 2'b00, step_port_q, 18'd0, step_lf_q, 13'd0};
    for (int k = 0; k < 12; k++) begin
      xgem_header[k+1] = ^(xgem_header & CHECK_MASK[64*k+:64]);
    end
    xgem_header[0] = ^xgem_header[63:1];
  end

  // Stage 2 registers
  logic             place_valid_q;
  logic [3:0]       place_fill_q;
  logic [4:0]       place_start_q;
  logic [5:0]       place_payload_q;
  logic [5:0]       place_pad_q;
  logic [3:0]       place_rotate_q;
  logic             place_one_q;
  logic             place_two_q;
  logic [15:0]      place_count_q [2];
  logic [1:0]       place_open_q;
  logic [15:0]      place_port_q;
  logic             place_lf_q;
  logic [7:0][7:0]  place_xgem_q;
  logic [15:0][7:0] place_beat_q;

  always_ff @(posedge clk) begin
    place_fill_q     <= fill_q;
    place_start_q    <= start;
    place_payload_q  <= payload_at;
    place_pad_q      <= pad_at;
    place_rotate_q   <= payload_at[3:0] - step_start_q;
    place_one_q      <= total >= 6'd16;
    place_two_q      <= total >= 6'd32;
    if (step_end_q && fill_q != 4'd0) begin
      place_count_q[0] <= sdu_count_q;
    end else begin
      place_count_q[0] <= sdu_base + 16'((total == 6'd16) && step_sdu_q);
    end
    place_count_q[1] <= sdu_base + 16'((total == 6'd32) && step_sdu_q);
    place_open_q     <= open_word;
    place_port_q     <= step_header_q ? step_port_q : open_port_q;
    place_lf_q       <= step_header_q ? step_lf_q : open_lf_q;
    for (int j = 0; j < 8; j++) begin
      place_xgem_q[j] <= xgem_header[63-8*j-:8];
    end
    place_beat_q     <= step_beat_q;
  end

  // Stage 3: byte placement

  // Header and beat rotated onto their ring lanes
  logic [15:0][7:0] header_lanes;
  logic [15:0][7:0] beat_lanes;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      header_lanes[lane] = place_xgem_q[3'(lane - int'(place_start_q[3:0]))];
      beat_lanes[lane]   = place_beat_q[4'(lane - int'(place_rotate_q))];
    end
  end

  // Fill of a grant's last word
  logic [15:0][7:0] fill_bytes;

  always_comb begin
    case (place_fill_q[3:2])
      2'd1:    fill_bytes = FILL_AT_4;
      2'd2:    fill_bytes = FILL_AT_8;
      2'd3:    fill_bytes = FILL_AT_12;
      default: fill_bytes = '0;
    endcase
  end

  // Placement over three words
  logic [15:0][7:0] accumulator_q;
  logic [47:0][7:0] placed;

  always_comb begin
    for (int k = 0; k < 48; k++) begin
      if (k < 16 && k < int'(place_fill_q)) begin
        placed[k] = accumulator_q[k % 16];
      end else if (k < int'(place_start_q)) begin
        placed[k] = fill_bytes[k % 16];
      end else if (k < int'(place_payload_q)) begin
        placed[k] = header_lanes[k % 16];
      end else if (k < int'(place_pad_q)) begin
        placed[k] = beat_lanes[k % 16];
      end else begin
        placed[k] = 8'h00;
      end
    end
  end

  // State

  // Ready and idle look only at the count before this cycle's pops, which
  // at worst holds them back for a cycle.
  logic [4:0] count_after_push;
  logic       head_end_next;
  logic       empty_after_pops;

  assign count_after_push = fifo_count_q + 5'(push);
  assign empty_after_pops = fifo_count_q == 5'(pops);

  always_comb begin
    if (empty_after_pops) begin
      head_end_next = push && realign_cmd_end;
    end else begin
      case (pops)
        2'd1:    head_end_next = fifo_end_q[fifo_second_q];
        2'd2:    head_end_next = fifo_end_q[fifo_second_q + 4'd1];
        default: head_end_next = fifo_end_q[fifo_read_q];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q      <= '0;
      fifo_read_q       <= '0;
      fifo_second_q     <= 4'd1;
      fifo_count_q      <= '0;
      head_end_q        <= 1'b0;
      realign_cmd_ready <= 1'b0;
      beat_index_q      <= '0;
      step_valid_q      <= 1'b0;
      place_valid_q     <= 1'b0;
      fill_q            <= '0;
      sdu_count_q       <= '0;
      open_q            <= 1'b0;
      write_valid       <= '0;
      realign_idle      <= 1'b1;
    end else if (rewind_execute) begin
      fifo_write_q      <= '0;
      fifo_read_q       <= '0;
      fifo_second_q     <= 4'd1;
      fifo_count_q      <= '0;
      head_end_q        <= 1'b0;
      realign_cmd_ready <= 1'b1;
      beat_index_q      <= '0;
      step_valid_q      <= 1'b0;
      place_valid_q     <= 1'b0;
      fill_q            <= '0;
      sdu_count_q       <= '0;
      open_q            <= 1'b0;
      write_valid       <= '0;
      realign_idle      <= 1'b1;
    end else begin
      if (push) begin
        fifo_write_q <= fifo_write_q + 4'd1;
      end
      case (pops)
        2'd1: begin
          fifo_read_q   <= fifo_second_q;
          fifo_second_q <= fifo_second_q + 4'd1;
          fifo_count_q  <= count_after_push - 5'd1;
        end
        2'd2: begin
          fifo_read_q   <= fifo_second_q + 4'd1;
          fifo_second_q <= fifo_second_q + 4'd2;
          fifo_count_q  <= count_after_push - 5'd2;
        end
        default: begin
          fifo_count_q  <= count_after_push;
        end
      endcase
      head_end_q        <= head_end_next;
      realign_cmd_ready <= count_after_push < 5'd15;

      if (read_done) begin
        beat_index_q <= '0;
      end else if (realign_beat_valid) begin
        beat_index_q <= beat_index_q + 4'd1;
      end

      step_valid_q  <= advance;
      place_valid_q <= step_valid_q;
      if (step_valid_q) begin
        fill_q      <= total[3:0];
        sdu_count_q <= sdu_base + 16'(step_sdu_q);
        open_q      <= open_after;
      end

      write_valid  <= {place_valid_q && place_two_q, place_valid_q && place_one_q};
      realign_idle <= (count_after_push == 5'd0) && !advance && !step_valid_q && !place_valid_q;
    end
  end

  logic [15:0] written_count [2];
  logic [1:0]  written_open;
  logic [15:0] written_port;
  logic        written_lf;

  always_ff @(posedge clk) begin
    if (step_valid_q && step_header_q) begin
      open_port_q <= step_port_q;
      open_lf_q   <= step_lf_q;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid_q) begin
      if (place_two_q) begin
        accumulator_q <= placed[47:32];
      end else if (place_one_q) begin
        accumulator_q <= placed[31:16];
      end else begin
        accumulator_q <= placed[15:0];
      end
    end
    write_data[0]    <= placed[15:0];
    write_data[1]    <= placed[31:16];
    written_count[0] <= place_count_q[0];
    written_count[1] <= place_count_q[1];
    written_open     <= place_open_q;
    written_port     <= place_port_q;
    written_lf       <= place_lf_q;
  end

  // History, written one cycle behind the words at the ring's WP

  logic [15:0] history_q      [16];
  logic        history_open_q [16];
  logic [15:0] history_port_q [16];
  logic        history_lf_q   [16];
  logic [3:0]  history_slot   [2];

  assign history_slot[0] = write_pointer;
  assign history_slot[1] = write_pointer + 4'd1;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (write_valid[1] && history_slot[1] == 4'(slot)) begin
        history_q[slot]      <= written_count[1];
        history_open_q[slot] <= written_open[1];
        history_port_q[slot] <= written_port;
        history_lf_q[slot]   <= written_lf;
      end else if (write_valid[0] && history_slot[0] == 4'(slot)) begin
        history_q[slot]      <= written_count[0];
        history_open_q[slot] <= written_open[0];
        history_port_q[slot] <= written_port;
        history_lf_q[slot]   <= written_lf;
      end
    end
    history_count     <= history_q[history_open_address];
    history_open      <= history_open_q[history_open_address];
    history_open_port <= history_port_q[history_open_address];
    history_open_lf   <= history_lf_q[history_open_address];
  end

endmodule
