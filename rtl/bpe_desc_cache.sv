// Descriptor cache: eight descriptors per queue in the 256x32 macro, the fill
// engine, and the head registers and lookahead window of the scheduler
//
// For each queue we keep the fill index and the low five bits of the head
// (the scheduler's fetch position) and written indices. A slot is free once
// the head has passed it. Both indices lie within eight below the fill
// index, but the head can run up to eight ahead of the written index when
// descriptors come straight from fill beats, so their difference needs a
// sign. Fills read the 32-byte block that holds the fill index into a
// four-beat buffer, which writes one row per cycle through port 0. Port 1
// loads the head register of each queue and the four descriptors after the
// head of the queue the scheduler is working on, two rows per descriptor and
// one descriptor every two cycles. Each fill beat is also offered to the head
// registers and the window as it lands in the buffer, both descriptors at
// once and ahead of its row writes.

module bpe_desc_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  input  logic [431:0] cfg_base,
  input  logic [63:0]  cfg_size_log2,
  input  logic [255:0] cfg_producer,

  // scheduler
  input  logic [3:0]   select_queue,
  output logic         head_valid,
  output logic [63:0]  head_descriptor,
  input  logic [3:0]   current_queue,
  input  logic         current_active,
  input  logic         consume,
  output logic         next_descriptor_valid,
  output logic [63:0]  next_descriptor,

  // AXI master
  output logic         fill_request_valid,
  input  logic         fill_request_ready,
  output logic [31:4]  fill_request_address,
  input  logic         fill_beat_valid,
  input  logic [127:0] fill_beat_data,

  // rewind
  input  logic         rewind_request,
  input  logic         rewind_execute,
  input  logic [255:0] retired_index,
  output logic         fill_idle,
  output logic         head_load_idle
);

  // Per-queue indices
  logic [15:0] fill_index  [16];
  logic [4:0]  head_low    [16];
  logic [4:0]  written_low [16];
  logic [4:0]  cached      [16];
  logic [3:0]  fill_low    [16];
  logic [15:0] available;


  for (genvar q = 0; q < 16; q++) begin : g_index
    assign fill_low[q]         = fill_index[q][3:0];
    assign cached[q]           = written_low[q] - head_low[q];
    assign available[q]        = !cached[q][4] && (cached[q] != 5'd0);
  end

  // Head registers and lookahead window
  logic [15:0] head_valid_q;
  logic [63:0] head_data [16];
  logic [15:0] head_loading_q;
  logic [3:0]  window_valid_q;
  logic [3:0]  window_loading_q;
  logic [63:0] window_data_q [4];
  logic [3:0]  window_queue_q;
  logic        window_own;
  logic [3:0]  window_load;

  // The scheduler's consume is registered here, because it comes late in the
  // scheduler's fit cycle. Until the head register has moved, in the cycle
  // after, the consumed head is not offered again.
  logic       consume_q;
  logic [3:0] consumed_queue_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_q <= 1'b0;
    end else begin
      consume_q <= consume && !rewind_execute;
    end
  end

  always_ff @(posedge clk) begin
    consumed_queue_q <= current_queue;
  end

  assign head_valid      = head_valid_q[select_queue] && !(consume_q && select_queue == consumed_queue_q);
  assign head_descriptor = head_data[select_queue];

  // Head of the current queue after the consume that lands this cycle
  logic [3:0]  current_head_index;
  logic        current_head_valid;
  logic [3:0]  next_index;
  logic [1:0]  moved_entry;

  assign current_head_index = head_low[current_queue][3:0] + 4'(consume_q);
  assign next_index         = current_head_index + 4'd1;
  assign moved_entry        = current_head_index[1:0];
  assign window_own         = (window_queue_q == current_queue);
  assign current_head_valid = consume_q ? (window_own && window_valid_q[moved_entry]) : head_valid_q[current_queue];

  // The window holds descriptors head + 1 to head + 4 of the current queue,
  // each in the entry given by its index modulo 4. The entry after the head
  // is offered as the next descriptor even in the cycle of a consume, so the
  // scheduler can consume in every cycle.
  assign next_descriptor_valid = window_own && window_valid_q[next_index[1:0]];
  assign next_descriptor       = window_data_q[next_index[1:0]];

  // Delivery of a descriptor that arrives from port 1 or from the fill buffer
  // to the register that waits for it
  logic        load_done;
  logic [3:0]  load_queue;
  logic [3:0]  load_index;
  logic [63:0] load_data;
  logic        load_to_head;
  logic        load_to_window;

  logic [1:0]  delivery_present;
  logic [3:0]  delivery_queue;
  logic [3:0]  delivery_index [2];
  logic [63:0] delivery_data  [2];
  logic [1:0]  delivery_to_head;
  logic [1:0]  delivery_to_window;

  function automatic logic wants_head(logic [3:0] queue, logic [3:0] index, logic [3:0] current,
                                      logic [3:0] current_index, logic current_valid,
                                      logic [3:0] queue_index, logic queue_valid);
    if (queue == current) begin
      return !current_valid && (index == current_index);
    end
    return !queue_valid && (index == queue_index);
  endfunction

  // A window entry takes index i when i is one to four after the current
  // head and the entry is free, or is being moved to the head this cycle.
  function automatic logic wants_window(logic [3:0] queue, logic [3:0] index, logic [3:0] current,
                                        logic [3:0] current_index, logic own, logic moving,
                                        logic [3:0] valid);
    logic [3:0] distance;
    logic       entry_free;
    distance   = index - current_index;
    entry_free = !valid[index[1:0]] || (moving && index[1:0] == current_index[1:0]);
    return own && (queue == current) && (distance != 4'd0) && (distance <= 4'd4) && entry_free;
  endfunction

  logic delivery_allowed;

  assign delivery_allowed = !rewind_request || (current_active && delivery_queue == current_queue);

  assign load_to_head = load_done && wants_head(load_queue, load_index, current_queue, current_head_index,
                                                current_head_valid,
                                                head_low[load_queue][3:0],
                                                head_valid_q[load_queue]);
  assign load_to_window = load_done && current_active &&
                          wants_window(load_queue, load_index, current_queue, current_head_index, window_own,
                                       consume_q, window_valid_q);

  // A beat descriptor gives way to a port 1 load that lands with the same
  // entry number, whether the load goes to the window or not, so that the
  // window data select needs only flops. The descriptor is read again later.
  logic [1:0] load_same_entry;

  for (genvar d = 0; d < 2; d++) begin : g_delivery
    assign load_same_entry[d]    = load_done && (load_index[1:0] == delivery_index[d][1:0]);
    assign delivery_to_head[d]   = delivery_present[d] && delivery_allowed &&
                                   wants_head(delivery_queue, delivery_index[d], current_queue, current_head_index,
                                              current_head_valid, head_low[delivery_queue][3:0],
                                              head_valid_q[delivery_queue]);
    assign delivery_to_window[d] = delivery_present[d] && delivery_allowed && current_active && !load_same_entry[d] &&
                                   wants_window(delivery_queue, delivery_index[d], current_queue, current_head_index,
                                                window_own, consume_q, window_valid_q);
  end

  // One head register is written per cycle: the consume moves the window
  // entry after the head into the head, else a port 1 load, else a fill
  // beat. A descriptor that loses is read again later. The data selects use
  // only flops (a load completes, a move is due, the parity of the head
  // index picks the descriptor of a beat), so that the late delivery
  // decision drives just the gate enables and not the wide muxes.
  logic        head_write;
  logic [3:0]  head_write_queue;
  logic [63:0] head_write_data;
  logic        move_next;
  logic        head_from_load;
  logic        head_from_delivery;
  logic        delivery_head_odd;

  assign move_next        = consume_q && window_own && window_valid_q[moved_entry];
  assign head_from_load   = !move_next && load_to_head;
  assign head_from_delivery = !move_next && !load_done && (delivery_to_head != 2'b00);
  assign head_write         = move_next || head_from_load || head_from_delivery;
  assign delivery_head_odd  = head_low[delivery_queue][0] ^ (consume_q && delivery_queue == consumed_queue_q);

  always_comb begin
    if (move_next) begin
      head_write_queue = consumed_queue_q;
      head_write_data  = window_data_q[moved_entry];
    end else if (load_done) begin
      head_write_queue = load_queue;
      head_write_data  = load_data;
    end else begin
      head_write_queue = delivery_queue;
      head_write_data  = delivery_data[delivery_head_odd];
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_head
    logic        write_enable;
    logic        head_clk;
    logic [63:0] data_q;

    assign write_enable = head_write && (head_write_queue == 4'(q));

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (head_clk)
    );

    always_ff @(posedge head_clk) begin
      data_q <= head_write_data;
    end

    assign head_data[q] = data_q;
  end

  // Port 1 loader
  // A load reads row 0 and then row 1 of one descriptor; each row's data is
  // valid three cycles after its request.
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  logic        stage_valid_q [3];
  logic        stage_row_q   [3];
  logic        stage_window_q [3];
  logic [3:0]  stage_queue_q [3];
  logic [3:0]  stage_index_q [3];
  logic [31:0] row0_data_q;

  logic        start_load;
  logic        start_window;
  logic [3:0]  start_queue;
  logic [3:0]  start_index;

  // Candidates: the current queue's head, the first missing descriptor of its
  // window, then the other heads in turn
  logic [15:0] head_wanted;
  logic [3:0]  turn_q;
  logic        other_found;
  logic [3:0]  other_queue;
  logic        current_head_wanted;
  logic        window_wanted;
  logic [3:0]  window_index;
  logic [4:0]  current_cached;

  for (genvar q = 0; q < 16; q++) begin : g_wanted
    assign head_wanted[q] = !head_valid_q[q] && !head_loading_q[q] && available[q];
  end

  assign current_head_wanted = current_active && head_wanted[current_queue];
  assign current_cached      = written_low[current_queue] - head_low[current_queue] - 5'(consume_q);

  always_comb begin
    window_wanted = 1'b0;
    window_index  = next_index;
    for (int distance = 4; distance >= 1; distance--) begin
      if (!current_cached[4] && 5'(distance) < current_cached &&
          !(window_own && window_valid_q[2'(current_head_index + 4'(distance))]) &&
          !window_loading_q[2'(current_head_index + 4'(distance))]) begin
        window_wanted = current_active;
        window_index  = current_head_index + 4'(distance);
      end
    end
  end

  // Round robin: the first wanted queue at or after the turn, else the
  // first wanted queue, through a log-depth priority select
  function automatic logic [4:0] round_robin(logic [15:0] wanted, logic [3:0] turn);
    logic [15:0] upper;
    logic [15:0] target;
    logic [15:0] below;
    logic [15:0] onehot;
    logic [3:0]  index;
    upper  = wanted & (16'hFFFF << turn);
    target = (upper != 16'd0) ? upper : wanted;
    below  = target << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    onehot = target & ~below;
    index  = 4'd0;
    for (int k = 0; k < 16; k++) begin
      index = index | ({4{onehot[k]}} & 4'(k));
    end
    return {wanted != 16'd0, index};
  endfunction

  assign {other_found, other_queue} = round_robin(head_wanted, turn_q);

  // While a rewind is pending only the queue of a grant that is still being
  // sent loads: a stopped grant can leave its queue's fetch position behind
  // slots that are already freed and refilled, but the grant whose burst
  // runs must get its descriptors or underrun.
  always_comb begin
    start_load   = 1'b0;
    start_window = 1'b0;
    start_queue  = other_queue;
    if (!(stage_valid_q[0] && !stage_row_q[0]) && !rewind_execute) begin
      if (current_head_wanted) begin
        start_load  = 1'b1;
        start_queue = current_queue;
      end else if (window_wanted) begin
        start_load   = 1'b1;
        start_window = 1'b1;
        start_queue  = current_queue;
      end else if (other_found && !rewind_request) begin
        start_load  = 1'b1;
      end
    end
  end

  assign start_index = start_window ? window_index : head_low[start_queue][3:0];

  always_comb begin
    read_enable  = 1'b0;
    read_address = {start_queue, start_index[2:0], 1'b0};
    if (stage_valid_q[0] && !stage_row_q[0]) begin
      read_enable  = 1'b1;
      read_address = {stage_queue_q[0], stage_index_q[0][2:0], 1'b1};
    end else if (start_load) begin
      read_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        stage_valid_q[k] <= 1'b0;
      end
      turn_q <= '0;
    end else begin
      stage_valid_q[0] <= read_enable && !rewind_execute;
      stage_valid_q[1] <= stage_valid_q[0] && !rewind_execute;
      stage_valid_q[2] <= stage_valid_q[1] && !rewind_execute;
      if (start_load && !start_window && start_queue != current_queue) begin
        turn_q <= start_queue + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[0] && !stage_row_q[0]) begin
      stage_row_q[0]   <= 1'b1;
      stage_window_q[0] <= stage_window_q[0];
      stage_queue_q[0] <= stage_queue_q[0];
      stage_index_q[0] <= stage_index_q[0];
    end else begin
      stage_row_q[0]   <= 1'b0;
      stage_window_q[0] <= start_window;
      stage_queue_q[0] <= start_queue;
      stage_index_q[0] <= start_index;
    end
    for (int k = 1; k < 3; k++) begin
      stage_row_q[k]   <= stage_row_q[k-1];
      stage_window_q[k] <= stage_window_q[k-1];
      stage_queue_q[k] <= stage_queue_q[k-1];
      stage_index_q[k] <= stage_index_q[k-1];
    end
    if (stage_valid_q[2] && !stage_row_q[2]) begin
      row0_data_q <= read_data;
    end
  end

  assign load_done      = stage_valid_q[2] && stage_row_q[2];
  assign head_load_idle = !stage_valid_q[0] && !stage_valid_q[1] && !stage_valid_q[2];
  assign load_queue = stage_queue_q[2];
  assign load_index = stage_index_q[2];
  assign load_data  = {read_data, row0_data_q};

  // Loading flags
  // A window load whose index the head passes before it lands is dropped.
  // Its entry is not loaded again until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_loading_q   <= '0;
      window_loading_q <= '0;
    end else if (rewind_execute) begin
      head_loading_q   <= '0;
      window_loading_q <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (start_load && !start_window && start_queue == 4'(q)) begin
          head_loading_q[q] <= 1'b1;
        end else if (load_done && !stage_window_q[2] && load_queue == 4'(q)) begin
          head_loading_q[q] <= 1'b0;
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (start_load && start_window && start_index[1:0] == 2'(e)) begin
          window_loading_q[e] <= 1'b1;
        end else if (load_done && stage_window_q[2] && load_index[1:0] == 2'(e)) begin
          window_loading_q[e] <= 1'b0;
        end
      end
    end
  end

  // Head valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= '0;
    end else if (rewind_execute) begin
      head_valid_q <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (head_write && head_write_queue == 4'(q)) begin
          head_valid_q[q] <= 1'b1;
        end else if (consume_q && consumed_queue_q == 4'(q)) begin
          head_valid_q[q] <= 1'b0;
        end
      end
    end
  end

  // Window entries
  // A port 1 load reads only written rows and a fill beat comes before its
  // rows are written, so the three descriptors that can land in one cycle
  // have different indices. A fill starts at a block of four, so the first
  // descriptor of a beat has an even index. The window empties when the
  // scheduler turns to another queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= '0;
      window_queue_q <= '0;
    end else begin
      window_queue_q <= current_queue;
      for (int e = 0; e < 4; e++) begin
        if (rewind_execute || !window_own) begin
          window_valid_q[e] <= 1'b0;
        end else if (window_load[e]) begin
          window_valid_q[e] <= 1'b1;
        end else if (consume_q && moved_entry == 2'(e)) begin
          window_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_window
    logic from_load;

    assign from_load      = load_done && load_index[1:0] == 2'(e);
    assign window_load[e] = (load_to_window && load_index[1:0] == 2'(e)) ||
                            (delivery_to_window[e%2] && delivery_index[e%2][1:0] == 2'(e));

    always_ff @(posedge clk) begin
      if (window_load[e]) begin
        window_data_q[e] <= from_load ? load_data : delivery_data[e%2];
      end
    end
  end

  // Fill engine
  // A queue is picked in one cycle, its block and count are formed in the
  // next and its address and new fill index in the one after, and the request
  // then waits in the candidate register for AR.
  logic [15:0] fill_wanted;
  logic [15:0] producer [16];

  for (genvar q = 0; q < 16; q++) begin : g_fill_wanted
    assign producer[q]    = cfg_producer[16*q+:16];
    assign fill_wanted[q] = (producer[q] != fill_index[q]) && (4'(fill_low[q] - head_low[q][3:0]) <= 4'd4);
  end

  logic        candidate_valid_q;
  logic [3:0]  candidate_queue_q;
  logic [31:5] candidate_address_q;
  logic [15:0] candidate_fill_after_q;
  logic [13:0] candidate_block_q;
  logic        candidate_ready_q;
  logic [1:0]  candidate_position_q;
  logic [2:0]  candidate_count_q;
  logic [1:0]  fills_active_q;
  logic        fill_issue;
  logic [3:0]  fill_turn_q;

  // Pick stage: the queue to fill next, the scheduler's current queue first.
  // The queue already waiting in the candidate register is left out.
  logic [15:0] pick_wanted;
  logic        pick_found;
  logic [3:0]  pick_queue;
  logic        pick_valid_q;
  logic [3:0]  pick_queue_q;
  logic [15:0] pick_select_q;

  assign pick_wanted = fill_wanted & ~({16{candidate_valid_q}} & (16'd1 << candidate_queue_q));

  always_comb begin
    {pick_found, pick_queue} = round_robin(pick_wanted, fill_turn_q);
    if (current_active && pick_wanted[current_queue]) begin
      pick_found = 1'b1;
      pick_queue = current_queue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q  <= 1'b0;
      pick_queue_q  <= '0;
      pick_select_q <= 16'd1;
    end else begin
      pick_valid_q  <= pick_found && !rewind_execute;
      pick_queue_q  <= pick_queue;
      pick_select_q <= 16'd1 << pick_queue;
    end
  end

  // Candidate stage: the block address and descriptor count of the picked
  // queue, formed from its indices as they are now
  logic [15:0] chosen_fill;
  logic [15:0] chosen_waiting;
  logic [3:0]  chosen_size;
  logic [13:0] chosen_block;
  logic [2:0]  chosen_room;
  logic [2:0]  chosen_count;
  logic        candidate_load;

  // The picked queue's indices and size through AND-OR selects on a one-hot
  // copy of the pick: each select bit then loads only its own queue's 36
  // bits. A binary select fanned out to all sixteen queues' fields, and its
  // buffer tree cost these paths about 0.5 ns in run R22.
  logic [15:0] chosen_producer;

  always_comb begin
    chosen_fill     = '0;
    chosen_producer = '0;
    chosen_size     = '0;
    for (int q = 0; q < 16; q++) begin
      chosen_fill     = chosen_fill | (fill_index[q] & {16{pick_select_q[q]}});
      chosen_producer = chosen_producer | (producer[q] & {16{pick_select_q[q]}});
      chosen_size     = chosen_size | (cfg_size_log2[4*q+:4] & {4{pick_select_q[q]}});
    end
  end

  assign chosen_waiting = chosen_producer - chosen_fill;
  assign chosen_block   = 14'((chosen_fill & ~(16'hFFFF << chosen_size)) >> 2);
  assign chosen_room    = 3'd4 - 3'(chosen_fill[1:0]);
  assign chosen_count   = (chosen_waiting < 16'(chosen_room)) ? chosen_waiting[2:0] : chosen_room;

  // During a rewind only the queue of a grant that is still being sent may
  // fill, so that the bus drains.
  logic fill_allowed;

  assign fill_allowed       = !rewind_request || (current_active && candidate_queue_q == current_queue);
  assign fill_request_valid = candidate_valid_q && candidate_ready_q && fill_allowed && !rewind_execute &&
                              (fills_active_q != 2'd2);
  assign fill_issue         = fill_request_valid && fill_request_ready;

  assign candidate_load = (!candidate_valid_q || fill_issue) && pick_valid_q && |(fill_wanted & pick_select_q) &&
                          !(candidate_valid_q && pick_queue_q == candidate_queue_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      fill_turn_q       <= '0;
    end else if (rewind_execute) begin
      candidate_valid_q <= 1'b0;
    end else if (!candidate_valid_q || fill_issue) begin
      candidate_valid_q <= candidate_load;
      if (candidate_load && pick_queue_q != current_queue) begin
        fill_turn_q <= pick_queue_q + 4'd1;
      end
    end
  end

  // The block address and the new fill index are added one cycle after the
  // candidate loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_ready_q <= 1'b0;
    end else begin
      candidate_ready_q <= candidate_valid_q && !candidate_load && !fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_queue_q    <= pick_queue_q;
      candidate_block_q    <= chosen_block;
      candidate_position_q <= chosen_fill[1:0];
      candidate_count_q    <= chosen_count;
    end
    candidate_address_q <= cfg_base[27*candidate_queue_q+:27] + 27'(candidate_block_q);
    // Only this candidate's issue, or a rewind that drops the candidate, can
    // move its queue's fill index, so the sum still holds at the issue.
    candidate_fill_after_q <= fill_index[candidate_queue_q] + 16'(candidate_count_q);
  end

  assign fill_request_address = {candidate_address_q, 1'b0};

  // Fills in flight and in the buffer, oldest first
  logic [3:0]  fifo_queue_q    [2];
  logic [1:0]  fifo_position_q [2];
  logic [2:0]  fifo_count_q    [2];
  logic [3:0]  fifo_first_q    [2];
  logic        fifo_write_q;
  logic        fifo_read_q;
  logic        beat_slot_q;
  logic        beat_number_q;
  logic [1:0]  beats_in_q      [2];

  // Buffer beats, one gate each
  logic [127:0] buffer_beat [2][2];

  for (genvar f = 0; f < 2; f++) begin : g_buffer_slot
    for (genvar b = 0; b < 2; b++) begin : g_buffer_beat
      logic         beat_enable;
      logic         beat_clk;
      logic [127:0] beat_q;

      assign beat_enable = fill_beat_valid && (beat_slot_q == f[0]) && (beat_number_q == b[0]);

      bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_enable),
        .test_enable (scan_en),
        .gclk        (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= fill_beat_data;
      end

      assign buffer_beat[f][b] = beat_q;
    end
  end

  // Row writer
  logic        writer_busy;
  logic [1:0]  writer_progress_q;
  logic [1:0]  writer_position;
  logic        writer_row_q;
  logic [3:0]  writer_queue;
  // The writer's index counts modulo 16 but addresses one of eight slots.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  writer_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        writer_ready;
  logic        writer_last;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [63:0] writer_descriptor;

  assign writer_busy       = (fills_active_q != 2'd0);
  assign writer_position   = fifo_position_q[fifo_read_q] + writer_progress_q;
  assign writer_queue      = fifo_queue_q[fifo_read_q];
  assign writer_index      = fifo_first_q[fifo_read_q] + 4'(writer_position);
  assign writer_descriptor = buffer_beat[fifo_read_q][writer_position[1]][64*writer_position[0]+:64];
  assign writer_last       = (3'(writer_position) + 3'd1 ==
                              3'(fifo_position_q[fifo_read_q]) + fifo_count_q[fifo_read_q]);

  // The write of a fill's last row retires the fill, which clears its slot's
  // beat count and frees room for another fill. That row also waits for the
  // fill's second beat when no descriptor lies in it, because the slave may
  // hold RVALID low between the two beats.
  assign writer_ready = (beats_in_q[fifo_read_q] > {1'b0, writer_position[1]}) &&
                        !(writer_row_q && writer_last && beats_in_q[fifo_read_q] != 2'd2);

  assign write_enable  = writer_busy && writer_ready;
  assign write_address = {writer_queue, writer_index[2:0], writer_row_q};
  assign write_data    = writer_row_q ? writer_descriptor[63:32] : writer_descriptor[31:0];

  // Beat delivery
  // The two descriptors of the landing beat that belong to its fill
  logic [1:0] delivery_position [2];
  logic [2:0] delivery_end;

  assign delivery_queue = fifo_queue_q[beat_slot_q];
  assign delivery_end   = 3'(fifo_position_q[beat_slot_q]) + fifo_count_q[beat_slot_q];

  for (genvar d = 0; d < 2; d++) begin : g_delivery_descriptor
    assign delivery_position[d] = {beat_number_q, d[0]};
    assign delivery_present[d]  = fill_beat_valid &&
                                  (delivery_position[d] >= fifo_position_q[beat_slot_q]) &&
                                  (3'(delivery_position[d]) < delivery_end);
    assign delivery_index[d]    = fifo_first_q[beat_slot_q] + 4'(delivery_position[d]);
    assign delivery_data[d]     = fill_beat_data[64*d+:64];
  end

  logic fill_retired;

  assign fill_retired = write_enable && writer_row_q && writer_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q      <= 1'b0;
      fifo_read_q       <= 1'b0;
      fills_active_q    <= '0;
      beat_slot_q       <= 1'b0;
      beat_number_q     <= 1'b0;
      beats_in_q[0]     <= '0;
      beats_in_q[1]     <= '0;
      writer_progress_q <= '0;
      writer_row_q      <= 1'b0;
    end else if (rewind_execute) begin
      fifo_write_q      <= 1'b0;
      fifo_read_q       <= 1'b0;
      fills_active_q    <= '0;
      beat_slot_q       <= 1'b0;
      beat_number_q     <= 1'b0;
      beats_in_q[0]     <= '0;
      beats_in_q[1]     <= '0;
      writer_progress_q <= '0;
      writer_row_q      <= 1'b0;
    end else begin
      if (fill_issue) begin
        fifo_write_q <= !fifo_write_q;
      end
      fills_active_q <= fills_active_q + 2'(fill_issue) - 2'(fill_retired);

      if (fill_beat_valid) begin
        beat_number_q <= !beat_number_q;
        if (beat_number_q) begin
          beat_slot_q <= !beat_slot_q;
        end
      end

      for (int f = 0; f < 2; f++) begin
        if (fill_retired && fifo_read_q == f[0]) begin
          beats_in_q[f] <= '0;
        end else if (fill_beat_valid && beat_slot_q == f[0]) begin
          beats_in_q[f] <= beats_in_q[f] + 2'd1;
        end
      end

      if (write_enable) begin
        writer_row_q <= !writer_row_q;
        if (writer_row_q) begin
          if (writer_last) begin
            fifo_read_q       <= !fifo_read_q;
            writer_progress_q <= '0;
          end else begin
            writer_progress_q <= writer_progress_q + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      fifo_queue_q[fifo_write_q]    <= candidate_queue_q;
      fifo_position_q[fifo_write_q] <= candidate_position_q;
      fifo_count_q[fifo_write_q]    <= candidate_count_q;
      fifo_first_q[fifo_write_q]    <= fill_low[candidate_queue_q] - 4'(candidate_position_q);
    end
  end

  assign fill_idle = !writer_busy;

  // Macro
  bpe_sram_256x32 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Per-queue counters
  for (genvar q = 0; q < 16; q++) begin : g_counter
    logic        issued_here;
    logic        written_here;
    logic        consumed_here;
    logic [15:0] fill_q;
    logic [4:0]  head_q;
    logic [4:0]  written_q;

    assign issued_here   = fill_issue && candidate_queue_q == 4'(q);
    assign written_here  = write_enable && writer_row_q && writer_queue == 4'(q);
    assign consumed_here = consume_q && consumed_queue_q == 4'(q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q    <= '0;
        head_q    <= '0;
        written_q <= '0;
      end else if (rewind_execute) begin
        fill_q    <= retired_index[16*q+:16];
        head_q    <= retired_index[16*q+:5];
        written_q <= retired_index[16*q+:5];
      end else begin
        if (issued_here) begin
          fill_q <= candidate_fill_after_q;
        end
        if (consumed_here) begin
          head_q <= head_q + 5'd1;
        end
        if (written_here) begin
          written_q <= written_q + 5'd1;
        end
      end
    end

    assign fill_index[q] = fill_q;
    assign head_low[q]   = head_q;
    assign written_low[q] = written_q;
  end

endmodule
