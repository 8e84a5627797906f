// Descriptor cache: eight descriptors per queue in the 256x32 macro, the fill
// engine, and the head registers and lookahead window of the scheduler
//
// For each queue we keep the fill index and the low six bits of the head
// (the scheduler's fetch position) and written indices. A slot is free once
// the head has passed it, and descriptors from the head up to the written
// index are in the macro. Fills read the 32-byte block that holds the fill
// index into a four-beat buffer, which writes one row per cycle through port
// 0. While the queue that the scheduler works on has short SDUs, its fills
// go straight into a 16-entry lookahead window instead and are never
// written, so that it can run up to 16 descriptors ahead of its head. Port 1
// loads the head register of each queue and the window from the macro, two
// rows per descriptor.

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

  // A window of 32 entries reached the small-SDU floor at every point, but
  // its 2,048 flops and selects took the placed utilization to 48.6%, past
  // the floorplan's 45 +- 3 points (probe p53). Sixteen give 47.9% (p54).
  localparam int WINDOW = 16;

  // Per-queue indices
  logic [15:0] fill_index  [16];
  logic [5:0]  head_low    [16];
  logic [5:0]  written_low [16];
  logic [5:0]  cached      [16];
  logic [5:0]  fill_low    [16];
  logic [15:0] available;

  for (genvar q = 0; q < 16; q++) begin : g_index
    assign fill_low[q]  = fill_index[q][5:0];
    assign cached[q]    = written_low[q] - head_low[q];
    assign available[q] = (cached[q] != 6'd0);
  end

  // Head registers and lookahead window
  logic [15:0]       head_valid_q;
  logic [63:0]       head_data [16];
  logic [15:0]       head_loading_q;
  logic [WINDOW-1:0] window_valid_q;
  logic [WINDOW-1:0] window_loading_q;
  logic [63:0]       window_data_q [WINDOW];
  logic [3:0]        window_queue_q;
  logic              window_own;
  logic [WINDOW-1:0] window_load;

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
  logic [5:0]  current_head_index;
  logic        current_head_valid;
  logic [5:0]  next_index;
  logic [3:0]  moved_entry;

  assign current_head_index = head_low[current_queue] + 6'(consume_q);
  assign next_index         = current_head_index + 6'd1;
  assign moved_entry        = current_head_index[3:0];
  assign window_own         = (window_queue_q == current_queue);
  assign current_head_valid = consume_q ? (window_own && window_valid_q[moved_entry]) : head_valid_q[current_queue];

  // The window holds descriptors head + 1 to head + 16 of the current queue,
  // each in the entry given by its index modulo 16. The entry after the head
  // is offered as the next descriptor even in the cycle of a consume, so the
  // scheduler can consume in every cycle.
  assign next_descriptor_valid = window_own && window_valid_q[next_index[3:0]];
  assign next_descriptor       = window_data_q[next_index[3:0]];

  // Delivery of a descriptor that arrives from port 1 or from the fill buffer
  // to the register that waits for it
  logic        load_done;
  logic [3:0]  load_queue;
  logic [5:0]  load_index;
  logic [63:0] load_data;
  logic        load_to_head;
  logic        load_to_window;

  logic [1:0]  delivery_present;
  logic [3:0]  delivery_queue;
  logic        delivery_window;
  logic [5:0]  delivery_index [2];
  logic [63:0] delivery_data  [2];
  logic [1:0]  delivery_to_head;
  logic [1:0]  delivery_to_window;

  function automatic logic wants_head(logic [3:0] queue, logic [5:0] index, logic [3:0] current,
                                      logic [5:0] current_index, logic current_valid,
                                      logic [5:0] queue_index, logic queue_valid);
    if (queue == current) begin
      return !current_valid && (index == current_index);
    end
    return !queue_valid && (index == queue_index);
  endfunction

  // A window entry takes index i when i is one to 16 after the current head
  // and the entry is free, or is being moved to the head this cycle.
  function automatic logic wants_window(logic [3:0] queue, logic [5:0] index, logic [3:0] current,
                                        logic [5:0] current_index, logic own, logic moving,
                                        logic [WINDOW-1:0] valid);
    logic [5:0] distance;
    logic       entry_free;
    distance   = index - current_index;
    entry_free = !valid[index[3:0]] || (moving && index[3:0] == current_index[3:0]);
    return own && (queue == current) && (distance != 6'd0) && (distance <= 6'(WINDOW)) && entry_free;
  endfunction

  // The window also loads while the scheduler waits for its next grant, so
  // that a grant that starts after a pause finds the descriptors after its
  // head already there. During a rewind it loads only for a grant that goes
  // on.
  logic delivery_allowed;
  logic window_to_head;
  logic window_open;

  assign window_open = current_active || !rewind_request;

  assign delivery_allowed = !rewind_request || ((current_active || delivery_window) && delivery_queue == current_queue);

  assign load_to_head = load_done && !window_to_head &&
                        wants_head(load_queue, load_index, current_queue, current_head_index,
                                   current_head_valid, head_low[load_queue], head_valid_q[load_queue]);
  assign load_to_window = load_done && window_open &&
                          wants_window(load_queue, load_index, current_queue, current_head_index, window_own,
                                       consume_q, window_valid_q);

  // A beat descriptor of another queue's fill gives way to a port 1 load
  // that lands in the same window entry, and is read again later. A window
  // fill never meets one, because port 1 reads only indices below the
  // written index and window fills start at or above it. Window fills also
  // fill the window while the scheduler waits between two grants of its
  // queue, because nothing else will bring their descriptors.
  // Only a slot fill's descriptor gives way. A port 1 load of any queue can
  // end with the same entry number as a landing window fill, which must not
  // lose, so in that entry the window fill's data is taken instead.
  logic [1:0] load_same_entry;
  logic [1:0] window_beat;

  for (genvar d = 0; d < 2; d++) begin : g_delivery
    assign window_beat[d]        = delivery_present[d] && delivery_window;
    assign load_same_entry[d]    = load_done && !delivery_window && (load_index[3:0] == delivery_index[d][3:0]);
    assign delivery_to_head[d]   = delivery_present[d] && delivery_allowed &&
                                   wants_head(delivery_queue, delivery_index[d], current_queue, current_head_index,
                                              current_head_valid, head_low[delivery_queue],
                                              head_valid_q[delivery_queue]);
    assign delivery_to_window[d] = delivery_present[d] && delivery_allowed && (window_open || delivery_window) &&
                                   !load_same_entry[d] &&
                                   wants_window(delivery_queue, delivery_index[d], current_queue, current_head_index,
                                                window_own, consume_q, window_valid_q);
  end

  // One head register is written per cycle: the consume moves the window
  // entry after the head into the head, else a window fill's descriptor
  // for the current head, else a port 1 load, else a fill beat. A window
  // fill's descriptor is in no macro row, so it must not lose. A port 1 load
  // gives way whenever a window fill of the current queue lands, whether it
  // goes to the head or not, and is read again later, like a beat descriptor
  // of another fill that loses. The data selects use only flops (a load
  // completes, a move is due, a window fill of the current queue lands, the
  // parity of the head index picks the descriptor of a beat), so that the
  // late delivery decision drives just the gate enables and not the wide
  // muxes.
  logic        head_write;
  logic [3:0]  head_write_queue;
  logic [63:0] head_write_data;
  logic        move_next;
  logic        head_from_load;
  logic        head_from_delivery;
  logic        delivery_head_odd;

  assign move_next          = consume_q && window_own && window_valid_q[moved_entry];
  assign window_to_head     = fill_beat_valid && delivery_window && delivery_queue == current_queue;
  assign head_from_load     = !move_next && load_to_head;
  assign head_from_delivery = !move_next && (!load_done || window_to_head) && (delivery_to_head != 2'b00);
  assign head_write         = move_next || head_from_load || head_from_delivery;
  assign delivery_head_odd  = head_low[delivery_queue][0] ^ (consume_q && delivery_queue == consumed_queue_q);

  always_comb begin
    if (move_next) begin
      head_write_queue = consumed_queue_q;
      head_write_data  = window_data_q[moved_entry];
    end else if (load_done && !window_to_head) begin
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
  logic [5:0]  stage_index_q [3];
  logic [31:0] row0_data_q;

  logic        start_load;
  logic        start_window;
  logic [3:0]  start_queue;
  logic [5:0]  start_index;

  // Candidates: the current queue's head, the first missing descriptor of its
  // window, then the other heads in turn
  logic [15:0] head_wanted;
  logic [3:0]  turn_q;
  logic        other_found;
  logic [3:0]  other_queue;
  logic        current_head_wanted;
  logic        window_wanted;
  logic [5:0]  window_index;
  logic [5:0]  current_cached;

  for (genvar q = 0; q < 16; q++) begin : g_wanted
    assign head_wanted[q] = !head_valid_q[q] && !head_loading_q[q] && available[q];
  end

  assign current_head_wanted = window_open && head_wanted[current_queue];
  assign current_cached      = written_low[current_queue] - head_low[current_queue] - 6'(consume_q);

  // The macro holds at most eight descriptors of a queue, so the window
  // loads from port 1 reach at most seven after the head.
  always_comb begin
    window_wanted = 1'b0;
    window_index  = next_index;
    for (int distance = 7; distance >= 1; distance--) begin
      if (!current_cached[5] && 6'(distance) < current_cached &&
          !(window_own && window_valid_q[4'(current_head_index + 6'(distance))]) &&
          !window_loading_q[4'(current_head_index + 6'(distance))]) begin
        window_wanted = window_open;
        window_index  = current_head_index + 6'(distance);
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

  assign start_index = start_window ? window_index : head_low[start_queue];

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
      for (int e = 0; e < WINDOW; e++) begin
        if (start_load && start_window && start_index[3:0] == 4'(e)) begin
          window_loading_q[e] <= 1'b1;
        end else if (load_done && stage_window_q[2] && load_index[3:0] == 4'(e)) begin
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
      for (int e = 0; e < WINDOW; e++) begin
        if (rewind_execute || !window_own) begin
          window_valid_q[e] <= 1'b0;
        end else if (window_load[e]) begin
          window_valid_q[e] <= 1'b1;
        end else if (consume_q && moved_entry == 4'(e)) begin
          window_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_window
    logic        from_load;
    logic        entry_clk;
    logic [63:0] entry_q;

    assign from_load      = load_done && load_index[3:0] == 4'(e) &&
                            !(window_beat[e%2] && delivery_index[e%2][3:0] == 4'(e));
    assign window_load[e] = (load_to_window && load_index[3:0] == 4'(e)) ||
                            (delivery_to_window[e%2] && delivery_index[e%2][3:0] == 4'(e));

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= from_load ? load_data : delivery_data[e%2];
    end

    assign window_data_q[e] = entry_q;
  end

  // Fill engine
  // A queue is picked in one cycle, its block and count are formed in the
  // next and its address and new fill index in the one after, and the request
  // then waits in the candidate register for AR. A queue fills its slots once
  // four are free. While the current queue's head descriptor is short, it
  // fills its window instead, as long as the fill's last descriptor lands at
  // most 16 after its head. Longer SDUs get enough bus time from the slots'
  // lookahead, and running 16 ahead of them would waste the bus on
  // descriptors that a hand-over drops. Once the window's queue has a window
  // fill, every fill of it goes to the window until the hand-over, so that
  // its slot rows stay in order.
  localparam int FILLS = 8;
  localparam int SHORT = 64;

  logic [15:0] producer [16];
  logic [15:0] pending;
  logic [15:0] slot_wanted;
  logic [15:0] fill_wanted;
  logic        window_filled_q;
  logic        short_q;
  logic        window_deep;
  logic        window_kind;
  logic [5:0]  window_ahead;
  logic        window_room;
  logic        window_wanted_fill;
  logic [15:0] current_select;

  for (genvar q = 0; q < 16; q++) begin : g_fill_wanted
    assign producer[q]    = cfg_producer[16*q+:16];
    assign pending[q]     = (producer[q] != fill_index[q]);
    assign slot_wanted[q] = pending[q] && (6'(fill_low[q] - head_low[q]) <= 6'd4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_q <= 1'b0;
    end else begin
      short_q <= head_valid_q[current_queue] && (head_data[current_queue][45:32] <= 14'(SHORT));
    end
  end

  assign window_deep        = window_open && window_own && short_q;
  assign window_kind        = window_own && (window_filled_q || window_deep);
  // Counted from the head after this cycle's consume, which saves the fill
  // a cycle of its round trip.
  assign window_ahead       = fill_low[current_queue] - current_head_index;
  assign window_room        = window_ahead <= (window_deep ? 6'(WINDOW - 3) : 6'd4);
  assign window_wanted_fill = window_kind && pending[current_queue] && window_room;
  assign current_select     = 16'd1 << current_queue;
  assign fill_wanted        = (slot_wanted & ~({16{window_kind}} & current_select)) |
                              ({16{window_wanted_fill}} & current_select);

  logic        candidate_valid_q;
  logic        candidate_window_q;
  logic [3:0]  candidate_queue_q;
  logic [31:5] candidate_address_q;
  logic [15:0] candidate_fill_after_q;
  logic [13:0] candidate_block_q;
  logic        candidate_ready_q;
  logic [1:0]  candidate_position_q;
  logic [2:0]  candidate_count_q;
  logic [1:0]  slots_active_q;
  logic        fill_issue;
  logic [3:0]  fill_turn_q;
  logic        tracker_full;

  // Window hand-over
  // When the scheduler turns to another queue, the descriptors that window
  // fills brought for the old queue are lost with the window. If it had
  // any, its fill index goes back to its written index, and every fill of
  // it still on its way or in the buffer is marked stale and dropped as it
  // lands, so the queue reads those descriptors again into its slots.
  logic window_leave;
  logic rollback;
  logic candidate_drop;

  assign window_leave   = !window_own;
  assign rollback       = window_leave && window_filled_q;
  assign candidate_drop = window_leave && candidate_valid_q && candidate_queue_q == window_queue_q;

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
  logic        pick_window;
  logic        pick_wanted_now;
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

  // The kind of a fill is fixed when its candidate loads: a window fill for
  // the window's queue, else a slot fill, which still needs four free slots.
  assign pick_window     = window_kind && pick_queue_q == current_queue;
  assign pick_wanted_now = pick_window ? window_wanted_fill : |(slot_wanted & pick_select_q);

  // During a rewind only the queue of a grant that is still being sent may
  // fill, so that the bus drains.
  logic fill_allowed;

  assign fill_allowed       = !rewind_request || (current_active && candidate_queue_q == current_queue);
  assign fill_request_valid = candidate_valid_q && candidate_ready_q && fill_allowed && !rewind_execute &&
                              !candidate_drop && !tracker_full && (candidate_window_q || slots_active_q != 2'd2);
  assign fill_issue         = fill_request_valid && fill_request_ready;

  assign candidate_load = (!candidate_valid_q || fill_issue) && pick_valid_q && pick_wanted_now && !candidate_drop &&
                          !(candidate_valid_q && pick_queue_q == candidate_queue_q) &&
                          !(window_leave && pick_queue_q == window_queue_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      fill_turn_q       <= '0;
    end else if (rewind_execute || candidate_drop) begin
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
      candidate_window_q   <= pick_window;
      candidate_queue_q    <= pick_queue_q;
      candidate_block_q    <= chosen_block;
      candidate_position_q <= chosen_fill[1:0];
      candidate_count_q    <= chosen_count;
    end
    candidate_address_q <= cfg_base[27*candidate_queue_q+:27] + 27'(candidate_block_q);
    // Only this candidate's issue, or a hand-over or rewind that drops the
    // candidate, can move its queue's fill index, so the sum still holds at
    // the issue.
    candidate_fill_after_q <= fill_index[candidate_queue_q] + 16'(candidate_count_q);
  end

  assign fill_request_address = {candidate_address_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_filled_q <= 1'b0;
    end else if (rewind_execute || window_leave) begin
      window_filled_q <= 1'b0;
    end else if (fill_issue && candidate_window_q) begin
      window_filled_q <= 1'b1;
    end
  end

  // Fills on their way, in the order of their beats
  // Entry 0 is the fill whose beats land next. A slot fill also holds one of
  // the two buffer slots from its issue until its last row is written.
  logic             track_valid_q    [FILLS];
  logic             track_window_q   [FILLS];
  logic             track_stale_q    [FILLS];
  logic [3:0]       track_queue_q    [FILLS];
  logic [1:0]       track_position_q [FILLS];
  logic [2:0]       track_count_q    [FILLS];
  logic [5:0]       track_first_q    [FILLS];
  logic             track_slot_q     [FILLS];
  logic             beat_number_q;
  logic             track_pop;
  logic [3:0]       track_count;
  logic             slot_write_q;

  always_comb begin
    track_count = 4'd0;
    for (int e = 0; e < FILLS; e++) begin
      track_count = track_count + 4'(track_valid_q[e]);
    end
  end

  assign tracker_full = track_valid_q[FILLS-1];
  assign track_pop    = fill_beat_valid && beat_number_q;

  for (genvar e = 0; e < FILLS; e++) begin : g_track
    localparam int NEXT = (e + 1) % FILLS;

    logic load_here;
    logic shift_here;
    logic stale_here;

    assign load_here  = fill_issue && (track_pop ? (track_count == 4'(e + 1)) : (track_count == 4'(e)));
    assign shift_here = track_pop && (e != FILLS - 1) && track_valid_q[NEXT];
    assign stale_here = rollback && track_queue_q[e] == window_queue_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_valid_q[e] <= 1'b0;
      end else if (rewind_execute) begin
        track_valid_q[e] <= 1'b0;
      end else if (load_here) begin
        track_valid_q[e] <= 1'b1;
      end else if (track_pop) begin
        track_valid_q[e] <= (e != FILLS - 1) && track_valid_q[NEXT];
      end
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        track_window_q[e]   <= candidate_window_q;
        track_stale_q[e]    <= 1'b0;
        track_queue_q[e]    <= candidate_queue_q;
        track_position_q[e] <= candidate_position_q;
        track_count_q[e]    <= candidate_count_q;
        track_first_q[e]    <= fill_low[candidate_queue_q] - 6'(candidate_position_q);
        track_slot_q[e]     <= slot_write_q;
      end else if (shift_here) begin
        track_window_q[e]   <= track_window_q[NEXT];
        track_stale_q[e]    <= track_stale_q[NEXT] || (rollback && track_queue_q[NEXT] == window_queue_q);
        track_queue_q[e]    <= track_queue_q[NEXT];
        track_position_q[e] <= track_position_q[NEXT];
        track_count_q[e]    <= track_count_q[NEXT];
        track_first_q[e]    <= track_first_q[NEXT];
        track_slot_q[e]     <= track_slot_q[NEXT];
      end else if (stale_here) begin
        track_stale_q[e] <= 1'b1;
      end
    end
  end

  // Buffer slots of the slot fills, oldest first
  logic [3:0]  fifo_queue_q    [2];
  logic [1:0]  fifo_position_q [2];
  logic [2:0]  fifo_count_q    [2];
  logic [5:0]  fifo_first_q    [2];
  logic        fifo_stale_q    [2];
  logic        fifo_read_q;
  logic [1:0]  beats_in_q      [2];
  logic        landing_slot;

  assign landing_slot = track_valid_q[0] && !track_window_q[0];

  // Buffer beats, one gate each
  logic [127:0] buffer_beat [2][2];

  for (genvar f = 0; f < 2; f++) begin : g_buffer_slot
    for (genvar b = 0; b < 2; b++) begin : g_buffer_beat
      logic         beat_enable;
      logic         beat_clk;
      logic [127:0] beat_q;

      assign beat_enable = fill_beat_valid && landing_slot && (track_slot_q[0] == f[0]) && (beat_number_q == b[0]);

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
  logic        writer_stale;
  logic [1:0]  writer_progress_q;
  logic [1:0]  writer_position;
  logic        writer_row_q;
  logic [3:0]  writer_queue;
  // The writer's index counts modulo 64 but addresses one of eight slots.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  writer_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        writer_ready;
  logic        writer_last;
  logic        writer_skip;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [63:0] writer_descriptor;

  assign writer_busy       = (slots_active_q != 2'd0);
  assign writer_stale      = fifo_stale_q[fifo_read_q];
  assign writer_position   = fifo_position_q[fifo_read_q] + writer_progress_q;
  assign writer_queue      = fifo_queue_q[fifo_read_q];
  assign writer_index      = fifo_first_q[fifo_read_q] + 6'(writer_position);
  assign writer_descriptor = buffer_beat[fifo_read_q][writer_position[1]][64*writer_position[0]+:64];
  assign writer_last       = (3'(writer_position) + 3'd1 ==
                              3'(fifo_position_q[fifo_read_q]) + fifo_count_q[fifo_read_q]);

  // The write of a fill's last row retires the fill, which clears its slot's
  // beat count and frees room for another fill. That row also waits for the
  // fill's second beat when no descriptor lies in it, because the slave may
  // hold RVALID low between the two beats. A stale fill retires without
  // writes once both its beats are in. No row of the old queue is written
  // in the cycle of a hand-over, whose fill index is set from the written
  // index.
  assign writer_ready = (beats_in_q[fifo_read_q] > {1'b0, writer_position[1]}) &&
                        !(writer_row_q && writer_last && beats_in_q[fifo_read_q] != 2'd2);
  assign writer_skip  = writer_busy && writer_stale && beats_in_q[fifo_read_q] == 2'd2;

  assign write_enable  = writer_busy && !writer_stale && writer_ready && !(rollback && writer_queue == window_queue_q);
  assign write_address = {writer_queue, writer_index[2:0], writer_row_q};
  assign write_data    = writer_row_q ? writer_descriptor[63:32] : writer_descriptor[31:0];

  // Beat delivery
  // The two descriptors of the landing beat that belong to its fill
  logic [1:0] delivery_position [2];
  logic [2:0] delivery_end;

  assign delivery_queue  = track_queue_q[0];
  assign delivery_window = track_window_q[0] && !track_stale_q[0];
  assign delivery_end    = 3'(track_position_q[0]) + track_count_q[0];

  for (genvar d = 0; d < 2; d++) begin : g_delivery_descriptor
    assign delivery_position[d] = {beat_number_q, d[0]};
    assign delivery_present[d]  = fill_beat_valid && !track_stale_q[0] &&
                                  (delivery_position[d] >= track_position_q[0]) &&
                                  (3'(delivery_position[d]) < delivery_end);
    assign delivery_index[d]    = track_first_q[0] + 6'(delivery_position[d]);
    assign delivery_data[d]     = fill_beat_data[64*d+:64];
  end

  logic fill_retired;
  logic slot_issue;

  assign fill_retired = (write_enable && writer_row_q && writer_last) || writer_skip;
  assign slot_issue   = fill_issue && !candidate_window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write_q      <= 1'b0;
      fifo_read_q       <= 1'b0;
      slots_active_q    <= '0;
      beat_number_q     <= 1'b0;
      beats_in_q[0]     <= '0;
      beats_in_q[1]     <= '0;
      writer_progress_q <= '0;
      writer_row_q      <= 1'b0;
    end else if (rewind_execute) begin
      slot_write_q      <= 1'b0;
      fifo_read_q       <= 1'b0;
      slots_active_q    <= '0;
      beat_number_q     <= 1'b0;
      beats_in_q[0]     <= '0;
      beats_in_q[1]     <= '0;
      writer_progress_q <= '0;
      writer_row_q      <= 1'b0;
    end else begin
      if (slot_issue) begin
        slot_write_q <= !slot_write_q;
      end
      slots_active_q <= slots_active_q + 2'(slot_issue) - 2'(fill_retired);

      if (fill_beat_valid) begin
        beat_number_q <= !beat_number_q;
      end

      for (int f = 0; f < 2; f++) begin
        if (fill_retired && fifo_read_q == f[0]) begin
          beats_in_q[f] <= '0;
        end else if (fill_beat_valid && landing_slot && track_slot_q[0] == f[0]) begin
          beats_in_q[f] <= beats_in_q[f] + 2'd1;
        end
      end

      if (writer_skip) begin
        fifo_read_q       <= !fifo_read_q;
        writer_progress_q <= '0;
        writer_row_q      <= 1'b0;
      end else if (write_enable) begin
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

  for (genvar f = 0; f < 2; f++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_issue && slot_write_q == f[0]) begin
        fifo_queue_q[f]    <= candidate_queue_q;
        fifo_position_q[f] <= candidate_position_q;
        fifo_count_q[f]    <= candidate_count_q;
        fifo_first_q[f]    <= fill_low[candidate_queue_q] - 6'(candidate_position_q);
        fifo_stale_q[f]    <= 1'b0;
      end else if (rollback && fifo_queue_q[f] == window_queue_q) begin
        fifo_stale_q[f] <= 1'b1;
      end
    end
  end

  assign fill_idle = !writer_busy && !track_valid_q[0];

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
  // The written index never falls behind the head, and stays above it while
  // the head register is valid, because a descriptor that the head holds or
  // has passed needs no rows. A row write below the written index leaves it.
  // So a hand-over that sets the fill index to the written index never
  // drops a descriptor that the head register holds.
  for (genvar q = 0; q < 16; q++) begin : g_counter
    logic        issued_here;
    logic        written_here;
    logic        consumed_here;
    logic        rollback_here;
    logic        head_written_here;
    logic [5:0]  written_step;
    logic [5:0]  written_ahead;
    logic [5:0]  written_after;
    logic [5:0]  written_floor;
    logic [5:0]  floor_ahead;
    logic [5:0]  written_next;
    logic [15:0] fill_q;
    logic [5:0]  head_q;
    logic [5:0]  written_q;

    assign issued_here   = fill_issue && candidate_queue_q == 4'(q);
    assign written_here  = write_enable && writer_row_q && writer_queue == 4'(q);
    assign consumed_here = consume_q && consumed_queue_q == 4'(q);
    assign rollback_here = rollback && window_queue_q == 4'(q);
    assign written_step  = writer_index + 6'd1;
    assign written_ahead = written_step - written_q;
    assign written_after = (written_here && !written_ahead[5] && written_ahead != 6'd0) ? written_step : written_q;
    assign head_written_here = head_write && head_write_queue == 4'(q);
    assign written_floor = head_q + 6'(consumed_here) + 6'(head_written_here);
    assign floor_ahead   = written_floor - written_after;
    assign written_next  = (!floor_ahead[5] && floor_ahead != 6'd0) ? written_floor : written_after;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q    <= '0;
        head_q    <= '0;
        written_q <= '0;
      end else if (rewind_execute) begin
        fill_q    <= retired_index[16*q+:16];
        head_q    <= retired_index[16*q+:6];
        written_q <= retired_index[16*q+:6];
      end else begin
        if (issued_here) begin
          fill_q <= candidate_fill_after_q;
        end else if (rollback_here) begin
          fill_q <= fill_q - 16'(6'(fill_q[5:0] - written_next));
        end
        if (consumed_here) begin
          head_q <= head_q + 6'd1;
        end
        written_q <= written_next;
      end
    end

    assign fill_index[q]  = fill_q;
    assign head_low[q]    = head_q;
    assign written_low[q] = written_q;
  end

endmodule
