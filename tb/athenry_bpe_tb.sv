// Self-checking top-level testbench of athenry_bpe
`timescale 1ns/1ps

module athenry_bpe_tb;
  import athenry_bpe_model_pkg::*;

  // Clocks

  real clk_period_ns = 12.0;
  real hclk_period_ns = 16.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk starts off the clk edges, since the two are asynchronous
  initial begin
    #(3.7);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Design ports

  // Inputs hold these values before any process runs, because the engine's outputs before the first reset
  // steer which random numbers the bench draws.
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic [63:0]  alloc_data = '0;
  logic         alloc_first = 1'b0;
  logic [1:0]   alloc_frame = '0;
  logic         alloc_flag_valid = 1'b0;
  logic [1:0]   alloc_flag_frame = '0;
  logic [15:0]  alloc_flag_start = '0;
  logic         alloc_operation = 1'b0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         phy_sched_valid;
  logic         phy_sched_ready = 1'b0;
  logic [1:0]   phy_sched_frame;
  logic [15:0]  phy_sched_start;
  logic [14:0]  phy_sched_words;
  logic [1:0]   phy_sched_profile;
  logic         phy_sched_fwi;
  logic         phy_flush;
  logic         phy_flush_ack = 1'b0;
  logic         phy_req = 1'b0;
  logic [127:0] phy_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // The engine is the only AHB slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  athenry_bpe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_data        (alloc_data),
    .alloc_first       (alloc_first),
    .alloc_frame       (alloc_frame),
    .alloc_flag_valid  (alloc_flag_valid),
    .alloc_flag_frame  (alloc_flag_frame),
    .alloc_flag_start  (alloc_flag_start),
    .alloc_operation   (alloc_operation),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .phy_sched_valid   (phy_sched_valid),
    .phy_sched_ready   (phy_sched_ready),
    .phy_sched_frame   (phy_sched_frame),
    .phy_sched_start   (phy_sched_start),
    .phy_sched_words   (phy_sched_words),
    .phy_sched_profile (phy_sched_profile),
    .phy_sched_fwi     (phy_sched_fwi),
    .phy_flush         (phy_flush),
    .phy_flush_ack     (phy_flush_ack),
    .phy_req           (phy_req),
    .phy_data          (phy_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );


  // Run control

  string test_name;
  int unsigned seed = 1;
  int error_limit = 1;
  int max_errors;
  int errors;
  logic test_over = 1'b1;
  longint cycle;
  random_source rng;
  host_memory memory;
  bpe_model model;
  grant by_id[int];

  always @(posedge clk)
    cycle <= cycle + 1;

  // A test ends at its error limit, and the run goes on with the next test. Checks that fire between
  // tests are ignored, as they would fall after the end of a run of one test.
  function automatic void fail(string reason);
    if (test_over)
      return;
    errors++;
    $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, reason);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: %s", test_name, reason);
      test_over = 1'b1;
    end
  endfunction

  function automatic string hex128(logic [127:0] value);
    return $sformatf("%08h_%08h_%08h_%08h", value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  // Reset state as the ports see it

  int core_epoch;
  longint core_high_edges;
  logic core_reset_seen;
  logic ahb_reset_seen;
  logic reset_flush_pending;
  logic ack_seen_after_reset;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_high_edges <= 0;
    else
      core_high_edges <= core_high_edges + 1;

  // Flops behind the reset synchronizer may only be reset at the first clock edge with the reset low,
  // so reset values are judged from the second such edge.
  longint core_low_edges;
  longint ahb_low_edges;

  always @(posedge clk)
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;

  always @(posedge hclk)
    ahb_low_edges <= hresetn ? 0 : ahb_low_edges + 1;

  always @(negedge rst_n) begin
    core_epoch++;
    rewind_due = 1'b0;
    phy_pending.delete();
    framer_queue.delete();
    core_reset_seen = 1'b1;
    reset_flush_pending = 1'b1;
    ack_seen_after_reset = 1'b0;
    model.reset();
    by_id.delete();
  end

  always @(negedge hresetn)
    ahb_reset_seen = 1'b1;

  // core out of reset at this edge
  function automatic bit core_running();
    return core_reset_seen && rst_n && core_high_edges >= 3;
  endfunction

  // Framer

  typedef struct {
    logic [63:0] data;
    logic first;
    int frame_count;
    int flag_after;
    bit flag_on_take;
    int idle_cycles;
  } structure_t;

  structure_t framer_queue[$];
  logic operation_sampled;
  logic flag_from_framer;
  int flag_countdown;
  logic [1:0] flag_pending_frame;
  logic [15:0] flag_pending_start;
  int framer_gap_percent;
  longint last_accept_cycle;
  longint previous_accept_cycle;
  int chain_gap;
  logic intake_loaded;

  // A flag applies after every structure taken at or before its edge, so the model takes both here, in that order.
  // The gap count rises at each edge that samples alloc_valid low while alloc_ready is high and the input
  // register is empty.
  always @(posedge clk) begin
    logic taken;
    grant accepted;
    int gap;
    taken = alloc_valid && alloc_ready === 1'b1 && rst_n && core_reset_seen;
    model.now = cycle;
    gap = chain_gap;
    if (alloc_valid)
      chain_gap = 0;
    else if (alloc_ready === 1'b1 && !intake_loaded)
      chain_gap++;
    intake_loaded = taken;
    if (flag_from_framer) begin
      alloc_flag_valid <= 1'b0;
      flag_from_framer = 1'b0;
    end
    if (flag_countdown == 1) begin
      alloc_flag_valid <= 1'b1;
      alloc_flag_frame <= flag_pending_frame;
      alloc_flag_start <= flag_pending_start;
      flag_from_framer = 1'b1;
    end
    if (flag_countdown > 0)
      flag_countdown--;
    if (taken) begin
      previous_accept_cycle = last_accept_cycle;
      last_accept_cycle = cycle;
      accepted = model.intake(framer_queue[0].data, framer_queue[0].frame_count, framer_queue[0].first, gap,
                              alloc_operation, cycle);
      if (accepted != null) begin
        accepted.due = due_cycle(accepted.frame_count, accepted.start);
        by_id[accepted.id] = accepted;
      end
      // a chained structure is flagged under its effective StartTime
      if (framer_queue[0].flag_after > 0) begin
        flag_countdown = framer_queue[0].flag_after;
        flag_pending_frame = 2'(framer_queue[0].frame_count);
        flag_pending_start = accepted != null ? 16'(accepted.start) : framer_queue[0].data[47:32];
        if (flag_countdown == 1) begin
          alloc_flag_valid <= 1'b1;
          alloc_flag_frame <= flag_pending_frame;
          alloc_flag_start <= flag_pending_start;
          flag_from_framer = 1'b1;
        end
        flag_countdown--;
      end
      void'(framer_queue.pop_front());
    end
    if (core_running()) begin
      if (alloc_flag_valid && alloc_operation)
        model.flag(alloc_flag_frame, alloc_flag_start);
      if (operation_sampled && !alloc_operation)
        model.stop();
    end
    operation_sampled <= alloc_operation;

    if (framer_queue.size() != 0 && (alloc_valid && !taken || !rng.chance(framer_gap_percent)) &&
        cycle - last_accept_cycle >= framer_queue[0].idle_cycles) begin
      alloc_valid <= 1'b1;
      alloc_data <= framer_queue[0].data;
      alloc_first <= framer_queue[0].first;
      alloc_frame <= 2'(framer_queue[0].frame_count);
      // a flag sampled at the edge that takes the structure, which the run offers only with alloc_ready high
      if (framer_queue[0].flag_on_take) begin
        alloc_flag_valid <= 1'b1;
        alloc_flag_frame <= 2'(framer_queue[0].frame_count);
        alloc_flag_start <= framer_queue[0].data[47:32];
        flag_from_framer = 1'b1;
      end
    end else begin
      alloc_valid <= 1'b0;
      alloc_data <= rng.next();
      alloc_first <= 1'(rng.range(0, 1));
      alloc_frame <= 2'(rng.range(0, 3));
    end
  end

  // Upstream frame n begins at phy_origin + n * frame_cycles, and a StartTime counts 4-byte words, four to a cycle.
  longint phy_origin;
  int frame_cycles;

  function automatic longint due_cycle(int frame_count, int start);
    return phy_origin + longint'(frame_count) * frame_cycles + start / 4;
  endfunction

  // flag_after: the structure is flagged errored at that many edges after the one that takes it
  // flag_on_take: it is flagged at the edge that takes it
  // idle_cycles: the stream is idle at least that many cycles after the previous structure was taken
  task automatic send(int frame_count, int alloc_id, int start, int size, bit dbru = 0, bit ploamu = 0,
                      bit fwi = 0, int profile = 0, bit first = 0, logic [63:0] flip = '0, int flag_after = 0,
                      int idle_cycles = 0, bit flag_on_take = 0);
    structure_t item;
    item.flag_after = flag_after;
    item.flag_on_take = flag_on_take;
    item.idle_cycles = idle_cycles;
    item.data = allocation(alloc_id, dbru, ploamu, start, size, fwi, profile) ^ flip;
    item.first = first;
    item.frame_count = frame_count;
    framer_queue.push_back(item);
  endtask

  // Error flags

  task automatic send_flag(int frame_count, int start);
    @(posedge clk);
    #1;
    alloc_flag_valid <= 1'b1;
    alloc_flag_frame <= 2'(frame_count);
    alloc_flag_start <= 16'(start);
    @(posedge clk);
    #1;
    alloc_flag_valid <= 1'b0;
    alloc_flag_frame <= 2'(rng.range(0, 3));
    alloc_flag_start <= 16'(rng.next());
  endtask


  // AXI4 read slave

  typedef struct {
    int unsigned address;
    int beats;
    int sent;
    longint due;
  } axi_read_t;

  axi_read_t axi_reads[$];
  int axi_latency_min;
  int axi_latency_max;
  int axi_arready_percent;
  int axi_rvalid_percent;
  longint axi_stall_from;
  longint axi_stall_to;
  int axi_error_every;
  int axi_beats_allowed;
  logic axi_rlast_noise;
  logic axi_ar_waiting;
  logic [31:0] axi_ar_held_address;
  logic [7:0] axi_ar_held_length;
  longint first_payload_ar;
  longint last_payload_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_reads.delete();
      axi_ar_waiting = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'b00;
    end else begin
      axi_read_t request;
      logic stalled;

      // read data channel, in order
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rresp != 0)
          model.count(AXI_ERROR);
        if (memory.kind(axi_reads[0].address, 16) == 2) begin
          last_payload_beat = cycle;
          if (axi_beats_allowed > 0)
            axi_beats_allowed--;
        end
        axi_reads[0].sent++;
        if (axi_reads[0].sent == axi_reads[0].beats)
          void'(axi_reads.pop_front());
      end

      // address channel
      if (axi_ar_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== axi_ar_held_address || axi_arlen !== axi_ar_held_length))
        fail($sformatf("axi_araddr/axi_arlen changed or axi_arvalid fell before axi_arready: held %h/%0d, now %b %h/%0d",
                       axi_ar_held_address, axi_ar_held_length, axi_arvalid, axi_araddr, axi_arlen));
      if (axi_arvalid === 1'b1 && axi_arready && core_running()) begin
        check_read_request(axi_araddr, axi_arlen);
        request.address = axi_araddr;
        request.beats = axi_arlen + 1;
        request.sent = 0;
        request.due = cycle + rng.range(axi_latency_min, axi_latency_max);
        axi_reads.push_back(request);
        if (axi_reads.size() > 32)
          fail($sformatf("%0d reads outstanding, more than 32", axi_reads.size()));
        if (axi_beats_outstanding() > 128)
          fail($sformatf("%0d beats outstanding, more than 128", axi_beats_outstanding()));
      end
      axi_ar_waiting = axi_arvalid === 1'b1 && !axi_arready && core_running();
      axi_ar_held_address = axi_araddr;
      axi_ar_held_length = axi_arlen;
      axi_arready <= rng.chance(axi_arready_percent);

      stalled = cycle >= axi_stall_from && cycle < axi_stall_to || axi_beats_allowed == 0;
      stalled = stalled || cycle < axi_fill_hold;
      if (axi_rvalid && axi_rready !== 1'b1) begin
        // the beat stays offered
      end else if (axi_reads.size() != 0 && cycle >= axi_reads[0].due && !stalled && rng.chance(axi_rvalid_percent)) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= memory.read_beat(axi_reads[0].address + 16 * axi_reads[0].sent);
        axi_rlast <= axi_rlast_noise ? 1'(rng.range(0, 1)) : axi_reads[0].sent == axi_reads[0].beats - 1;
        axi_rresp <= axi_error_every != 0 && rng.range(1, axi_error_every) == 1 ? 2'(rng.range(1, 3)) : 2'b00;
        if (axi_fill_gap_max > 0 && memory.kind(axi_reads[0].address, 16) == 1 && axi_reads[0].sent < axi_reads[0].beats - 1)
          axi_fill_hold = cycle + 1 + rng.range(axi_fill_gap_min, axi_fill_gap_max);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rdata <= {rng.next(), rng.next()};
        axi_rlast <= 1'(rng.range(0, 1));
        axi_rresp <= 2'(rng.range(0, 3));
      end
    end
  end

  // A read is outstanding from its AR handshake until its last beat is taken
  function automatic int axi_beats_outstanding();
    int beats = 0;
    foreach (axi_reads[i])
      beats += axi_reads[i].beats - axi_reads[i].sent;
    return beats;
  endfunction

  // A fill reads a block holding at least one posted descriptor that has not been retired
  function automatic void check_fill(logic [31:0] address);
    int size;
    int block;
    int first;
    int posted;
    bit useful;
    for (int q = 0; q < 16; q++) begin
      size = model.ring_size(q);
      if (address < model.base[q] || address >= model.base[q] + 8 * size)
        continue;
      block = (address - model.base[q]) / 32;
      posted = (model.producer[q] - model.retired[q].index) & 16'hFFFF;
      first = model.retired[q].index % size;
      useful = posted >= size;
      for (int p = 0; p < 4 && !useful; p++)
        useful = ((4 * block + p - first + size) % size) < posted;
      if (!useful)
        fail($sformatf("descriptor fill at %h of queue %0d reads no posted descriptor (retired %0d, producer %0d)",
                       address, q, model.retired[q].index, model.producer[q]));
      return;
    end
  endfunction

  function automatic void check_read_request(logic [31:0] address, logic [7:0] length);
    int unsigned bytes;
    int kind;
    bytes = 16 * (int'(length) + 1);
    if (address[3:0] != 0)
      fail($sformatf("axi_araddr %h is not 16-byte aligned", address));
    if (length > 15)
      fail($sformatf("axi_arlen %0d is over 15", length));
    if ((address & 32'hFF) + bytes > 256)
      fail($sformatf("read of %0d bytes at %h crosses a 256-byte boundary", bytes, address));
    kind = memory.kind(address, bytes);
    if (kind == 0)
      fail($sformatf("read of %0d bytes at %h is outside every descriptor ring and buffer", bytes, address));
    if (kind == 1) begin
      if (length != 1 || address[4:0] != 0)
        fail($sformatf("descriptor fill at %h with ARLEN %0d, expected a 32-byte block", address, length));
      check_fill(address);
    end else begin
      reads_seen.push_back({address, length});
      if (first_payload_ar < 0)
        first_payload_ar = cycle;
      if (latency_watch >= 0) begin
        latency_seen = cycle - latency_watch;
        latency_watch = -1;
      end
    end
  endfunction

  // Payload reads in fetch order, checked against the model's sizing
  logic [39:0] reads_seen[$];
  logic read_order_check;
  logic flush_before_reads;

  always @(posedge clk) begin
    while (reads_seen.size() != 0 && model.reads_expected.size() != 0) begin
      if (read_order_check && reads_seen[0] !== model.reads_expected[0])
        fail($sformatf("payload read at %h with ARLEN %0d, expected %h with ARLEN %0d", reads_seen[0][39:8],
                       reads_seen[0][7:0], model.reads_expected[0][39:8], model.reads_expected[0][7:0]));
      void'(reads_seen.pop_front());
      void'(model.reads_expected.pop_front());
    end
    // Reads of the grants that a rewind stopped are over once it has executed, and it executes before
    // phy_flush falls, two cycles at least before the first read of a grant scheduled again.
    if (!read_order_check || !rst_n || phy_flush === 1'b0 && flush_before_reads === 1'b1) begin
      reads_seen.delete();
      model.reads_expected.delete();
    end
    flush_before_reads = phy_flush;
  end

  longint latency_watch;
  longint latency_seen;

  // PHY

  typedef struct {
    longint due;
    int grant_id;
    int index;
    int epoch;
  } strobe_t;

  typedef struct {
    int frame;
    int start;
    int words;
  } schedule_t;

  int phy_pending[$];
  strobe_t phy_strobes[$];
  schedule_t schedules_taken[$];
  logic [127:0] burst_seen[$];
  int phy_burst_left;
  int phy_burst_grant;
  int phy_burst_epoch;
  int phy_burst_index;
  int phy_gap_percent;
  int phy_ready_percent;
  int phy_stray_percent;
  int phy_ack_delay;
  int phy_min_lead;
  int phy_ack_timer;
  int late_schedules;
  longint phy_words_taken;
  longint first_strobe_cycle;
  longint last_strobe_cycle;
  longint bursts_started;
  longint flushes;
  longint underruns_seen;
  longint idle_words_seen;
  logic phy_check_enable;
  logic rewind_due;
  longint last_flush_rise;
  logic phy_flush_seen;
  int flush_acknowledged_for;

  always @(posedge clk) begin
    strobe_t strobe;
    grant entry;
    logic stray;

    // word check, three cycles after the strobe was sampled
    if (phy_strobes.size() != 0 && phy_strobes[0].due == cycle) begin
      strobe = phy_strobes.pop_front();
      check_word(strobe);
    end else if (phy_check_enable && phy_data !== '0) begin
      fail($sformatf("phy_data is %s with no word due", hex128(phy_data)));
    end

    model.now = cycle;
    if (phy_flush === 1'b1 && !phy_flush_seen)
      last_flush_rise = cycle;
    phy_flush_seen = phy_flush === 1'b1;
    model.settle_flags(last_flush_rise);

    // The rewind takes effect once the last words of the bursts that started have been checked,
    // since their ends move the retired positions that it restores.
    if (rewind_due && phy_strobes.size() == 0) begin
      model.rewind();
      rewind_due = 1'b0;
    end

    // schedule channel
    if (phy_sched_valid === 1'b1 && phy_sched_ready && core_running()) begin
      entry = model.schedule(phy_sched_frame, phy_sched_start, phy_sched_words, phy_sched_profile, phy_sched_fwi);
      if (entry == null) begin
        fail(model.complaint);
      end else begin
        if (entry.due < cycle + 1)
          late_schedules++;
        // the first strobe of a burst comes at the second edge after its schedule at the earliest
        if (entry.due < cycle + phy_min_lead)
          entry.due = cycle + phy_min_lead;
        entry.epoch = core_epoch;
        phy_pending.push_back(entry.id);
        schedules_taken.push_back('{phy_sched_frame, phy_sched_start, phy_sched_words});
      end
    end

    // flush handshake: withdraw, let the burst in progress end, then acknowledge
    if (phy_flush === 1'b1 && !phy_flush_ack) begin
      if (phy_burst_left != 0 || phy_ack_timer < phy_ack_delay) begin
        phy_ack_timer++;
      end else begin
        phy_pending.delete();
        phy_flush_ack <= 1'b1;
        phy_ack_timer = 0;
        if (core_running() && !reset_flush_pending) begin
          flushes++;
          rewind_due = 1'b1;
        end
      end
    end else if (phy_flush !== 1'b1 && phy_flush_ack) begin
      phy_flush_ack <= 1'b0;
    end else begin
      phy_ack_timer = 0;
    end
    if (phy_flush_ack)
      ack_seen_after_reset = 1'b1;
    flush_acknowledged_for = phy_flush === 1'b1 && phy_flush_ack ? flush_acknowledged_for + 1 : 0;
    if (flush_acknowledged_for == 3000)
      fail("phy_flush stays high 3,000 cycles after phy_flush_ack rose: the rewind does not execute");
    if (core_running() && phy_flush === 1'b0)
      reset_flush_pending = 1'b0;

    // strobes for the next cycle
    stray = 1'b0;
    if (phy_burst_left == 0 && phy_pending.size() != 0 && by_id[phy_pending[0]].due <= cycle + 1 &&
        phy_flush !== 1'b1 && !phy_flush_ack) begin
      entry = by_id[phy_pending.pop_front()];
      phy_burst_left = entry.burst_words;
      phy_burst_grant = entry.id;
      phy_burst_epoch = core_epoch;
      phy_burst_index = 0;
      bursts_started++;
      model.start(entry);
      foreach (entry.members[k])
        entry.members[k].first_strobe = cycle + 1;
    end
    if (phy_burst_left != 0 && !(phy_burst_index != 0 && rng.chance(phy_gap_percent))) begin
      phy_req <= 1'b1;
      strobe.due = cycle + 4;
      strobe.grant_id = phy_burst_grant;
      strobe.index = phy_burst_index;
      strobe.epoch = phy_burst_epoch;
      phy_strobes.push_back(strobe);
      phy_burst_index++;
      phy_burst_left--;
      phy_words_taken++;
      if (by_id.exists(phy_burst_grant) && phy_burst_epoch == core_epoch)
        foreach (by_id[phy_burst_grant].members[k]) begin
          entry = by_id[phy_burst_grant].members[k];
          entry.strobes_left = entry.last_word >= phy_burst_index ? entry.last_word - phy_burst_index + 1 : 0;
          if (entry.last_word == phy_burst_index - 1)
            entry.last_strobe = cycle + 1;
        end
      if (first_strobe_cycle < 0)
        first_strobe_cycle = cycle + 1;
      last_strobe_cycle = cycle + 1;
    end else if (phy_burst_left == 0 && phy_pending.size() == 0 && phy_flush === 1'b0 && !phy_flush_ack &&
                 rng.chance(phy_stray_percent)) begin
      // a stray strobe with no schedule taken gets a zero word
      stray = 1'b1;
      phy_req <= 1'b1;
      strobe.due = cycle + 4;
      strobe.grant_id = -1;
      strobe.index = 0;
      strobe.epoch = core_epoch;
      phy_strobes.push_back(strobe);
    end else begin
      phy_req <= 1'b0;
    end
    phy_sched_ready <= !stray && phy_flush !== 1'b1 && !phy_flush_ack && rng.chance(phy_ready_percent);
  end

  function automatic void check_word(strobe_t strobe);
    grant entry;
    if (strobe.grant_id < 0 || strobe.epoch != core_epoch || !core_running()) begin
      if (phy_data !== '0)
        fail($sformatf("phy_data is %s for a strobe that has no word, expected zero", hex128(phy_data)));
      return;
    end
    entry = by_id[strobe.grant_id];
    if (strobe.index == 0)
      burst_seen.delete();
    burst_seen.push_back(phy_data);
    if (!model.word(entry, strobe.index, phy_data))
      fail(model.complaint);
    if (entry.underrun_at == strobe.index)
      underruns_seen++;
    if (phy_data === IDLE_WORD)
      idle_words_seen++;
  endfunction

  // Schedule channel and flush rules
  logic sched_waiting;
  logic flush_before;
  logic [35:0] sched_held;

  always @(posedge clk) begin
    logic [35:0] fields;
    fields = {phy_sched_frame, phy_sched_start, phy_sched_words, phy_sched_profile, phy_sched_fwi};
    if (core_running()) begin
      if (sched_waiting && !(phy_sched_valid === 1'b1 && fields === sched_held) && !(phy_flush === 1'b1 && !flush_before))
        fail("phy_sched_valid fell or the schedule changed before phy_sched_ready");
      if (phy_sched_valid === 1'b1 && (phy_flush !== 1'b0 || phy_flush_ack))
        fail("a schedule is offered while phy_flush or phy_flush_ack is high");
      if (phy_flush === 1'b0 && flush_before && !ack_seen_after_reset)
        fail("phy_flush fell after reset before phy_flush_ack was seen");
    end
    sched_waiting = core_running() && phy_sched_valid === 1'b1 && !phy_sched_ready;
    sched_held = fields;
    flush_before = phy_flush;
  end

  // Port values while the core is in reset, up to the release at the second edge
  always @(posedge clk) begin
    if (core_reset_seen && (!rst_n && core_low_edges >= 1 || rst_n && core_high_edges <= 2)) begin
      if (alloc_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_araddr !== '0 || axi_arlen !== '0 || axi_rready !== 1'b0 ||
          phy_sched_valid !== 1'b0 || phy_sched_frame !== '0 || phy_sched_start !== '0 || phy_sched_words !== '0 ||
          phy_sched_profile !== '0 || phy_sched_fwi !== 1'b0 || phy_flush !== 1'b1 || phy_data !== '0)
        fail($sformatf("port not at its reset value %0d edges after rst_n rose: alloc_ready %b arvalid %b araddr %h arlen %h rready %b sched_valid %b flush %b phy_data %s",
                       core_high_edges, alloc_ready, axi_arvalid, axi_araddr, axi_arlen, axi_rready, phy_sched_valid,
                       phy_flush, hex128(phy_data)));
    end else if (core_reset_seen && rst_n && core_high_edges == 3 && alloc_ready !== 1'b1) begin
      fail("alloc_ready did not rise at the third edge after rst_n rose");
    end
    if (core_reset_seen && rst_n && core_high_edges >= 3 && axi_rready !== 1'b1)
      fail("axi_rready is low while the core is out of reset");
    if (core_reset_seen && rst_n && core_high_edges >= 3 && scan_out !== '0)
      fail("scan_out is not zero");
  end

  // alloc_ready is high whenever the intake is empty and the table has a free entry, and ahb_irq is low while
  // nothing is enabled. The table still holds a grant for a few cycles after its words end, and a grant
  // deleted by a rewind until the scheduler reaches it, so those are counted too.
  localparam int GRANT_DEPTH = 16;
  longint last_take;
  longint irq_quiet_since;

  function automatic int table_bound();
    int held;
    held = 0;
    foreach (model.grants[i])
      if (!(model.grants[i].deleted && model.grants[i].reached) &&
          !(model.grants[i].state == ENDED && cycle > model.grants[i].last_strobe + 12))
        held++;
    return held;
  endfunction

  always @(posedge clk) begin
    if (alloc_valid && alloc_ready === 1'b1)
      last_take = cycle;
    if (core_running() && core_high_edges > 6 && cycle - last_take > 3 && table_bound() < GRANT_DEPTH &&
        phy_flush === 1'b0 && !phy_flush_ack && !rewind_due && alloc_ready !== 1'b1)
      fail($sformatf("alloc_ready is low with the intake empty and at most %0d grants in the table (%0d open)",
                     table_bound(), model.open_grants()));
  end

  always @(posedge hclk) begin
    if (model.irq_enable != 0 || !hresetn || ahb_busy)
      irq_quiet_since = cycle;
    if (hresetn && cycle - irq_quiet_since > 8 && ahb_irq !== 1'b0)
      fail("ahb_irq is high with IRQ_ENABLE zero");
  end

  // AHB-Lite master

  logic ahb_data_phase;
  logic ahb_error_first;
  int ahb_wait_states;

  logic ahb_busy;

  // A task waiting on an edge runs ahead of the logic clocked by that edge in this simulator, so the bench
  // drives ports from tasks 1 ns after an edge and samples them at the edge itself.
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic error);
    ahb_busy = 1'b1;
    #1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1);
    #1;
    ahb_hsel <= 1'(rng.range(0, 1));
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'(rng.next());
    ahb_hwrite <= 1'(rng.range(0, 1));
    ahb_hsize <= 3'(rng.range(0, 7));
    ahb_hwdata <= write ? write_data : 32'(rng.next());
    ahb_wait_states = 0;
    do begin
      @(posedge hclk);
      ahb_wait_states++;
    end while (ahb_hready !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    #1;
    ahb_hwdata <= 32'(rng.next());
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    ahb_access(1'b1, address, value, 3'd2, ignored, error);
    if (error)
      fail($sformatf("AHB write of %h to %h got ERROR", value, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_access(1'b0, address, '0, 3'd2, value, error);
    if (error)
      fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (AHB %h) reads %h, expected %h", what, address, value, expected));
  endtask

  // Response rules: an ERROR takes two cycles, an idle data phase is answered OKAY at once,
  // and the front end shows its reset values until its release
  always @(posedge hclk) begin
    if (ahb_reset_seen && hresetn && ahb_front_edges >= 3) begin
      if (ahb_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("second cycle of an AHB ERROR response missing");
      if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b and ahb_hresp %b in a cycle with no transfer in its data phase",
                       ahb_hreadyout, ahb_hresp));
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !ahb_error_first)
        fail("AHB ERROR response without its first cycle");
    end
    if (ahb_reset_seen && (!hresetn && ahb_low_edges >= 1 || hresetn && ahb_front_edges <= 2) &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0 || ahb_irq !== 1'b0))
      fail($sformatf("AHB front end not at its reset values: hreadyout %b hresp %b hrdata %h irq %b",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq));
    ahb_error_first <= ahb_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (ahb_hready === 1'b1)
      ahb_data_phase <= ahb_hsel && ahb_htrans[1] && hresetn;
  end

  longint ahb_front_edges;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      ahb_front_edges <= 0;
    else
      ahb_front_edges <= ahb_front_edges + 1;

  // Register access through the model's mirror

  task automatic check_configuration(int queues);
    reg_expect(CTRL, "CTRL");
    reg_expect(IRQ_ENABLE, "IRQ_ENABLE");
    reg_expect(PLOAM_CTRL, "PLOAM_CTRL");
    for (int i = 0; i < 12; i++)
      reg_expect(PLOAMU_0 + 12'(4 * i), "PLOAMU");
    for (int q = 0; q < queues; q++)
      for (int offset = 0; offset < 32; offset += 4)
        if (offset != Q_CONSUMER)
          reg_expect(queue_register(q, 12'(offset)), $sformatf("queue %0d register %h", q, offset));
  endtask

  // The mirror changes as the access starts, since the write lands on the clk side before the AHB transfer ends.
  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    model.mirror(address, value);
    ahb_write(address, value);
  endtask

  task automatic reg_expect(logic [11:0] address, string what);
    logic [31:0] value;
    logic [31:0] mask;
    void'(model.readable(address, value, mask));
    ahb_expect(address, value, what);
  endtask

  // Host queues

  int unsigned buffer_next;
  int unsigned ring_next;
  int alloc_ids[16];

  task automatic configure_queue(int queue, int alloc_id, int size_log2, bit match = 1);
    int unsigned base_address;
    base_address = ring_next;
    ring_next += 32'h0004_0000;
    memory.add_ring(base_address, 8 << size_log2);
    alloc_ids[queue] = alloc_id;
    reg_write(queue_register(queue, Q_BASE), base_address | 32'(rng.range(0, 31)));
    reg_write(queue_register(queue, Q_SIZE), size_log2 | (rng.next() & 32'hFFF0));
    reg_write(queue_register(queue, Q_OCCUPANCY), 32'(rng.next()));
    reg_write(queue_register(queue, Q_ALLOC), {15'(rng.next()), match, 2'(rng.next()), 14'(alloc_id)});
  endtask

  // Posts SDUs of random length at random byte alignment; a zero-length SDU is skipped by the engine.
  task automatic post(int queue, int count, int shortest, int longest, int zero_percent = 0, int offset = -1);
    bit [63:0] item;
    int length;
    int unsigned address;
    int index;
    for (int n = 0; n < count; n++) begin
      length = rng.chance(zero_percent) ? 0 : rng.range(shortest, longest);
      address = buffer_next + (offset < 0 ? rng.range(0, 15) : offset);
      buffer_next = (address + length + rng.range(0, 64) + 15) & ~32'hF;
      memory.fill_random(address, length, rng);
      memory.add_buffer(address, length);
      item = {16'(rng.range(0, 16'hFFFE)), 2'(rng.next()), 14'(length), address};
      index = model.producer[queue] + n;
      memory.write_word64(model.base[queue] + 8 * (index % model.ring_size(queue)), item);
    end
    reg_write(queue_register(queue, Q_PRODUCER), 32'((model.producer[queue] + count) % 65536) | (rng.next() & 32'hFFFF_0000));
  endtask

  task automatic base_setup(int queues, int size_log2, int sdus, int shortest, int longest, int zero_percent = 0);
    reg_write(CTRL, 1 | rng.range(0, 1023) << 4 | rng.range(0, 511) << 16 | (rng.next() & 32'hFE00_C00E));
    for (int i = 0; i < 12; i++)
      reg_write(PLOAMU_0 + 12'(4 * i), 32'(rng.next()));
    for (int q = 0; q < queues; q++) begin
      configure_queue(q, 16'h0400 + 37 * q + rng.range(0, 30), size_log2);
      if (sdus > 0)
        post(q, sdus, shortest, longest, zero_percent);
    end
    set_operation(1'b1);
  endtask

  task automatic set_operation(logic value);
    #1;
    alloc_operation = value;
  endtask

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      @(posedge clk);
  endtask

  // Every taken grant sent and every burst over
  task automatic drain(int limit = 200000);
    longint give_up;
    give_up = cycle + limit;
    while ((framer_queue.size() != 0 || model.open_grants() != 0 || phy_burst_left != 0 || phy_strobes.size() != 0 ||
            phy_flush !== 1'b0 || phy_flush_ack) && cycle < give_up)
      @(posedge clk);
    wait_cycles(40);
    if (read_order_check && (reads_seen.size() != 0 || model.reads_expected.size() != 0))
      fail($sformatf("%0d payload reads issued beyond the model's and %0d of the model's never issued",
                     reads_seen.size(), model.reads_expected.size()));
    if (cycle >= give_up)
      fail($sformatf("not drained: %0d structures to send, %0d grants open, burst words left %0d, flush %b",
                     framer_queue.size(), model.open_grants(), phy_burst_left, phy_flush));
  endtask

  logic rewinds_expected;

  // A flag just after a burst counts as FLAG_AFTER_COMMIT or FLAG_MISS, as the end report falls
  task automatic check_flag_counters();
    logic [31:0] after_commit;
    logic [31:0] missed;
    longint certain_after_commit;
    longint certain_missed;
    certain_after_commit = model.counters[FLAG_AFTER_COMMIT];
    certain_missed = model.counters[FLAG_MISS];
    ahb_read(COUNTERS + 4 * FLAG_AFTER_COMMIT, after_commit);
    ahb_read(COUNTERS + 4 * FLAG_MISS, missed);
    if (after_commit < certain_after_commit || missed < certain_missed ||
        after_commit + missed != certain_after_commit + certain_missed + model.flags_after)
      fail($sformatf("FLAG_AFTER_COMMIT_COUNT %0d and FLAG_MISS_COUNT %0d, expected %0d and %0d with %0d either",
                     after_commit, missed, certain_after_commit, certain_missed, model.flags_after));
    model.counters[FLAG_AFTER_COMMIT] = after_commit;
    model.counters[FLAG_MISS] = missed;
    model.flags_after = 0;
  endtask

  // Counters, consumer indices and interrupt state against the model
  task automatic check_registers(int queues);
    logic [31:0] value;
    bit [EVENT_COUNT-1:0] enable;
    model.settle();
    if (!rewinds_expected && flushes != 0)
      fail($sformatf("%0d flushes in a run with no flag, underrun or stop", flushes));
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (i != FLAG_AFTER_COMMIT && i != FLAG_MISS)
        reg_expect(COUNTERS + 12'(4 * i), COUNTER_NAMES[i]);
    check_flag_counters();
    for (int q = 0; q < queues; q++)
      reg_expect(queue_register(q, Q_CONSUMER), $sformatf("Q_CONSUMER of queue %0d", q));
    ahb_read(IRQ_STATUS, value);
    if ((value[EVENT_COUNT-1:0] & ~model.events_either) !== (model.events & ~model.events_either) ||
        model.flags_after != 0 && !(value[FLAG_AFTER_COMMIT] || value[FLAG_MISS]))
      fail($sformatf("IRQ_STATUS reads %h, expected %h with %h either", value, model.events, model.events_either));
    model.events |= value[EVENT_COUNT-1:0] & model.events_either;
    model.events_either = '0;
    reg_expect(PLOAM_CTRL, "PLOAM_CTRL");

    enable = EVENT_COUNT'(rng.next()) | EVENT_COUNT'(1 << BURST_DONE);
    reg_write(IRQ_ENABLE, 32'(enable));
    repeat (6) @(posedge hclk);
    if (ahb_irq !== |(model.events & enable))
      fail($sformatf("ahb_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", ahb_irq, model.events, enable));
    reg_write(IRQ_STATUS, 32'(model.events));
    repeat (6) @(posedge hclk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq stays high after IRQ_STATUS was cleared");
    reg_expect(IRQ_STATUS, "IRQ_STATUS after clearing");
    ahb_read(STATUS, value);
    if (value[1] !== 1'b0 || value[13:8] !== 6'(model.open_grants()) || value[2] !== 1'b0 || value[0] !== alloc_operation)
      fail($sformatf("STATUS reads %h when idle with %0d grants and operation %b", value, model.open_grants(), alloc_operation));
  endtask

  // Grants back to back from StartTime 0, filling a frame unless fill_words is given

  task automatic send_frame(int frame_count, int queues, int smallest, int largest, int dbru_percent, int ploamu_percent,
                            int fill_words = -1);
    int start;
    int words;
    int left;
    bit first;
    start = 0;
    first = 1;
    left = fill_words < 0 ? 4 * frame_cycles : fill_words;
    while (left > 0) begin
      words = rng.range(smallest, largest);
      if (left - 4 * words < 4 * smallest)
        words = left / 4;
      send(frame_count, alloc_ids[rng.range(0, queues - 1)], start, 4 * words, rng.chance(dbru_percent),
           rng.chance(ploamu_percent), 1'(rng.range(0, 1)), rng.range(0, 3), first);
      first = 0;
      start += 4 * words;
      left -= 4 * words;
    end
  endtask

  logic underrun_allowed;

  always @(posedge clk)
    if (underruns_seen != 0 && !underrun_allowed)
      fail("a burst underran in a run that gives the engine time to fetch every word");

  // Sustained workload: four queues, SDUs of 512 to 1,518 bytes at random byte alignment, 400 contiguous grants
  // of GrantSize 256 in chains of one to four with DBRu on every grant and PLOAMu on every sixteenth burst, the
  // first strobe 2,000 cycles after the first structure, so the PHY strobes in every cycle from the first burst
  // to the last
  task automatic test_workload();
    real nanoseconds;
    int grants;
    int bursts;
    int chain_left;
    base_setup(4, 11, 130, 512, 1518);
    rewinds_expected = 1'b0;
    phy_min_lead = 2;
    frame_cycles = 150 * 64;
    phy_origin = cycle + 2000;
    grants = 0;
    bursts = 0;
    for (int f = 0; grants < 400; f++) begin
      wait_until(phy_origin + f * frame_cycles - 2000);
      chain_left = 0;
      for (int g = 0; g < 150 && grants < 400; g++) begin
        if (chain_left == 0) begin
          chain_left = rng.range(1, 4);
          bursts++;
          send(f, alloc_ids[rng.range(0, 3)], 256 * g, 256, 1, bursts % 16 == 0, 1'(rng.range(0, 1)), rng.range(0, 3),
               g == 0);
        end else begin
          send(f, alloc_ids[rng.range(0, 3)], CHAINED, 256, 1, rng.chance(20), 1'(rng.range(0, 1)), rng.range(0, 3));
        end
        chain_left--;
        grants++;
      end
    end
    drain();
    check_registers(4);
    nanoseconds = (last_strobe_cycle - first_strobe_cycle) * clk_period_ns;
    $display("workload: %0d words in %0d bursts of %0d grants, %0d idle words, %0d late schedules",
             phy_words_taken, bursts_started, grants, idle_words_seen, late_schedules);
    if (bursts_started != bursts)
      fail($sformatf("%0d bursts sent for %0d chains", bursts_started, bursts));
    $display("FIGURE upstream_gbps %0.3f", 128.0 * phy_words_taken / nanoseconds);
    if (late_schedules != 0)
      fail($sformatf("%0d schedules reached the PHY after their StartTime", late_schedules));
    if (phy_words_taken != last_strobe_cycle - first_strobe_cycle + 1)
      fail("the PHY did not strobe in every cycle from the first burst to the last");
  endtask

  // 64-byte SDUs at byte offset 2: one grant of 222 frames fetched while the PHY is idle, then grants of
  // GrantSize 200 that each need 11 descriptors against the 8 cache slots
  task automatic test_small_sdu();
    longint line_bits;
    real predicted_cycles;
    real measured;
    real predicted;
    grant first;
    base_setup(1, 10, 0, 0, 0);
    rewinds_expected = 1'b0;
    post(0, 320, 64, 64, 0, 2);
    wait_cycles(300);
    frame_cycles = 8000;
    phy_origin = cycle + 3000;
    send(0, alloc_ids[0], 0, 4000, 0, 0, 0, 1, 1);
    while (!(by_id.exists(0) && by_id[0].state != WAITING))
      @(posedge clk);
    first = by_id[0];
    if (first.frames.size() != 222)
      fail($sformatf("the model fits %0d frames into GrantSize 4,000", first.frames.size()));
    while (cycle < first.due - 20)
      @(posedge clk);
    if (first_strobe_cycle >= 0 || model.reads_expected.size() != 0)
      fail("the grant of 222 frames was not fetched before its burst");
    line_bits = 0;
    predicted_cycles = 0;
    foreach (first.frames[i]) begin
      line_bits += 8 * (8 + 4 * ((first.frames[i].pli + 3) / 4));
      predicted_cycles += (first.frames[i].address % 16 + first.frames[i].pli + 15) / 16 + 0.5;
    end
    measured = line_bits / ((last_payload_beat - first_payload_ar) * clk_period_ns);
    predicted = line_bits / (predicted_cycles * clk_period_ns);
    if (predicted > 128.0 / clk_period_ns)
      predicted = 128.0 / clk_period_ns;
    $display("small SDUs: %0d line bits from the first payload read at cycle %0d to the last beat at cycle %0d; floor %0.3f Gb/s",
             line_bits, first_payload_ar, last_payload_beat, predicted);
    $display("FIGURE small_sdu_gbps %0.3f", measured);
    if (measured < 0.97 * predicted || measured > 1.03 * predicted)
      fail($sformatf("64-byte SDUs give %0.3f Gb/s, more than 3%% from the floor of %0.3f", measured, predicted));
    for (int g = 0; g < 8; g++)
      send(0, alloc_ids[0], 4000 + 200 * g, 200, 0, 0, 0, 2, 0);
    drain();

    // two queues run short of descriptors together, so that their fills go out back to back
    configure_queue(1, 16'h0101, 8);
    configure_queue(2, 16'h0202, 8);
    post(1, 70, 64, 64, 0, 2);
    post(2, 70, 64, 64, 0, 2);
    wait_cycles(200);
    phy_origin = cycle + 400 - frame_cycles;
    for (int g = 0; g < 6; g++) begin
      send(1, alloc_ids[1], 400 * g, 200, 0, 0, 0, 0, g == 0);
      send(1, alloc_ids[2], 400 * g + 200, 200, 0, 0, 0, 0);
    end
    drain();
    check_registers(3);
  endtask

  // A grant of 8,192 words and one of the largest GrantSize right behind it, each many times the ring
  task automatic test_big_grant();
    base_setup(2, 11, 0, 0, 0);
    rewinds_expected = 1'b0;
    phy_min_lead = 2;
    post(0, 170, 512, 1518);
    post(1, 330, 512, 1518);
    frame_cycles = 24600;
    phy_origin = cycle + 1500;
    send(0, alloc_ids[0], 0, 32768, 1, 0, 0, 1, 1);
    send(0, alloc_ids[1], 32768, 65535, 0, 1, 1, 2);
    drain(60000);
    check_registers(2);
    if (late_schedules != 0)
      fail($sformatf("%0d schedules reached the PHY after their StartTime", late_schedules));
  endtask

  // The example of the burst layout: a chain of three grants of two queues, checked word by word with its
  // schedule. Then two contiguous grants of 3,072 words and two of GrantSize 3,072, either pair larger than the
  // ring. Last, a stream offered in every cycle while the PHY takes no schedule, until every rank of the table
  // is full.
  task automatic test_contiguous_grants();
    grant chain[3];
    logic [31:0] value;
    logic [31:0] bip;
    int from;
    int taken;

    base_setup(0, 0, 0, 0, 0);
    rewinds_expected = 1'b0;
    phy_min_lead = 2;
    configure_queue(0, 16'h0401, 4);
    configure_queue(1, 16'h0402, 4);
    post(0, 1, 1000, 1000);
    post(0, 1, 600, 600);
    post(1, 1, 300, 300);
    wait_cycles(100);
    frame_cycles = 6400;
    phy_origin = cycle + 600 - 1000 / 4;
    from = schedules_taken.size();
    send(0, 16'h0401, 1000, 400, 1, 1, 1, 2, 1);
    send(0, 16'h0402, CHAINED, 200, 1, 0, 0, 1);
    send(0, 16'h0401, CHAINED, 120, 0, 0, 0, 3);
    for (int k = 0; k < 3; k++)
      await_grant(0, k == 0 ? 1000 : 1000 + 200 * k + 200, chain[k]);
    while (chain[2].state != ENDED)
      @(posedge clk);
    expect_schedules(from, '{0, 1000, 180});
    if (chain[0].units != 376 || chain[0].ring_words != 94 || chain[1].units != 77 || chain[1].ring_words != 20 ||
        chain[2].units != 30 || chain[2].ring_words != 8 || chain[1].first_word != 100 || chain[2].first_word != 150)
      fail($sformatf("the example fits U %0d, %0d, %0d and Nr %0d, %0d, %0d from words 0, %0d, %0d; expected 376, 77, 30 and 94, 20, 8 from words 0, 100, 150",
                     chain[0].units, chain[1].units, chain[2].units, chain[0].ring_words, chain[1].ring_words,
                     chain[2].ring_words, chain[1].first_word, chain[2].first_word));
    if (burst_seen.size() != 180) begin
      fail($sformatf("%0d words seen of the example's burst, expected 180", burst_seen.size()));
    end else begin
      if (burst_seen[4] !== {96'd0, dbru_bytes(0)} || burst_seen[100] !== {96'd0, dbru_bytes(1)})
        fail("words 4 and 100 of the example are not the DBRu words of its two queues");
      for (int w = 0; w < 179; w++)
        if ((w == 99 || w >= 121 && w <= 149 || w >= 158) && burst_seen[w] !== IDLE_WORD)
          fail($sformatf("word %0d of the example is %s, expected an idle word", w, hex128(burst_seen[w])));
      bip = '0;
      for (int w = 0; w < 179; w++)
        bip ^= burst_seen[w][31:0] ^ burst_seen[w][63:32] ^ burst_seen[w][95:64] ^ burst_seen[w][127:96];
      if (burst_seen[179] !== {96'd0, bip})
        fail($sformatf("trailer of the example is %s, expected BIP %08h over words 0 to 178", hex128(burst_seen[179]), bip));
    end
    drain();
    check_registers(2);

    // the same chain with SDUs enough to fill every grant, so that each grant's overhead decides its frames
    post(0, 12, 200, 1500);
    post(1, 12, 200, 1500);
    wait_cycles(100);
    phy_origin = cycle + 600 - 3000 / 4;
    from = schedules_taken.size();
    send(0, 16'h0401, 3000, 800, 1, 0, 0, 1, 1);
    send(0, 16'h0402, CHAINED, 600, 1, 1, 1, 2);
    send(0, 16'h0401, CHAINED, 400, 0, 0, 0, 3);
    drain();
    expect_schedules(from, '{0, 3000, 450});
    check_registers(2);

    configure_queue(2, 16'h0520, 10);
    configure_queue(3, 16'h0530, 10);
    configure_queue(4, 16'h0540, 10);
    post(2, 60, 512, 1518);
    post(3, 60, 512, 1518);
    post(4, 20, 512, 1518);
    phy_origin = cycle + 1500 - 2 * frame_cycles;
    send(2, alloc_ids[2], 400, 12288, 0, 0, 0, 2, 1);
    send(2, alloc_ids[3], 400 + 12288, 12288, 1, 0, 1, 3);
    send(3, alloc_ids[4], 0, 3072, 1, 1, 0, 0, 1);
    send(3, alloc_ids[4], 3072, 3072, 0, 0, 0, 1);
    drain();
    check_registers(5);
    if (late_schedules != 0)
      fail($sformatf("%0d schedules reached the PHY after their StartTime", late_schedules));

    // every rank of the table fills, and the structures behind wait at the pins without being lost
    phy_ready_percent = 0;
    phy_origin = cycle + 800 - 4 * frame_cycles;
    taken = by_id.size();
    for (int g = 0; g < GRANT_DEPTH + 4; g++)
      send(4, alloc_ids[2 + g % 3], 100 + 64 * g, 64, g[0], 0, 0, 0, g == 0);
    wait_cycles(200);
    ahb_read(STATUS, value);
    if (value[13:8] != GRANT_DEPTH || by_id.size() - taken != GRANT_DEPTH || framer_queue.size() != 4 ||
        alloc_ready !== 1'b0)
      fail($sformatf("with the table full STATUS.GRANTS reads %0d, %0d structures were taken and %0d wait, alloc_ready %b; expected %0d, %0d, 4 and 0",
                     value[13:8], by_id.size() - taken, framer_queue.size(), alloc_ready, GRANT_DEPTH, GRANT_DEPTH));
    phy_ready_percent = 100;
    drain();
    if (by_id.size() - taken != GRANT_DEPTH + 4)
      fail($sformatf("%0d of %0d structures became grants", by_id.size() - taken, GRANT_DEPTH + 4));
    check_registers(5);
  endtask

  // DBRu bytes of a queue's occupancy, as the DBRu word's low 32 bits
  function automatic logic [31:0] dbru_bytes(int queue);
    logic [23:0] occupancy;
    occupancy = model.occupancy[queue][23:0];
    return {crc8(occupancy), occupancy[7:0], occupancy[15:8], occupancy[23:16]};
  endfunction

  // Two BWmaps whose StartTimes interleave, across the wrap of the two-bit frame tag, and a BWmap without grants,
  // with chains in each. The last grant of a chain may have a GrantSize that is not a multiple of 4, and a chained
  // grant of one word has only its last word, an idle word inside the burst and the trailer at its end. Queues 4
  // and 5 hold an SDU of 20 and one of 36 bytes, whose frames end at byte 12 of a word, so that their grants need
  // a bridge word.
  task automatic test_frame_interleave();
    int expected[$];
    base_setup(4, 9, 60, 64, 900);
    configure_queue(4, 16'h0444, 4);
    configure_queue(5, 16'h0555, 4);
    post(4, 1, 20, 20);
    post(5, 1, 36, 36);
    rewinds_expected = 1'b0;
    frame_cycles = 1200;
    phy_origin = cycle + 300 - 7 * frame_cycles;
    send(7, alloc_ids[0], 1000, 400, 1, 0, 0, 1, 1);
    send(7, alloc_ids[2], CHAINED, 200, 1, 1, 1, 3);
    send(7, alloc_ids[1], 3000, 802, 0, 0, 1, 2);
    send(8, alloc_ids[2], 500, 600, 0, 1, 0, 3, 1);
    send(8, alloc_ids[3], 2000, 1200, 1, 1, 1, 0);
    send(8, alloc_ids[0], CHAINED, 100, 1, 0, 0, 1);
    send(8, alloc_ids[1], CHAINED, 63, 0, 1, 0, 2);
    send(8, alloc_ids[0], 3400, 64, 0, 0, 0, 0);
    wait_until(phy_origin + 9 * frame_cycles - 600);
    send(10, alloc_ids[1], 40, 1000, 1, 0, 0, 1, 1);
    send(10, alloc_ids[2], CHAINED, 4, 0, 0, 0, 0);
    send(10, alloc_ids[3], CHAINED, 300, 0, 0, 0, 0);
    send(11, alloc_ids[2], 20, 500, 0, 0, 0, 2, 1);
    send(11, alloc_ids[3], 1200, 700, 1, 1, 0, 2);
    send(11, alloc_ids[0], CHAINED, 100, 1, 0, 0, 0);
    send(11, alloc_ids[1], CHAINED, 4, 0, 0, 0, 0);
    wait_until(phy_origin + 12 * frame_cycles - 600);
    send(12, alloc_ids[0], 4000, 240, 0, 0, 0, 0, 1);
    send(12, alloc_ids[4], CHAINED, 64, 1, 0, 0, 0);
    send(13, alloc_ids[5], 10, 240, 0, 0, 0, 0, 1);
    send(14, alloc_ids[1], 10, 240, 1, 0, 0, 0, 1);
    send(15, alloc_ids[2], 10, 240, 0, 1, 0, 0, 1);
    drain();
    check_registers(6);
    if (find(12, 4240).units != 7 || find(13, 10).units != 11)
      fail("the grants of the 20-byte and the 36-byte SDU do not end their frames at byte 12 of a word");

    // frame tag, StartTime and words of every schedule, in order
    expected = '{3, 1000, 150,  3, 3000, 201,  0, 500, 150,  0, 2000, 341,  0, 3400, 16,  2, 40, 326,  3, 20, 125,
                 3, 1200, 201,  0, 4000, 76,  1, 10, 60,  2, 10, 60,  3, 10, 60};
    expect_schedules(0, expected);
  endtask

  // All sixteen queues in use, with SDUs of 40 to 600 bytes on each and one grant of every queue in each of
  // three frames, so that every queue's descriptors are fetched, consumed and retired
  task automatic test_every_queue();
    base_setup(16, 8, 24, 40, 600);
    rewinds_expected = 1'b0;
    frame_cycles = 2400;
    phy_origin = cycle + 1500;
    for (int f = 0; f < 3; f++) begin
      wait_until(phy_origin + f * frame_cycles - 1200);
      for (int g = 0; g < 16; g++)
        send(f, alloc_ids[(g + 5 * f) % 16], 600 * g, 520, rng.chance(50), 0, 1'(rng.range(0, 1)), rng.range(0, 3),
             g == 0);
    end
    drain();
    check_registers(16);
  endtask

  // The schedules taken from the given one on, as frame tag, StartTime and words
  function automatic void expect_schedules(int from, int expected[$]);
    if (schedules_taken.size() - from != expected.size() / 3) begin
      fail($sformatf("%0d schedules taken, expected %0d", schedules_taken.size() - from, expected.size() / 3));
      return;
    end
    for (int i = 0; i < expected.size() / 3; i++)
      if (schedules_taken[from + i].frame != expected[3 * i] || schedules_taken[from + i].start != expected[3 * i + 1] ||
          schedules_taken[from + i].words != expected[3 * i + 2])
        fail($sformatf("schedule %0d is frame %0d StartTime %0d with %0d words, expected frame %0d StartTime %0d with %0d words",
                       i, schedules_taken[from + i].frame, schedules_taken[from + i].start,
                       schedules_taken[from + i].words, expected[3 * i], expected[3 * i + 1], expected[3 * i + 2]));
  endfunction

  // The last schedules taken, after any rewind
  function automatic void expect_last_schedules(int expected[$]);
    expect_schedules(schedules_taken.size() - expected.size() / 3, expected);
  endfunction

  // Registers, the allocation latency and the PLOAMu handover

  task automatic test_latency();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic error;
    logic [11:0] address;
    int shortest;
    int longest;

    rewinds_expected = 1'b0;
    // reset values, then registers written with ones and read back through their masks
    for (int a = 0; a < 12'h300; a += 4)
      if (model.readable(12'(a), expected, mask) && a != STATUS)
        reg_expect(12'(a), "reset value");
    ahb_expect(STATUS, 32'h0000_0000, "STATUS after reset");
    for (int a = 0; a < 12'h300; a += 4) begin
      address = 12'(a);
      if (address >= QUEUES && !((address - QUEUES) / 32 inside {0, 7, 15}))
        continue;
      if (address == PLOAM_CTRL || address == IRQ_STATUS || address >= QUEUES && address[4:0] == Q_PRODUCER)
        continue;
      reg_write(address | 12'(rng.range(0, 3)), '1);
      reg_expect(address, "register written with ones");
      reg_write(address, '0);
    end
    reg_write(queue_register(5, Q_PRODUCER), 32'hFFFF_0000);
    reg_expect(queue_register(5, Q_PRODUCER), "Q_PRODUCER upper bits");
    reg_write(PLOAM_CTRL, 32'hFFFF_FFFE);
    reg_expect(PLOAM_CTRL, "PLOAM_CTRL written with zero in PENDING");
    for (int i = 0; i < 8; i++) begin
      address = 12'h300 + 12'(rng.range(0, 12'hCFF)) & ~12'h3;
      ahb_write(address, '1);
      ahb_expect(address, '0, "unmapped address");
    end
    ahb_expect(12'h0B0, '0, "unmapped address after the counters");
    ahb_expect(12'h118, '0, "unmapped queue offset");

    // sizes other than 32 bits get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, PLOAMU_0, 32'h1234_5678, 3'(size), value, error);
      if (!error)
        fail($sformatf("AHB write with HSIZE %0d was not answered ERROR", size));
      ahb_access(1'b0, CTRL, '0, 3'(size), value, error);
      if (!error)
        fail($sformatf("AHB read with HSIZE %0d was not answered ERROR", size));
    end
    reg_expect(PLOAMU_0, "PLOAMU_0 after writes with a wrong size");

    // data phase length without contention
    shortest = 100;
    longest = 0;
    for (int i = 0; i < 6; i++) begin
      ahb_read(CTRL, value);
      shortest = ahb_wait_states < shortest ? ahb_wait_states : shortest;
      longest = ahb_wait_states > longest ? ahb_wait_states : longest;
    end
    $display("AHB data phase %0d to %0d hclk cycles", shortest, longest);

    // queues and a duplicate Alloc-ID served by the lower queue
    base_setup(4, 8, 40, 1, 700);
    wait_cycles(300);
    frame_cycles = 5000;
    phy_origin = cycle + 400;

    // allocation to first payload read, with the descriptor cached and nothing else in the table
    for (int i = 0; i < 4; i++) begin
      send(0, alloc_ids[i], 4000 * i + 400, 400, i[0], i[1], 0, i, i == 0);
      while (framer_queue.size() != 0)
        @(posedge clk);
      latency_watch = last_accept_cycle;
      wait_cycles(20);
      assert (latency_seen >= 0 && latency_seen <= 6)
      else fail($sformatf("allocation accepted at cycle %0d gave its first payload read after %0d cycles, limit 6",
                          last_accept_cycle, latency_seen));
      $display("allocation to first payload read: %0d cycles", latency_seen);
      latency_seen = -1;
      wait_cycles(200);
    end

    // PLOAMu message handed over and cleared by the engine
    for (int i = 0; i < 12; i++)
      reg_write(PLOAMU_0 + 12'(4 * i), 32'(rng.next()));
    reg_write(PLOAM_CTRL, 32'h1);
    reg_expect(PLOAM_CTRL, "PLOAM_CTRL.PENDING set by software");
    send(1, alloc_ids[3], 100, 40, 0, 1, 0, 0, 1);

    // discarded without a count while disabled
    drain();
    reg_write(CTRL, {7'd0, 9'(model.ind), 2'd0, 10'(model.onu_id), 4'd0});
    send(2, alloc_ids[0], 100, 300);
    send(2, alloc_ids[0], 200, 300, 0, 0, 0, 0, 0, 64'h10);
    wait_cycles(30);
    reg_write(CTRL, {7'd0, 9'(model.ind), 2'd0, 10'(model.onu_id), 4'd1});
    phy_stray_percent = 20;
    drain();
    phy_stray_percent = 0;
    check_registers(4);
  endtask

  // Error flags at each point of a grant's life

  function automatic grant find(int frame_count, int start);
    foreach (by_id[id])
      if (by_id[id].frame_count == frame_count && by_id[id].start == start)
        return by_id[id];
    return null;
  endfunction

  // A flag sampled at the given edge
  task automatic flag_at(longint sample_edge, int frame_count, int start);
    while (cycle < sample_edge - 1)
      @(posedge clk);
    #1;
    alloc_flag_valid <= 1'b1;
    alloc_flag_frame <= 2'(frame_count);
    alloc_flag_start <= 16'(start);
    @(posedge clk);
    #1;
    alloc_flag_valid <= 1'b0;
  endtask

  // Until the PHY has taken the grant's schedule
  task automatic await_commit(int frame_count, int start);
    grant found;
    longint give_up;
    await_grant(frame_count, start, found);
    give_up = cycle + 5000;
    while (found.state == WAITING && cycle < give_up)
      @(posedge clk);
    if (found.state == WAITING)
      fail($sformatf("the schedule of %s was never taken", found.name()));
  endtask

  // The latest grant whose schedule the PHY holds
  function automatic grant last_committed();
    grant found;
    found = null;
    foreach (by_id[id])
      if (by_id[id].state == COMMITTED && !by_id[id].deleted && (found == null || model.later(by_id[id], found)))
        found = by_id[id];
    if (found == null) begin
      fail("no schedule is waiting at the PHY");
      found = new();
    end
    return found;
  endfunction

  // The grant once the engine has taken its structure
  task automatic await_grant(int frame_count, int start, output grant found);
    longint give_up;
    give_up = cycle + 2000;
    found = find(frame_count, start);
    while (found == null && cycle < give_up) begin
      @(posedge clk);
      found = find(frame_count, start);
    end
    if (found == null) begin
      fail($sformatf("the structure of frame %0d StartTime %0d was never taken", frame_count, start));
      found = new();
    end
  endtask

  // Until the PHY has taken the given number of words of the burst that the grant opens
  task automatic await_strobe(grant first, int index);
    longint give_up;
    give_up = cycle + 5000;
    while (!(phy_burst_grant == first.id && phy_burst_left != 0 && phy_burst_index >= index) && cycle < give_up)
      @(posedge clk);
    if (cycle >= give_up)
      fail($sformatf("word %0d of the burst of %s was never strobed", index, first.name()));
  endtask

  // The PHY acknowledges a flush only after the burst in progress, so a rewind is looked for after that burst.
  task automatic expect_rewind(longint earlier, bit wanted, string what);
    wait_cycles(10);
    while (phy_burst_left != 0)
      @(posedge clk);
    wait_cycles(150);
    if (wanted && flushes == earlier)
      fail($sformatf("no rewind after %s", what));
    if (!wanted && flushes != earlier)
      fail($sformatf("a rewind after %s", what));
  endtask

  // A grant of 2,000 words from queue 6, larger than the ring, whose burst starts the given number of cycles
  // from now. Once the ring is full the scheduler stays on it, so grants behind it stay accepted.
  task automatic hold_scheduler(int frame_count, int lead);
    phy_origin = cycle + lead - frame_count * frame_cycles;
    send(frame_count, alloc_ids[6], 0, 8000, 0, 0, 0, 0, 1);
    wait_cycles(lead - 700);
  endtask

  // A chain of three grants of two queues: 100 words with PLOAMu and DBRu, then 50 with DBRu, then 40. With tiny
  // set the second has 2 words, too few for the header, last word and DBRu word if it has to open the burst.
  task automatic send_chain(int frame_count, int start, bit tiny = 0);
    send(frame_count, alloc_ids[0], start, 400, 1, 1, 0, 1);
    send(frame_count, alloc_ids[1], CHAINED, tiny ? 8 : 200, 1, 0, 1, 2);
    send(frame_count, alloc_ids[0], CHAINED, 160, 0, 0, 0, 3);
  endtask

  task automatic test_flag_points();
    grant target;
    longint earlier;
    int keys[$];
    base_setup(3, 10, 120, 64, 1200);
    frame_cycles = 6000;
    phy_origin = cycle + 400;

    // flagged in the cycle after it was taken, while still in the intake; whether the scheduler
    // deletes it or a rewind removes it is free, and either way it is never sent
    send(0, alloc_ids[0], 100, 400, 1, 0, 0, 0, 1);
    send(0, alloc_ids[1], 200, 400, 0, 0, 0, 0, 0, 0, 1);
    send(0, alloc_ids[2], 300, 400, 0, 0, 0, 0);
    wait_cycles(100);
    if (find(0, 200) == null || !find(0, 200).flagged)
      fail("the flag in the intake did not reach its grant in the model");

    // frame 0: ten short grants far ahead, so the PHY holds the schedules that the record table allows
    // and at least the last grant waits behind them
    for (int g = 0; g < 10; g++)
      send(0, alloc_ids[g % 3], 8000 + 256 * g, 256, g[0], g == 4, 0, g % 4, 0);
    wait_cycles(200);

    // taken by the PHY, not started: withdrawn by the flush
    target = last_committed();
    earlier = flushes;
    send_flag(0, target.start);
    expect_rewind(earlier, 1, "a flag on a committed grant");

    // two flags in consecutive cycles, one of them on nothing
    target = last_committed();
    earlier = flushes;
    fork
      send_flag(0, target.start);
      begin
        @(posedge clk);
        send_flag(0, 8001);
      end
    join
    expect_rewind(earlier, 1, "two flags in a row");

    // offered but not taken: a rewind without FLAG_AFTER_COMMIT
    wait_until(phy_origin + 8000 / 4 + 3 * 64 + 20);
    phy_ready_percent = 0;
    send(1, alloc_ids[0], 100, 800, 0, 0, 0, 1, 1);
    send(1, alloc_ids[1], 400, 1600, 1, 0, 0, 1);
    earlier = cycle;
    while (!(phy_sched_valid === 1'b1 && phy_sched_start === 16'd100 && phy_sched_frame === 2'd1) && cycle < earlier + 3000)
      @(posedge clk);
    if (cycle >= earlier + 3000)
      fail("the schedule of a new grant is not offered while the PHY holds phy_sched_ready low");
    earlier = flushes;
    send_flag(1, 100);
    wait_cycles(10);
    phy_ready_percent = 100;
    expect_rewind(earlier, 1, "a flag on an offered schedule");

    // during its burst: the burst completes as prepared and its SDUs go again
    await_grant(1, 400, target);
    while (target.state != STARTED || phy_burst_index < 150)
      @(posedge clk);
    earlier = flushes;
    send_flag(1, 400);
    expect_rewind(earlier, 1, "a flag during a burst");

    // after its burst: the grant has left the table
    target = null;
    foreach (by_id[id])
      if (by_id[id].state == ENDED && !by_id[id].flagged && by_id[id].frame_count == 0)
        target = by_id[id];
    if (target == null)
      fail("no burst of frame 0 has ended");
    earlier = flushes;
    send_flag(0, target.start);
    expect_rewind(earlier, 0, "a flag after the burst");

    // flags during a rewind are covered by it
    send(2, alloc_ids[2], 100, 400, 0, 0, 0, 0, 1);
    send(2, alloc_ids[0], 200, 400, 0, 0, 0, 0);
    send(2, alloc_ids[1], 300, 400, 0, 0, 0, 0);
    await_commit(2, 100);
    phy_ack_delay = 12;
    earlier = flushes;
    send_flag(2, 100);
    while (phy_flush !== 1'b1)
      @(posedge clk);
    send_flag(2, 300);
    expect_rewind(earlier, 1, "flags during a rewind");
    if (flushes != earlier + 1)
      fail("a flag during a rewind started a second rewind");
    phy_ack_delay = 3;
    drain();

    // two contiguous grants of one queue with an SDU split between them, the first flagged from three
    // edges before to three after its last strobe; a flag after it gives no rewind, and no SDU is lost
    configure_queue(3, 16'h0333, 10);
    post(3, 40, 600, 600);
    for (int offset = -3; offset <= 3; offset++) begin
      int start;
      longint last;
      grant second;
      start = 512 * (offset + 3);
      phy_origin = cycle + 200 - 3 * frame_cycles - start / 4;
      send(3, alloc_ids[3], start, 256, 1, 0, 0, 0, offset == -3);
      send(3, alloc_ids[3], start + 256, 256, 0, 0, 0, 1);
      await_grant(3, start, target);
      await_grant(3, start + 256, second);
      while (target.state != STARTED)
        @(posedge clk);
      last = target.first_strobe + target.words - 1;
      flag_at(last + offset, 3, start);
      while (second.state != ENDED)
        @(posedge clk);
      drain();
    end

    // the second of two committed grants of one queue flagged, and a flag on a grant whose predecessor
    // of the same queue is still issuing reads
    phy_origin = cycle + 600 - 4 * frame_cycles;
    send(4, alloc_ids[1], 100, 400, 0, 0, 0, 0, 1);
    send(4, alloc_ids[1], 500, 400, 1, 0, 0, 0);
    await_commit(4, 500);
    earlier = flushes;
    send_flag(4, 500);
    expect_rewind(earlier, 1, "a flag on the second of two committed grants");
    send(4, alloc_ids[2], 2000, 6000, 0, 0, 0, 0);
    send(4, alloc_ids[2], 8000, 400, 0, 0, 0, 0);
    await_grant(4, 8000, target);
    wait_cycles(30);
    send_flag(4, 8000);
    drain();

    // flags at each of the ten edges after a structure is taken, while the PHY takes no schedule
    phy_origin = cycle + 400 - 5 * frame_cycles;
    phy_ready_percent = 0;
    for (int delay = 1; delay <= 10; delay++) begin
      send(5, alloc_ids[delay % 3], 100 * delay, 200, 0, 0, 0, 0, delay == 1, 0, delay);
      wait_cycles(40);
    end
    send(5, alloc_ids[0], 2000, 400, 0, 0, 0, 0);
    send(5, alloc_ids[1], 2400, 400, 0, 0, 0, 0);
    send(5, alloc_ids[2], 2800, 400, 0, 0, 0, 0);
    wait_cycles(60);
    phy_ready_percent = 100;
    drain();

    // a flag while axi_arready is held low with the fragment FIFO full; the reads after the rewind
    // must all belong to grants scheduled again
    phy_origin = cycle + 800 - 6 * frame_cycles;
    axi_arready_percent = 0;
    send(6, alloc_ids[0], 100, 1600, 0, 0, 0, 0, 1);
    send(6, alloc_ids[0], 1700, 400, 0, 0, 0, 0);
    wait_cycles(60);
    earlier = flushes;
    send_flag(6, 100);
    wait_cycles(40);
    axi_arready_percent = 100;
    expect_rewind(earlier, 1, "a flag while AR is held");
    drain();

    // a grant larger than the ring flagged while its fit is still going on: the scheduler finishes it
    phy_origin = cycle + 1200 - 7 * frame_cycles;
    send(7, alloc_ids[0], 100, 8000, 0, 0, 0, 0, 1);
    send(7, alloc_ids[1], 8100, 400, 0, 0, 0, 0);
    await_grant(7, 100, target);
    while (target.state != STARTED || phy_burst_index < 200)
      @(posedge clk);
    earlier = flushes;
    send_flag(7, 100);
    expect_rewind(earlier, 1, "a flag during a burst larger than the ring");
    drain();

    // accepted, not scheduled: a grant larger than the ring holds the scheduler until its burst starts, while
    // every other grant behind it is flagged and keys inserted ahead of them move the flags up the table until
    // it is full. The flagged grants are deleted without a rewind, and flags one bit away from a key miss.
    configure_queue(6, 16'h0666, 7);
    post(6, 60, 1500, 1500);
    $display("flag_points: grants held behind a grant larger than the ring from cycle %0d", cycle);
    hold_scheduler(9, 3000);
    for (int g = 0; g < GRANT_DEPTH - 3; g++)
      send(9, alloc_ids[g % 3], 9000 + 512 * g, 256, 0, 0, 0, 0);
    while (framer_queue.size() != 0)
      @(posedge clk);
    wait_cycles(20);
    earlier = flushes;
    for (int g = 1; g < GRANT_DEPTH - 3; g += 2)
      send_flag(9, 9000 + 512 * g);
    send(9, alloc_ids[1], 9000 + 512 * 4 + 256, 64, 0, 0, 0, 0);
    send(9, alloc_ids[2], 9000 + 512 * 6 + 256, 64, 0, 0, 0, 0);
    while (framer_queue.size() != 0)
      @(posedge clk);
    wait_cycles(10);

    // flags one bit away from the key of every grant in the full table, which match no grant unless they
    // hit another one's key
    keys.delete();
    foreach (model.grants[i])
      if (model.grants[i].frame_count == 9 && !model.grants[i].deleted && model.grants[i].start != 0)
        keys.push_back(model.grants[i].start);
    foreach (keys[i])
      for (int b = 0; b < 18; b++)
        if (b < 16)
          send_flag(9, keys[i] ^ (1 << b));
        else
          send_flag(9 ^ (1 << (b - 16)), keys[i]);
    wait_cycles(100);
    if (flushes != earlier)
      fail("a rewind after flags on grants held behind a grant larger than the ring");
    drain();

    // flags while reads stream in and no burst is in progress, acknowledged at once, so that the
    // rewind meets the last beats on their way through the realign unit
    phy_ack_delay = 0;
    for (int i = 0; i < 8; i++) begin
      phy_origin = cycle + 1500 - 10 * frame_cycles;
      send(10, alloc_ids[i % 3], 200 * i, 1200, 0, 0, 0, 0, 1);
      await_commit(10, 200 * i);
      wait_cycles(rng.range(0, 40));
      send_flag(10, 200 * i);
      send(10, alloc_ids[(i + 1) % 3], 200 * i + 100, 200, 0, 0, 0, 0);
      drain();
    end
    phy_ack_delay = 3;

    // a rewind that restarts a queue in the middle of an SDU, from the end of a grant that retired
    for (int i = 0; i < 3; i++) begin
      phy_origin = cycle + 300 - 11 * frame_cycles;
      send(11, alloc_ids[3], 2000 * i, 256, 1, 0, 0, 0, 1);
      await_grant(11, 2000 * i, target);
      while (target.state != ENDED)
        @(posedge clk);
      send(11, alloc_ids[3], 2000 * i + 1000, 256, 0, 0, 0, 0);
      send(11, alloc_ids[0], 2000 * i + 1400, 256, 0, 0, 0, 0);
      await_commit(11, 2000 * i + 1400);
      earlier = flushes;
      send_flag(11, 2000 * i + 1400);
      expect_rewind(earlier, 1, "a flag behind a grant that restarts mid-SDU");
      drain();
    end

    // A grant that ends 344 bytes into an SDU, with a one-word grant of another queue chained behind it, so that
    // the two end reports come in consecutive cycles. The one-word grant retires at its own queue's position,
    // byte 0 of an SDU, and a rewind then restarts that queue there.
    begin
      grant opening;
      grant follower;
      configure_queue(10, 16'h0A10, 8);
      configure_queue(11, 16'h0B11, 8);
      post(10, 4, 600, 600, 0, 0);
      post(11, 4, 1000, 1000, 0, 0);
      wait_cycles(100);
      phy_origin = cycle + 300 - 11 * frame_cycles - 6000 / 4;
      send(11, alloc_ids[10], 6000, 400, 0, 0, 0, 0);
      send(11, alloc_ids[11], CHAINED, 4);
      send(11, alloc_ids[11], 8000, 200, 0, 0, 0, 0);
      send(11, alloc_ids[11], 9000, 400, 0, 0, 0, 0);
      await_grant(11, 6000, opening);
      await_grant(11, 6400, follower);
      while (follower.state != ENDED)
        @(posedge clk);
      if (follower.last_strobe != opening.last_strobe + 1 || opening.end_position.offset != 344 ||
          follower.end_position.offset != 0)
        fail($sformatf("the one-word grant ended %0d cycles after a grant that ends at byte %0d and itself ends at byte %0d, expected 1, 344 and 0",
                       follower.last_strobe - opening.last_strobe, opening.end_position.offset,
                       follower.end_position.offset));
      await_commit(11, 8000);
      earlier = flushes;
      send_flag(11, 8000);
      expect_rewind(earlier, 1, "a flag on the grant after a one-word grant");
      drain();
    end

    // the first grant fitted after a rewind is one of an empty queue
    configure_queue(4, 16'h0444, 4);
    phy_origin = cycle + 600 - 8 * frame_cycles;
    send(8, alloc_ids[1], 100, 400, 0, 0, 0, 0, 1);
    send(8, alloc_ids[4], 500, 200, 1, 0, 0, 0);
    send(8, alloc_ids[2], 700, 400, 0, 0, 0, 0);
    await_commit(8, 100);
    earlier = flushes;
    send_flag(8, 100);
    expect_rewind(earlier, 1, "a flag ahead of a grant of an empty queue");
    drain();
    check_registers(7);
    test_chain_flags();
    check_registers(7);
  endtask

  // Chains of three grants of two queues, with the first, the middle or the last grant flagged at each point
  // of its life. A deleted grant takes no words; the grant after a deleted first one opens the burst with its
  // own StartTime, header and overhead, and a second grant too small for that is deleted as well.
  task automatic test_chain_flags();
    grant first;
    longint earlier;
    longint too_small;
    position_t retired_before[2];

    // accepted: no rewind, and the bursts are formed without the deleted grants
    $display("flag_points: chains with accepted grants flagged from cycle %0d", cycle);
    hold_scheduler(12, 2200);
    too_small = model.counters[SMALL_DROP];
    send_chain(12, 10000);
    send_chain(12, 11000);
    send_chain(12, 12000);
    send_chain(12, 13000, 1);
    send(12, alloc_ids[0], 14000, 400, 1, 0, 0, 1);
    send(12, alloc_ids[1], CHAINED, 200, 1, 1, 1, 2);
    send(12, alloc_ids[0], CHAINED, 160, 0, 0, 0, 3);
    while (framer_queue.size() != 0)
      @(posedge clk);
    wait_cycles(20);
    earlier = flushes;
    send_flag(12, 10000);
    send_flag(12, 11400);
    send_flag(12, 12600);
    send_flag(12, 13000);
    send_flag(12, 14000);
    wait_cycles(100);
    if (flushes != earlier)
      fail("a rewind after flags on accepted grants of chains");
    drain();
    expect_last_schedules('{0, 0, 2000,  0, 10400, 90,  0, 11000, 100,  0, 11600, 40,  0, 12000, 150,  0, 13408, 40,
                            0, 14400, 90});
    first = find(12, 14400);
    if (first == null || !first.ploamu || first.ring_first != first.first_word + 5)
      fail("the second grant of a chain, opening its burst with its own PLOAMu flag, did not carry the PLOAMu words");
    model.settle();
    if (model.counters[SMALL_DROP] != too_small + 1)
      fail($sformatf("%0d grants deleted as too small to open a burst, expected 1", model.counters[SMALL_DROP] - too_small));

    // offered, the PHY not yet ready for it
    $display("flag_points: chains flagged while offered from cycle %0d", cycle);
    phy_ready_percent = 0;
    phy_origin = cycle + 600 - 13 * frame_cycles;
    send_chain(13, 1000);
    send_chain(13, 2000);
    send_chain(13, 3000);
    earlier = cycle;
    while (!(phy_sched_valid === 1'b1 && phy_sched_start === 16'd1000 && phy_sched_frame === 2'd1) && cycle < earlier + 3000)
      @(posedge clk);
    if (cycle >= earlier + 3000)
      fail("the schedule of a chain is not offered while the PHY holds phy_sched_ready low");
    if (phy_sched_words !== 15'd190)
      fail($sformatf("the schedule of a chain of 100, 50 and 40 words offers %0d words", phy_sched_words));
    earlier = flushes;
    send_flag(13, 1000);
    send_flag(13, 2400);
    send_flag(13, 3600);
    wait_cycles(10);
    phy_ready_percent = 100;
    expect_rewind(earlier, 1, "flags on chains whose schedule is offered");
    drain();
    expect_last_schedules('{1, 1400, 90,  1, 2000, 100,  1, 2600, 40,  1, 3000, 150});

    // taken by the PHY, burst not started
    $display("flag_points: chains flagged while the PHY holds their schedules from cycle %0d", cycle);
    phy_origin = cycle + 1500 - 14 * frame_cycles;
    send_chain(14, 1000);
    send_chain(14, 2000);
    send_chain(14, 3000);
    await_commit(14, 3600);
    earlier = flushes;
    send_flag(14, 1000);
    send_flag(14, 2400);
    send_flag(14, 3600);
    expect_rewind(earlier, 1, "flags on chains whose schedule the PHY holds");
    drain();
    expect_last_schedules('{2, 1400, 90,  2, 2000, 100,  2, 2600, 40,  2, 3000, 150});

    // during the burst: every grant of it goes out, the flagged grant's queue stays, and a later grant of the
    // same queue in the burst sends idle words in place of its frames and leaves its queue as well
    $display("flag_points: chains flagged during their bursts from cycle %0d", cycle);
    phy_origin = cycle + 600 - 15 * frame_cycles;
    send_chain(15, 1000);
    send_chain(15, 3000);
    send_chain(15, 5000);
    for (int c = 0; c < 3; c++) begin
      await_grant(15, 2000 * c + 1000, first);
      retired_before[0] = model.retired[0];
      retired_before[1] = model.retired[1];
      await_strobe(first, c == 2 ? 160 : 20);
      earlier = flushes;
      send_flag(15, 2000 * c + 1000 + (c == 0 ? 0 : c == 1 ? 400 : 600));
      while (first.members[2].state != ENDED)
        @(posedge clk);
      if (first.members.size() != 3 || first.burst_words != 190)
        fail($sformatf("the chain at StartTime %0d went out as a burst of %0d grants and %0d words, expected 3 and 190",
                       first.start, first.members.size(), first.burst_words));
      if (c == 0 && (first.members[2].ring_words == 0 || !first.members[2].silenced))
        fail("the third grant of the chain, of the flagged first grant's queue, was not silenced");
      for (int w = first.members[2].ring_first; c == 0 && w < first.members[2].frames_end; w++)
        if (burst_seen[w] !== IDLE_WORD)
          fail($sformatf("word %0d of the chain, a frame word of its third grant behind the flagged first grant of its queue, is %s, expected an idle word",
                         w, hex128(burst_seen[w])));
      if (model.retired[0].index != (c == 0 ? retired_before[0].index : first.members[c == 1 ? 2 : 0].end_position.index) ||
          model.retired[1].index != (c == 1 ? retired_before[1].index : first.members[1].end_position.index))
        fail($sformatf("after the chain at StartTime %0d with grant %0d flagged, queues 0 and 1 retired at %0d and %0d",
                       first.start, c + 1, model.retired[0].index, model.retired[1].index));
      reg_expect(queue_register(0, Q_CONSUMER), "Q_CONSUMER of queue 0 after a chain with a flagged grant");
      reg_expect(queue_register(1, Q_CONSUMER), "Q_CONSUMER of queue 1 after a chain with a flagged grant");
      expect_rewind(earlier, 1, "a flag during a chain's burst");
    end
    drain();
  endtask

  // PLOAM state leaving Operation with schedules at the PHY

  task automatic test_ploam_stop();
    grant target;
    longint earlier;
    longint chain_drops;
    base_setup(3, 10, 120, 64, 1500);
    frame_cycles = 3000;
    phy_origin = cycle + 800;

    // a burst in progress and five schedules waiting
    for (int g = 0; g < 7; g++)
      send(0, alloc_ids[g % 3], 1000 * g, 1000, g[0], g == 2, 0, 0, g == 0);
    await_grant(0, 1000, target);
    while (target.state != STARTED || phy_burst_index < 100)
      @(posedge clk);
    if (phy_pending.size() < 3)
      fail("fewer than three schedules are waiting at the PHY for the stop");
    earlier = flushes;
    set_operation(1'b0);
    wait_cycles(3);
    send(0, alloc_ids[0], 7500, 400, 0, 0, 0, 0);
    send(1, alloc_ids[1], 100, 400, 0, 0, 0, 0, 1);
    while (phy_flush !== 1'b0 || flushes == earlier)
      @(posedge clk);
    wait_cycles(50);
    reg_expect(STATUS, "STATUS after a stop");
    if (target.state != ENDED)
      fail("the burst in progress at the stop did not complete");
    set_operation(1'b1);
    wait_cycles(10);

    // traffic again from the retired positions, then a stop with nothing started
    send(1, alloc_ids[0], 200, 800, 1, 0, 0, 1, 1);
    send(1, alloc_ids[1], 1000, 800, 0, 0, 0, 1);
    send(1, alloc_ids[2], 1800, 800, 0, 1, 0, 1);
    wait_cycles(200);
    earlier = flushes;
    set_operation(1'b0);
    while (phy_flush !== 1'b0 || flushes == earlier)
      @(posedge clk);
    wait_cycles(20);
    set_operation(1'b1);
    wait_cycles(10);

    // leaving Operation while a flag's rewind is pending turns it into a stop
    send(2, alloc_ids[2], 100, 800, 0, 0, 0, 0, 1);
    send(2, alloc_ids[0], 300, 800, 0, 0, 0, 0);
    send(2, alloc_ids[1], 500, 800, 0, 0, 0, 0);
    await_commit(2, 300);
    phy_ack_delay = 12;
    earlier = flushes;
    send_flag(2, 300);
    while (phy_flush !== 1'b1)
      @(posedge clk);
    set_operation(1'b0);
    while (phy_flush !== 1'b0)
      @(posedge clk);
    phy_ack_delay = 3;
    wait_cycles(20);
    if (flushes != earlier + 1)
      fail("a stop during a rewind gave a rewind of its own");
    set_operation(1'b1);
    wait_cycles(10);
    send(3, alloc_ids[0], 100, 600, 0, 0, 0, 0, 1);
    send(3, alloc_ids[1], 800, 600, 1, 0, 0, 0);
    send(3, alloc_ids[2], 1600, 600, 1, 1, 0, 0);
    drain();
    check_registers(3);

    // a stop in the middle of a chain: its grants are deleted, its next structure is discarded while the
    // stop lasts, and a chained structure after the return cannot continue it
    chain_drops = model.counters[CHAIN_DROP];
    phy_origin = cycle + 600 - 4 * frame_cycles;
    send(4, alloc_ids[0], 100, 400, 1, 1, 0, 1, 1);
    send(4, alloc_ids[1], CHAINED, 200, 1, 0, 0, 2);
    while (framer_queue.size() != 0)
      @(posedge clk);
    wait_cycles(30);
    earlier = flushes;
    set_operation(1'b0);
    send(4, alloc_ids[2], CHAINED, 200);
    while (phy_flush !== 1'b0 || flushes == earlier)
      @(posedge clk);
    wait_cycles(20);
    set_operation(1'b1);
    wait_cycles(10);
    send(4, alloc_ids[0], CHAINED, 200);
    send(4, alloc_ids[1], 900, 400, 0, 0, 0, 0);
    drain();
    if (model.counters[CHAIN_DROP] != chain_drops + 1 || find(4, 100).state == ENDED || find(4, 900) == null)
      fail("a stop in the middle of a chain did not delete the chain and close it");
    check_registers(3);
  endtask

  // Underruns from stalls of the read data channel, and read errors
  task automatic test_underrun();
    grant target;
    underrun_allowed = 1'b1;
    phy_min_lead = 2;
    base_setup(3, 10, 120, 256, 1518);
    frame_cycles = 5000;
    phy_origin = cycle + 1500;

    // a long grant that outruns the ring while R stalls, with grants right behind it
    send(0, alloc_ids[0], 0, 6000, 1, 0, 0, 0, 1);
    send(0, alloc_ids[1], 6000, 2000, 0, 0, 0, 1);
    send(0, alloc_ids[0], 8000, 1200, 1, 1, 0, 2);
    send(0, alloc_ids[2], 9200, 1200, 0, 0, 0, 3);
    await_grant(0, 0, target);
    while (target.state != STARTED)
      @(posedge clk);
    axi_stall_from = cycle + 50;
    axi_stall_to = cycle + 1300;
    while (underruns_seen == 0 && cycle < axi_stall_to)
      @(posedge clk);
    if (underruns_seen == 0)
      fail("no underrun while the read data channel stalled");

    // short stalls over contiguous grants, with read errors
    wait_until(phy_origin + frame_cycles - 1200);
    axi_error_every = 300;
    send_frame(1, 3, 40, 300, 50, 10);
    for (int i = 0; i < 6; i++) begin
      wait_until(phy_origin + frame_cycles + 300 + 700 * i + rng.range(0, 300));
      axi_stall_from = cycle;
      axi_stall_to = cycle + rng.range(60, 400);
    end
    axi_error_every = 0;
    drain();

    // a stall just after the header of a grant that begins with the last fragment of an SDU: the queue's
    // next burst sends that SDU from byte 0
    configure_queue(3, 16'h0777, 8);
    post(3, 12, 600, 600, 0, 0);
    phy_origin = cycle + 300 - 2 * frame_cycles;
    send(2, alloc_ids[3], 0, 400, 0, 0, 0, 0, 1);
    await_grant(2, 0, target);
    while (target.state != ENDED)
      @(posedge clk);
    axi_beats_allowed = 3;
    phy_origin = cycle + 60 - 2 * frame_cycles - 1000 / 4;
    send(2, alloc_ids[3], 1000, 256, 0, 0, 0, 0);
    await_grant(2, 1000, target);
    while (target.state != ENDED)
      @(posedge clk);
    axi_beats_allowed = -1;
    if (target.underrun_at < 0)
      fail("no underrun in the grant that begins with the last fragment of an SDU");
    send(2, alloc_ids[3], 2000, 400, 0, 0, 0, 0);
    drain();

    // a stall inside an LF 0 fragment that ends a grant, after its header: the first idle word closes
    // the frame, and the next burst sends the whole SDU
    configure_queue(4, 16'h0888, 8);
    post(4, 4, 1500, 1500, 0, 0);
    wait_cycles(100);
    axi_beats_allowed = 3;
    phy_origin = cycle + 60 - 2 * frame_cycles - 3000 / 4;
    send(2, alloc_ids[4], 3000, 200, 0, 0, 0, 0);
    await_grant(2, 3000, target);
    while (target.state != ENDED)
      @(posedge clk);
    axi_beats_allowed = -1;
    if (target.underrun_at < 0 || target.expected[target.underrun_at] === IDLE_WORD)
      fail("no underrun inside the LF 0 fragment that ends its grant");
    send(2, alloc_ids[4], 4000, 1600, 0, 0, 0, 0);
    drain();

    // A stall right after an LF 0 fragment's header comes in with the first beat of its read, at fill 8, so
    // that the ring write carries two words and the second is the last word sent. A first frame that ends on
    // word j and a second one of 232 bytes put that word 16 ring words after word j, where no frame is open.
    // Stepping j over a whole ring history, with a fixed ring advance per grant pair, moves the word across
    // the history slots. The second pass makes the second frame 236 bytes, so the header starts at fill 12
    // and is split between the two words: the first of them leaves no frame open and the second does.
    configure_queue(7, 16'h0999, 8);
    for (int pass = 0; pass < 2; pass++) begin
      int frame_count;
      frame_count = 2 + 4 * pass;
      for (int j = 0; j < 16; j++) begin
        post(7, 1, 16 * j + 8, 16 * j + 8, 0, 0);
        post(7, 1, 224 + 4 * pass, 224 + 4 * pass, 0, 0);
        post(7, 1, 1500, 1500, 0, 0);
        wait_cycles(100);
        axi_beats_allowed = j + 16 + pass;
        phy_origin = cycle + 200 - frame_count * frame_cycles - (5000 + 200 * j) / 4;
        send(frame_count, alloc_ids[7], 5000 + 200 * j, 172, 0, 0, 0, 0);
        await_grant(frame_count, 5000 + 200 * j, target);
        while (target.state != ENDED)
          @(posedge clk);
        axi_beats_allowed = -1;
        if (target.underrun_at != j + 18)
          fail($sformatf("underrun at word %0d of the grant, expected at word %0d", target.underrun_at, j + 18));
        if (model.closing_word(target, j + 18) === IDLE_WORD)
          fail("the last ring word sent before the underrun leaves no LF 0 frame open");
        phy_origin = cycle + 200 - frame_count * frame_cycles - (5100 + 200 * j) / 4;
        send(frame_count, alloc_ids[7], 5100 + 200 * j, 1000, 0, 0, 0, 0);
        drain();
      end
    end

    // stalls after a random number of beats, so that underruns fall on every slot of the ring history,
    // alternately in short SDUs and inside fragments of SDUs longer than the grant
    configure_queue(5, 16'h0555, 9);
    configure_queue(6, 16'h0666, 9);
    post(5, 400, 40, 120);
    for (int i = 0; i < 60; i++)
      if (rng.chance(50))
        post(6, 1, 2000, 4000);
      else
        post(6, 1, 64, 200);
    wait_cycles(100);
    for (int i = 0; i < 40; i++) begin
      axi_beats_allowed = rng.range(1, 24);
      phy_origin = cycle + 120 - 3 * frame_cycles - 75 * i;
      send(3, alloc_ids[5 + i % 2], 300 * i, 4 * rng.range(30, 70), rng.chance(50), 0, 0, 0, i == 0);
      await_grant(3, 300 * i, target);
      while (target.state != ENDED)
        @(posedge clk);
      axi_beats_allowed = -1;
      drain();
    end
    phy_origin = cycle + 200 - 3 * frame_cycles - 75 * 40;
    send(3, alloc_ids[5], 300 * 40, 1200, 0, 0, 0, 0);
    send(3, alloc_ids[6], 300 * 40 + 1200, 1200, 0, 0, 0, 0);
    drain();
    test_chain_underrun();
    $display("underrun: %0d underruns", underruns_seen);
    check_registers(10);
  endtask

  // A stall in the middle grant of a chain of three. The first grant sends two 256-byte SDUs (32 beats) and
  // retires normally. The second sends a whole 1,500-byte SDU (94 beats) and stalls two beats into the LF 0
  // fragment behind it, so the first idle word closes that frame and its queue moves by one SDU. The third
  // sends nothing, not even its DBRu word, and its queue stays.
  task automatic test_chain_underrun();
    grant chain[3];
    position_t retired_before;
    grant head;
    configure_queue(8, 16'h0AAA, 8);
    configure_queue(9, 16'h0BBB, 8);
    post(8, 6, 256, 256, 0, 0);
    post(9, 4, 1500, 1500, 0, 0);
    wait_cycles(100);
    retired_before = model.retired[9];
    axi_beats_allowed = 32 + 94 + 2;
    phy_origin = cycle + 300 - 4 * frame_cycles - 6000 / 4;
    send(4, alloc_ids[8], 6000, 144, 1, 0, 0, 0, 1);
    send(4, alloc_ids[9], CHAINED, 400, 1, 0, 0, 0);
    send(4, alloc_ids[8], CHAINED, 200, 1, 0, 0, 0);
    await_grant(4, 6000, chain[0]);
    await_grant(4, 6144, chain[1]);
    await_grant(4, 6544, chain[2]);
    while (chain[2].state != ENDED)
      @(posedge clk);
    axi_beats_allowed = -1;
    head = chain[0];
    if (head.underrun_at < chain[1].ring_first || head.underrun_at >= chain[1].ring_first + chain[1].ring_words)
      fail($sformatf("the chain underran at word %0d, expected among the ring words %0d to %0d of its second grant",
                     head.underrun_at, chain[1].ring_first, chain[1].ring_first + chain[1].ring_words - 1));
    if (head.expected[head.underrun_at] === IDLE_WORD || model.closing_word(head, head.underrun_at) === IDLE_WORD)
      fail("the underrun in the chain's second grant left no LF 0 frame to close");
    for (int w = chain[2].first_word; w < head.burst_words - 1; w++)
      if (burst_seen[w] !== IDLE_WORD)
        fail($sformatf("word %0d of the chain, in its third grant, is %s, expected an idle word", w, hex128(burst_seen[w])));
    if (model.retired[8].index != chain[0].end_position.index || model.retired[8].offset != chain[0].end_position.offset ||
        model.retired[9].index != retired_before.index + 1 || model.retired[9].offset != 0)
      fail($sformatf("after the chain's underrun queue 8 retired at (%0d, %0d) and queue 9 at (%0d, %0d), expected (%0d, %0d) and (%0d, 0)",
                     model.retired[8].index, model.retired[8].offset, model.retired[9].index, model.retired[9].offset,
                     chain[0].end_position.index, chain[0].end_position.offset, retired_before.index + 1));
    reg_expect(queue_register(8, Q_CONSUMER), "Q_CONSUMER of queue 8 after the chain's underrun");
    reg_expect(queue_register(9, Q_CONSUMER), "Q_CONSUMER of queue 9 after the chain's underrun");

    // the queues carry on from there
    phy_origin = cycle + 300 - 4 * frame_cycles - 7000 / 4;
    send(4, alloc_ids[9], 7000, 800, 0, 0, 0, 0);
    send(4, alloc_ids[8], CHAINED, 400, 1, 0, 0, 0);
    drain();

    // The same underrun in an opening grant, then a grant of one word whose end report follows in the next
    // cycle, then a grant of a queue whose only descriptor has length 0. The one-word grant must not move the
    // first grant's queue a second time, and the last grant retires without moving its queue, although it has
    // no ring word for the underrun to miss.
    configure_queue(10, 16'h0CCC, 8);
    configure_queue(11, 16'h0DDD, 8);
    post(10, 2, 1500, 1500, 0, 0);
    post(11, 1, 0, 0);
    wait_cycles(100);
    retired_before = model.retired[10];
    axi_beats_allowed = 94 + 2;
    phy_origin = cycle + 300 - 4 * frame_cycles - 9000 / 4;
    send(4, alloc_ids[10], 9000, 400, 1, 0, 0, 0);
    send(4, alloc_ids[8], CHAINED, 4);
    send(4, alloc_ids[11], CHAINED, 40);
    await_grant(4, 9000, chain[0]);
    await_grant(4, 9400, chain[1]);
    await_grant(4, 9404, chain[2]);
    while (chain[2].state != ENDED)
      @(posedge clk);
    axi_beats_allowed = -1;
    if (chain[0].underrun_at < 0 || model.retired[10].index != retired_before.index + 1)
      fail("the opening grant of queue 10 did not underrun after one whole SDU");
    if (chain[1].last_strobe != chain[0].last_strobe + 1)
      fail($sformatf("the one-word grant had its last strobe at cycle %0d, %0d cycles after the grant before it",
                     chain[1].last_strobe, chain[1].last_strobe - chain[0].last_strobe));
    if (chain[2].ring_words != 0 || chain[2].end_position.index != model.retired[11].index + 1)
      fail("the grant of queue 11 did not skip its length-0 descriptor without ring words");
    reg_expect(queue_register(10, Q_CONSUMER), "Q_CONSUMER of queue 10, whose grant underran before a one-word grant");
    reg_expect(queue_register(11, Q_CONSUMER),
               "Q_CONSUMER of queue 11 after its grant of a length-0 descriptor followed an underrun");
    phy_origin = cycle + 300 - 4 * frame_cycles - 10000 / 4;
    send(4, alloc_ids[11], 10000, 40);
    send(4, alloc_ids[10], CHAINED, 400);
    drain();
    reg_expect(queue_register(10, Q_CONSUMER), "Q_CONSUMER of queue 10 after its next grant");
    reg_expect(queue_register(11, Q_CONSUMER), "Q_CONSUMER of queue 11 after its next grant");
  endtask

  // A flag on grant A five edges before its last strobe, with the burst of grant C, same queue, started by the PHY
  // right after A's and so before the rewind executes. C's frames must stay off the line, and the rewind sends
  // SDUs 6, 7 and 8 once each and in order.
  task automatic test_flag_next_burst();
    grant opening;
    grant flagged;
    grant later;
    grant again;
    longint earlier;
    logic [31:0] value;

    base_setup(0, 0, 0, 0, 0);
    phy_min_lead = 2;
    frame_cycles = 9000;
    configure_queue(0, 16'h0410, 6);
    post(0, 9, 264, 264);
    wait_cycles(100);

    // SDUs 0 to 5 in a grant of their own
    phy_origin = cycle + 300 - 100 / 4;
    send(0, 16'h0410, 100, 420, 1, 0, 0, 0, 1);
    await_grant(0, 100, opening);
    drain();
    if (opening.frames.size() != 6 || model.retired[0].index != 6)
      fail($sformatf("the first grant sent %0d SDUs and queue 0 retired at %0d, expected 6 and 6",
                     opening.frames.size(), model.retired[0].index));

    // A holds SDUs 6 and 7, C holds SDU 8; the PHY starts C as soon as A ends
    phy_origin = cycle + 400 - frame_cycles - 1000 / 4;
    send(1, 16'h0410, 1000, 148, 1, 0, 0, 0, 1);
    send(1, 16'h0410, 8000, 80, 1, 0, 0, 0);
    await_grant(1, 1000, flagged);
    await_grant(1, 8000, later);
    later.due = flagged.due;
    while (flagged.state != STARTED)
      @(posedge clk);
    if (later.state != COMMITTED || model.reads_expected.size() != 0)
      fail("grant C was not committed and fetched when the burst of grant A started");
    earlier = flushes;
    flag_at(flagged.first_strobe + 31, 1, 1000);
    while (later.state != ENDED)
      @(posedge clk);
    if (!flagged.flagged || !later.silenced || later.first_strobe != flagged.last_strobe + 1 ||
        flagged.frames.size() != 2 || later.frames.size() != 1)
      fail($sformatf("the bench did not build the case: A flagged %b with %0d frames, C silenced %b with %0d frames, C started %0d cycles after A ended",
                     flagged.flagged, flagged.frames.size(), later.silenced, later.frames.size(),
                     later.first_strobe - flagged.last_strobe));
    drain();
    if (flushes != earlier + 1)
      fail($sformatf("%0d rewinds after the flag on grant A, expected 1", flushes - earlier));
    ahb_read(queue_register(0, Q_CONSUMER), value);
    if (value != 6)
      fail($sformatf("Q_CONSUMER of queue 0 reads %0d after the rewind, expected 6: SDUs 6 to 8 were not all sent again (interface, Meeting requests)",
                     value));

    // the next grant of queue 0 carries SDUs 6, 7 and 8 in order
    phy_origin = cycle + 300 - 2 * frame_cycles - 1000 / 4;
    send(2, 16'h0410, 1000, 216, 1, 0, 0, 0, 1);
    await_grant(2, 1000, again);
    drain();
    if (again.begin_position.index != 6 || again.frames.size() != 3 || again.underrun_at >= 0)
      fail($sformatf("the grant after the rewind sent %0d frames from SDU %0d, expected SDUs 6, 7 and 8: no SDU may be lost, doubled or reordered (interface, Meeting requests)",
                     again.frames.size(), again.begin_position.index));
    ahb_read(queue_register(0, Q_CONSUMER), value);
    if (value != 9)
      fail($sformatf("Q_CONSUMER of queue 0 reads %0d after SDUs 6 to 8 were sent again, expected 9", value));
  endtask

  // Grant A underruns at its only ring word because axi_arready is held low, and the PHY starts grant B right after
  // A, before phy_flush rises. B sends its header, PLOAMu and DBRu words as built, idle words from its first ring
  // word and a trailer with the BIP of the words sent, and moves no queue. The queues carry on after the rewind.
  task automatic underrun_then_burst(int frame_count, bit chained_a, int queue_b, int size_b, bit ploamu_b,
                                     string what);
    grant first;
    grant second;
    grant last;
    position_t retired_before[2];
    logic [31:0] value;
    logic [31:0] bip;
    int ring;

    wait_cycles(100);
    retired_before[0] = model.retired[0];
    retired_before[1] = model.retired[1];
    axi_arready_percent = 0;
    wait_cycles(4);
    phy_origin = cycle + 200 - frame_count * frame_cycles - 1000 / 4;
    send(frame_count, 16'h0420, 1000, 12, 0, 0, 0, 0, 1);
    if (chained_a)
      send(frame_count, 16'h0421, CHAINED, 8, 0, 0, 0, 0);
    send(frame_count, queue_b == 0 ? 16'h0420 : 16'h0421, 3000, size_b, 1, ploamu_b, 0, 0);
    await_grant(frame_count, 1000, first);
    await_grant(frame_count, 3000, second);
    second.due = first.due;
    while (second.state != ENDED && cycle < phy_origin + frame_count * frame_cycles + 2000)
      @(posedge clk);
    last = first.members[first.members.size() - 1];
    if (first.underrun_at != 1 || second.state != ENDED || second.first_strobe != last.last_strobe + 1)
      fail($sformatf("%s: the bench did not build the case: A underran at word %0d, B %0s %0d cycles after A's last strobe",
                     what, first.underrun_at, second.state == ENDED ? "ended, started" : "did not end, started",
                     second.first_strobe - last.last_strobe));

    // B's words as the Underrun section gives them, from the words seen
    ring = model.first_ring_word(second);
    bip = '0;
    for (int w = 0; w < burst_seen.size() - 1; w++) begin
      if ((ring < 0 || w < ring) && burst_seen[w] !== second.expected[w] || ring >= 0 && w >= ring && burst_seen[w] !== IDLE_WORD)
        fail($sformatf("%s: word %0d of B is %s, expected %s: a burst that starts between an underrun and its rewind sends its header, PLOAMu and DBRu words as built and idle words from its first ring word (specification, Underrun)",
                       what, w, hex128(burst_seen[w]), hex128(ring >= 0 && w >= ring ? IDLE_WORD : second.expected[w])));
      bip ^= burst_seen[w][31:0] ^ burst_seen[w][63:32] ^ burst_seen[w][95:64] ^ burst_seen[w][127:96];
    end
    if (burst_seen.size() != second.burst_words || burst_seen[burst_seen.size() - 1] !== {96'd0, bip})
      fail($sformatf("%s: B ends with %s after %0d words, expected the BIP %08h of the words sent after %0d words",
                     what, hex128(burst_seen[burst_seen.size() - 1]), burst_seen.size(), bip, second.burst_words));

    // no grant of B's burst moves its queue
    axi_arready_percent = 100;
    drain();
    for (int q = 0; q < 2; q++) begin
      ahb_read(queue_register(q, Q_CONSUMER), value);
      if (value != retired_before[q].index)
        fail($sformatf("%s: Q_CONSUMER of queue %0d reads %0d after the rewind, expected %0d: no grant of a burst that starts between an underrun and its rewind moves its queue (specification, Underrun)",
                       what, q, value, retired_before[q].index));
    end

    // every SDU posted goes out after the rewind
    phy_origin = cycle + 300 - (frame_count + 1) * frame_cycles - 1000 / 4;
    send(frame_count + 1, 16'h0420, 1000, 400, 1, 0, 0, 0, 1);
    send(frame_count + 1, 16'h0421, 2000, 400, 1, 0, 0, 0);
    drain();
    for (int q = 0; q < 2; q++) begin
      ahb_read(queue_register(q, Q_CONSUMER), value);
      if (value != model.producer[q])
        fail($sformatf("%s: Q_CONSUMER of queue %0d reads %0d once every SDU should have gone out, expected %0d",
                       what, q, value, model.producer[q]));
    end
  endtask

  // A burst right behind a long burst that underruns near its end. Its header and DBRu words must be built
  // when it starts (specification, Underrun).
  task automatic test_underrun_long_burst();
    underrun_test_setup();

    // A long burst A of 64-byte SDUs at offset 0 starts while its grant is still being fitted. The fabric then
    // delivers its ring words at the strobe rate, so they are built only as far ahead of the strobes as the
    // lead of A's StartTime allows. RVALID stays low from the take of B's schedule until B has ended, so A
    // underruns with most of its words still to load. The loader must then move on to B, or B's first words
    // are not built when B starts right after A. The lead is swept because it sets how far ahead A is built.
    configure_queue(2, 16'h0422, 10);
    configure_queue(3, 16'h0423, 6);
    gather_mismatches();
    for (int point = 0; point < 57; point++) begin
      int frame;
      int lead;
      int before_end;
      int errors_before;
      longint stall_at;
      grant first;
      grant second;
      grant last;
      longint give_up;
      lead = 36 + 2 * (point / 19);
      before_end = 4 + point % 19;
      frame = 20 + point;
      post(2, 30, 64, 64, 0, 0);
      post(3, 1, 5, 8);
      wait_cycles(300);
      errors_before = errors;
      phy_origin = cycle + lead - frame * frame_cycles;
      stall_at = cycle + lead + 136 - before_end;
      send(frame, 16'h0422, 0, 542, 0, 0, 0, 0, 1);
      send(frame, 16'h0423, 544, 12, 1, 0, 0, 0);
      await_grant(frame, 0, first);
      await_grant(frame, 544, second);
      give_up = cycle + 2000;
      wait_until(stall_at);
      axi_stall_from = cycle;
      axi_stall_to = cycle + 100000;
      while (second.state != ENDED && cycle < stall_at + 400)
        @(posedge clk);
      axi_stall_to = cycle;
      last = first.members[first.members.size() - 1];
      if (errors != errors_before)
        $display("underrun_long_burst: lead %0d, RVALID low from %0d strobes before A's end: A underran at word %0d of %0d, B started %0d cycles after A's last strobe",
                 lead, before_end, first.underrun_at, first.burst_words, second.first_strobe - last.last_strobe);
      drain();
    end
  endtask

  // Payload reads by beat address, with the edge that took each
  longint payload_ar_cycle[int unsigned];

  always @(posedge clk)
    if (axi_arvalid === 1'b1 && axi_arready && core_running() && memory.kind(axi_araddr, 16) == 2)
      payload_ar_cycle[axi_araddr] = cycle;

  // Grants that send every SDU still posted on the given queues, so that the next round starts from empty queues
  task automatic empty_queues(int frame_count, int start, int queues[$]);
    phy_origin = cycle + 100 - frame_count * frame_cycles - start / 4;
    foreach (queues[k]) begin
      int queue;
      int units;
      bit [63:0] item;
      queue = queues[k];
      units = 0;
      for (int index = model.retired[queue].index; index % 65536 != model.producer[queue] % 65536; index++) begin
        item = model.descriptor(queue, index);
        units += 2 + (int'(item[45:32]) + 3) / 4;
      end
      if (units != 0) begin
        send(frame_count, alloc_ids[queue], start, 4 * (3 + (units + 3) / 4), 0, 0, 0, 0, k == 0);
        start += 4 * (3 + (units + 3) / 4);
      end
    end
    drain();
    foreach (queues[k])
      if (model.retired[queues[k]].index % 65536 != model.producer[queues[k]] % 65536)
        fail($sformatf("queue %0d still holds SDUs %0d to %0d after the grants that were to empty it", queues[k],
                       model.retired[queues[k]].index, model.producer[queues[k]] - 1));
  endtask

  // A burst B right behind a burst A whose last grant underruns in its last few words while the loader is still
  // in A or has only just left it. A is a chain: A1 of 20 SDUs of 64 bytes at offset 0 (80 payload beats) and A2
  // of 11 SDUs of 8 bytes or 13 of 4 bytes, one beat each. The case is built in two ways, because which one
  // reaches it depends on how fast the descriptor cache feeds A2's fit.
  //
  // In the first 104 rounds R runs freely. Eight of A2's descriptors are cached, so its fit may wait for one or
  // two fills near its end, and the fit then ends only a few cycles before the underrun, with B taken after it.
  // The lead of A's StartTime is swept at each fabric latency so that the underrun falls on each of A2's last
  // words.
  //
  // In the last 40 rounds R stops after a set number of payload beats, so A2's ring words end at a chosen SDU
  // however early its reads went out, and it stays stopped until B has started, which holds the rewind off.
  // The stop is swept over A2's last five SDUs at a short and a long lead.
  task automatic test_underrun_inside_burst();
    int latencies[2] = '{2, 6};
    int lengths[2] = '{8, 4};
    int counts[2] = '{11, 13};
    int hold_leads[2] = '{48, 192};
    int built;
    int built_held;
    int points;
    int free_points;

    underrun_test_setup();
    configure_queue(2, 16'h0422, 10);
    configure_queue(3, 16'h0423, 10);
    configure_queue(4, 16'h0424, 6);
    gather_mismatches();
    built = 0;
    built_held = 0;
    free_points = 104;
    points = free_points + 40;
    for (int point = 0; point < points; point++) begin
      int frame;
      int lead;
      int length;
      int count;
      int held;
      int units;
      int tail_words;
      int start_b;
      int after_underrun;
      int errors_before;
      grant first;
      grant tail;
      grant second;
      longint last_read;
      longint resume;

      if (point < free_points) begin
        lead = 14 + point % 26;
        length = lengths[(point / 26) % 2];
        count = counts[(point / 26) % 2];
        held = -1;
        axi_latency_min = latencies[point / 52];
      end else begin
        lead = hold_leads[((point - free_points) / 5) % 2];
        length = lengths[((point - free_points) / 10) % 2];
        count = counts[((point - free_points) / 10) % 2];
        held = count - 5 + (point - free_points) % 5;
        axi_latency_min = latencies[(point - free_points) / 20];
      end
      axi_latency_max = axi_latency_min;
      frame = 20 + point;
      post(2, 20, 64, 64, 0, 0);
      post(3, count, length, length, 0, 0);
      post(4, 1, 20, 60);
      wait_cycles(150);
      errors_before = errors;

      // A1 of 92 words holds exactly the 20 SDUs, A2 exactly its SDUs and its last word
      units = count * (2 + length / 4);
      tail_words = 1 + (units + 3) / 4 + (units % 4 == 3);
      start_b = 368 + 4 * tail_words;
      if (held >= 0)
        axi_beats_allowed = 80 + held;
      phy_origin = cycle + lead - frame * frame_cycles;
      send(frame, alloc_ids[2], 0, 368, 0, 0, 0, 0, 1);
      send(frame, alloc_ids[3], CHAINED, 4 * tail_words, 0, 0, 0, 0);
      send(frame, alloc_ids[4], start_b, 48, 1, point % 2, 0, 0);
      await_grant(frame, 0, first);
      await_grant(frame, start_b, second);

      // R resumes once B has started, or 100 cycles after B was due if it has not
      resume = due_cycle(frame, start_b) + 100;
      while (second.state != ENDED && cycle < phy_origin + frame * frame_cycles + 2000) begin
        if (second.state == STARTED || cycle >= resume)
          axi_beats_allowed = -1;
        @(posedge clk);
      end
      axi_beats_allowed = -1;
      if (second.state != ENDED)
        fail($sformatf("B of round %0d did not end", point));

      // the case: A underran in A2's ring words, and B started right after A, 2 to 5 strobes after the underrun
      tail = first.members[first.members.size() - 1];
      after_underrun = first.burst_words - first.underrun_at;
      if (first.underrun_at >= tail.ring_first && first.underrun_at < tail.ring_first + tail.ring_words &&
          second.first_strobe == tail.last_strobe + 1 && after_underrun >= 2 && after_underrun <= 5) begin
        built++;
        if (held >= 0)
          built_held++;
      end
      last_read = -1;
      if (tail.frames.size() != 0 && payload_ar_cycle.exists(tail.frames[tail.frames.size() - 1].address & ~32'hF))
        last_read = payload_ar_cycle[tail.frames[tail.frames.size() - 1].address & ~32'hF];
      drain();
      reg_expect(queue_register(4, Q_CONSUMER), "Q_CONSUMER of B's queue, which must not move for a burst that starts between an underrun and its rewind (specification, Underrun)");
      if (errors != errors_before)
        $display("underrun_inside_burst: latency %0d, lead %0d, A2 of %0d SDUs of %0d bytes, R held after %0d of them: A underran at word %0d of %0d, A2's last frame read %0d cycles before, B started %0d strobes after the underrun and %0d after A's last strobe",
                 axi_latency_min, lead, count, length, held, first.underrun_at, first.burst_words,
                 first.first_strobe + first.underrun_at - last_read, after_underrun,
                 second.first_strobe - tail.last_strobe);
      axi_latency_min = 12;
      axi_latency_max = 12;
      empty_queues(frame, 8000, '{2, 3, 4});
    end
    $display("underrun_inside_burst: B started 2 to 5 strobes after an underrun in A2 and right after A in %0d of %0d rounds, %0d of them with R held",
             built, points, built_held);
    if (built < 6)
      rule_broken($sformatf("the bench built the case in %0d of %0d rounds, fewer than 6", built, points));
    judge("a burst that starts between an underrun and its rewind sends its header, PLOAMu and DBRu words as built and idle words from its first ring word (specification, Underrun)");
  endtask

  // Underruns allowed, the PHY's two-edge lead, long frames
  task automatic underrun_test_setup();
    underrun_allowed = 1'b1;
    base_setup(0, 0, 0, 0, 0);
    phy_min_lead = 2;
    frame_cycles = 4000;
  endtask

  task automatic test_underrun_next_burst();
    underrun_test_setup();
    configure_queue(0, 16'h0420, 4);
    configure_queue(1, 16'h0421, 4);

    // B with no payload area, and B whose payload area finds its queue empty
    post(0, 1, 5, 8);
    underrun_then_burst(1, 0, 0, 12, 0, "B of queue 0 without ring words");
    post(0, 1, 5, 8);
    underrun_then_burst(3, 0, 0, 28, 0, "B of queue 0 with its queue empty");

    // B of queue 1 behind A's chained grant of queue 1
    post(0, 1, 5, 8);
    post(1, 1, 5, 8);
    underrun_then_burst(5, 1, 1, 12, 0, "B of queue 1 behind a chained grant of queue 1");

    // B of another queue with four ring words, without and with PLOAMu
    post(0, 1, 5, 8);
    post(1, 3, 60, 200);
    underrun_then_burst(7, 0, 1, 28, 0, "B of queue 1 with four ring words");
    post(0, 1, 5, 8);
    post(1, 3, 60, 200);
    underrun_then_burst(9, 0, 1, 40, 1, "B of queue 1 with PLOAMu and four ring words");
  endtask

  // Three committed single-grant bursts held by the PHY. A flag on the first starts a rewind, and a flag on the
  // second follows it at each lead from ten to five edges before phy_flush falls. The first round, without the
  // second flag, measures when phy_flush falls. phy_flush is a register, so it falls at the edge before the
  // first one that samples it low.
  localparam logic [11:0] REWIND_COUNT = 12'h0A8;
  longint flag_sampled_edge;
  longint flush_fall_edge;
  logic flush_high_before;

  always @(posedge clk) begin
    if (alloc_flag_valid)
      flag_sampled_edge = cycle;
    if (phy_flush === 1'b0 && flush_high_before)
      flush_fall_edge = cycle - 1;
    flush_high_before = phy_flush === 1'b1;
  end

  task automatic test_flag_rewind_start();
    longint first_flag;
    longint second_flag;
    longint fall;
    longint fall_delay;
    longint earlier;
    logic [31:0] rewinds_before;
    logic [31:0] rewinds_after;
    int lead;

    base_setup(2, 9, 0, 0, 0);
    phy_min_lead = 2;
    phy_ack_delay = 20;
    frame_cycles = 6000;
    fall_delay = 0;
    for (int round = 0; round <= 6; round++) begin
      lead = round == 0 ? 0 : 11 - round;
      post(0, 4, 64, 400);
      post(1, 2, 64, 400);
      wait_cycles(100);
      phy_origin = cycle + 900 - (round + 1) * frame_cycles - 1000 / 4;
      send(round + 1, alloc_ids[0], 1000, 200, 0, 0, 0, 0, 1);
      send(round + 1, alloc_ids[1], 2000, 200, 0, 0, 0, 0);
      send(round + 1, alloc_ids[0], 3000, 200, 0, 0, 0, 0);
      await_commit(round + 1, 3000);
      wait_cycles(100);
      ahb_read(REWIND_COUNT, rewinds_before);
      earlier = flushes;
      second_flag = -1;
      flag_at(cycle + 3, round + 1, 1000);
      first_flag = flag_sampled_edge;
      fork
        if (lead > 0) begin
          flag_at(first_flag + fall_delay - lead, round + 1, 2000);
          second_flag = flag_sampled_edge;
        end
        begin
          while (phy_flush !== 1'b1)
            @(posedge clk);
          while (phy_flush !== 1'b0)
            @(posedge clk);
          #1;
          fall = flush_fall_edge;
        end
      join
      wait_cycles(400);
      ahb_read(REWIND_COUNT, rewinds_after);
      if (round == 0) begin
        fall_delay = fall - first_flag;
        if (fall_delay < 15)
          fail($sformatf("phy_flush fell %0d edges after the flag, too soon to place a second flag", fall_delay));
      end
      $display("flag_rewind_start: first flag at edge %0d, second %0s, phy_flush fell at edge %0d, %0d rewinds",
               first_flag, lead > 0 ? $sformatf("at edge %0d", second_flag) : "not sent", fall, flushes - earlier);
      if (flushes != earlier + 1 || rewinds_after != rewinds_before + 1)
        fail($sformatf("a flag sampled %0d edges before phy_flush fell gave %0d flushes and REWIND_COUNT grew by %0d, expected one rewind: flags while a rewind is pending are covered by it (interface, Meeting requests)",
                       fall - second_flag, flushes - earlier, rewinds_after - rewinds_before));
      drain();
    end
  endtask

  // rst_n falls at each nanosecond of an AHB read of Q_SIZE of queue 0, written 9 (reset value 2), from the hclk
  // edge that samples its address phase, with the hclk edge at each of its three phases to clk
  task automatic test_ahb_core_reset();
    logic [31:0] value;
    logic error;
    int errors_seen;
    int values_seen;
    real phase;
    errors_seen = 0;
    values_seen = 0;
    for (int offset = 0; offset <= 140; offset++) begin
      for (int alignment = 0; alignment < 3; alignment++) begin
        reg_write(queue_register(0, Q_SIZE), 32'd9);
        repeat (2) @(posedge hclk);
        do begin
          @(posedge hclk);
          phase = $realtime - 48.0 * $floor($realtime / 48.0);
        end while (phase < 16.0 * alignment || phase >= 16.0 * (alignment + 1));
        fork
          ahb_access(1'b0, queue_register(0, Q_SIZE), '0, 3'd2, value, error);
          begin
            @(posedge hclk);
            #(offset);
            rst_n = 1'b0;
          end
        join
        if (error)
          errors_seen++;
        else if (value === 32'd9)
          values_seen++;
        else
          fail($sformatf("an AHB read of Q_SIZE, with rst_n falling %0d ns after the hclk edge that sampled its address phase (hclk phase %0.1f ns), ended OKAY with %h, expected ERROR or 9 (interface, AHB-Lite)",
                         offset, phase, value));
        wait_cycles(4);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        while (phy_flush !== 1'b0)
          @(posedge clk);
        repeat (4) @(posedge hclk);
      end
    end
    $display("ahb_core_reset: %0d reads ended ERROR and %0d OKAY with 9", errors_seen, values_seen);
    if (errors_seen == 0 || values_seen == 0)
      fail("the sweep of rst_n over an AHB read never caught the read on the bridge or never let it complete");
  endtask

  // rst_n alone in mid-traffic, with an allocation and an AHB access in the first cycle after it ends
  task automatic test_core_reset();
    logic [31:0] value;
    logic error;
    longint release_cycle;
    structure_t item;

    base_setup(4, 10, 100, 64, 1518);
    frame_cycles = 2000;
    phy_origin = cycle + 800;
    reg_write(IRQ_ENABLE, 32'h400);
    send_frame(0, 4, 40, 300, 50, 10);
    wait_until(phy_origin + frame_cycles - 1000);
    send_frame(1, 4, 40, 300, 50, 10);
    while (!(phy_burst_left > 40 && phy_pending.size() >= 2 && phy_burst_index > 10))
      @(posedge clk);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq is low with BURST_DONE set and enabled");

    // assert between edges, as an asynchronous reset may
    #(clk_period_ns / 3.0);
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq did not fall within three hclk edges of rst_n");
    ahb_access(1'b0, CTRL, '0, 3'd2, value, error);
    if (!error)
      fail("an AHB access while the core is in reset was not answered ERROR");
    wait_cycles(20);

    // release just after an edge, offering a structure and an AHB access at once
    @(negedge clk);
    item.data = allocation(alloc_ids[0], 0, 0, 100, 400, 0, 0);
    item.flag_after = 0;
    item.idle_cycles = 0;
    item.first = 1;
    item.frame_count = 0;
    framer_queue.push_back(item);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;
    ahb_access(1'b0, IRQ_ENABLE, '0, 3'd2, value, error);
    if (!error)
      fail("an AHB access in the first hclk cycle after rst_n rose was not answered ERROR");
    while (framer_queue.size() != 0)
      @(posedge clk);
    if (last_accept_cycle != release_cycle + 3)
      fail($sformatf("the structure offered in the first cycle after reset was taken at edge %0d, expected edge 4",
                     last_accept_cycle - release_cycle + 1));
    while (phy_flush !== 1'b0)
      @(posedge clk);
    repeat (4) @(posedge hclk);
    check_registers(4);

    // configuration again, and traffic
    memory.clear();
    set_operation(1'b0);
    wait_cycles(2);
    base_setup(4, 10, 100, 64, 1518);
    phy_origin = cycle + 800;
    send_frame(0, 4, 40, 300, 50, 10);
    wait_until(phy_origin + frame_cycles - 1000);
    send_frame(1, 4, 40, 300, 50, 10, 2000);
    drain();
    check_registers(4);
  endtask

  // hresetn alone in mid-traffic, with an AHB access in the first cycles after it ends
  task automatic test_ahb_reset();
    logic [31:0] value;
    logic error;
    logic [31:0] counter;

    base_setup(3, 10, 100, 64, 1518);
    configure_queue(9, 16'h0999, 4, 0);
    frame_cycles = 2000;
    phy_origin = cycle + 800;
    send_frame(0, 3, 40, 300, 50, 0);
    wait_until(phy_origin + frame_cycles - 1000);
    send_frame(1, 3, 40, 300, 50, 0);
    wait_until(phy_origin + 400);

    // a read crossing the bridge when hresetn falls
    fork
      ahb_access(1'b0, COUNTERS + 4 * 9, '0, 3'd2, value, error);
      begin
        repeat (4) @(posedge hclk);
        #(hclk_period_ns / 3.0);
        hresetn = 1'b0;
      end
    join
    repeat (12) @(posedge hclk);

    // edge 1 after the release: not seen, completed at once with OKAY
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_access(1'b1, queue_register(9, Q_OCCUPANCY), 32'h00AB_CDEF, 3'd2, value, error);
    if (error || ahb_wait_states != 1)
      fail($sformatf("an AHB write at the first edge after hresetn rose took %0d cycles with hresp %b, expected one cycle OKAY",
                     ahb_wait_states, error));

    // edge 3: served normally
    ahb_access(1'b0, queue_register(9, Q_OCCUPANCY), '0, 3'd2, value, error);
    if (error || value !== 32'(model.occupancy[9]))
      fail($sformatf("Q_OCCUPANCY read at the third edge after hresetn rose gives %h with hresp %b, expected %h",
                     value, error, model.occupancy[9]));
    check_configuration(10);

    // hresetn at each point of an access; a write in flight writes the value already there
    for (int delay = 1; delay <= 9; delay++) begin
      fork
        if (delay[0])
          ahb_access(1'b1, queue_register(9, Q_OCCUPANCY), 32'(model.occupancy[9]), 3'd2, value, error);
        else
          ahb_access(1'b0, PLOAMU_0 + 12'(4 * delay), '0, 3'd2, value, error);
        begin
          repeat (delay) @(posedge hclk);
          #(hclk_period_ns / 3.0);
          hresetn = 1'b0;
        end
      join
      repeat (1 + delay % 3) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      repeat (2) @(posedge hclk);
      reg_expect(PLOAMU_0 + 12'(4 * delay), "PLOAMU after hresetn during an access");
      reg_expect(queue_register(9, Q_OCCUPANCY), "Q_OCCUPANCY after hresetn during an access");
    end

    // hresetn falls just after the clk side has sampled a write's request, and the master, reset as well,
    // drives other data on HWDATA, which AHB-Lite does not constrain during reset. The write may be lost,
    // but if it lands it must carry its own data.
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] stray;
      previous = 32'(model.occupancy[9]);
      written = (previous ^ 32'h0000_5A5A ^ 32'(attempt)) & 32'h00FF_FFFF;
      stray = ~written & 32'h00FF_FFFF;
      repeat (8) @(posedge hclk);
      #2;
      fork
        ahb_access(1'b1, queue_register(9, Q_OCCUPANCY), written, 3'd2, value, error);
        begin
          repeat (2) @(posedge hclk);
          @(posedge clk);
          #1;
          hresetn = 1'b0;
          ahb_hwdata = stray;
        end
      join
      repeat (3) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      repeat (2) @(posedge hclk);
      ahb_read(queue_register(9, Q_OCCUPANCY), value);
      if (value !== previous && value !== written)
        fail($sformatf("Q_OCCUPANCY reads %h after hresetn cut a write of %h over %h, with %h on HWDATA in reset",
                       value, written, previous, stray));
      model.mirror(queue_register(9, Q_OCCUPANCY), value);
    end

    // once more while idle between frames, with ahb_irq high, which must fall with hresetn and not wait for an hclk edge
    wait_until(phy_origin + frame_cycles + 600);
    reg_write(IRQ_ENABLE, 32'h400);
    repeat (6) @(posedge hclk);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq is low with BURST_DONE set and enabled");
    #(hclk_period_ns / 5.0);
    hresetn = 1'b0;
    #1;
    if (ahb_irq !== 1'b0)
      fail("ahb_irq is still high 1 ns after hresetn fell");
    repeat (3) @(posedge hclk);
    #2;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    reg_write(queue_register(9, Q_OCCUPANCY), 32'h0012_3456);
    reg_expect(queue_register(9, Q_OCCUPANCY), "Q_OCCUPANCY after a second hresetn");
    reg_write(IRQ_ENABLE, 32'h0);
    drain();
    check_registers(3);
  endtask

  // Intake drops among random traffic: any SDU length including zero, an empty queue, grants of any size
  // with gaps, slow and jittery AXI, PHY strobe gaps and stray strobes, corrupted structures and flags
  // Grants ahead of this one in the table; from twelve on it cannot have been scheduled
  function automatic int depth(grant entry);
    int ahead;
    ahead = 0;
    foreach (model.grants[i])
      if (model.grants[i] == entry)
        return ahead;
      else if (!model.grants[i].deleted && model.grants[i].state != ENDED)
        ahead++;
    return ahead;
  endfunction

  int queue_pool[];

  // Chained structures that cannot continue a chain, each counted in CHAIN_DROP_COUNT, and ones that just can
  task automatic test_chain_drops();
    longint dropped;
    grant entry;
    dropped = model.counters[CHAIN_DROP];
    phy_origin = cycle + 400 - 2 * frame_cycles;
    send(2, alloc_ids[0], 100, 200, 0, 0, 0, 0, 1);
    send(2, alloc_ids[1], CHAINED, 200, 0, 0, 0, 0, 0, 64'h0000_0100_0000_0000);
    send(2, alloc_ids[1], CHAINED, 200);
    send(2, alloc_ids[2], 600, 200);
    send(2, 16'h2222, CHAINED, 200);
    send(2, alloc_ids[0], CHAINED, 200);
    send(2, alloc_ids[0], 1000, 200);
    send(2, alloc_ids[1], CHAINED, 200, 0, 0, 0, 0, 1);
    send(2, alloc_ids[1], CHAINED, 200);
    send(2, alloc_ids[2], 1500, 200);
    send(3, alloc_ids[2], CHAINED, 200);
    send(2, alloc_ids[3], 2000, 200);
    send(2, alloc_ids[3], CHAINED, 200, .idle_cycles(CHAIN_GAP + 1));
    send(2, alloc_ids[0], 2500, 200);
    send(2, alloc_ids[1], CHAINED, 200, 1, 0, 0, 0, .idle_cycles(CHAIN_GAP - 1));
    send(2, alloc_ids[1], 3000, 202);
    send(2, alloc_ids[2], CHAINED, 200);
    drain();
    if (model.counters[CHAIN_DROP] - dropped != 7)
      fail($sformatf("the model counts %0d chain drops, expected 7", model.counters[CHAIN_DROP] - dropped));
    entry = find(2, 2700);
    if (entry == null || entry.state != ENDED || !entry.chained)
      fail("the chained structure 63 counted edges after its predecessor did not continue the chain");
    check_registers(8);

    // a chain that reaches the top of the StartTime range
    phy_origin = cycle + 400 - 3 * frame_cycles - 65500 / 4;
    send(3, alloc_ids[2], 65500, 20, 0, 0, 0, 0, 1);
    send(3, alloc_ids[2], CHAINED, 16);
    send(3, alloc_ids[3], CHAINED, 12);
    drain();
    entry = find(3, 65520);
    if (entry == null || entry.state != ENDED || model.counters[CHAIN_DROP] - dropped != 8)
      fail("a chain ending past 0xFFFF was not closed there");

    // sixteen grants, which fill the table, and a seventeenth chained one waiting behind them
    phy_origin = cycle + 400 - frame_cycles;
    for (int g = 0; g < CHAIN_LIMIT + 1; g++)
      send(1, alloc_ids[g % 4], g == 0 ? 0 : CHAINED, 40, g[0], g == 0, 0, 0, g == 0);
    send(1, alloc_ids[1], 800, 40, 0, 0, 0, 0);
    drain();
    if (model.counters[CHAIN_DROP] - dropped != 9 || find(1, 640) != null || find(1, 600) == null || find(1, 800) == null)
      fail("the seventeenth grant of a chain was not the only one dropped");

    // a quiet stream while the table is full and alloc_ready low does not close a chain
    phy_ready_percent = 0;
    phy_origin = cycle + 800;
    for (int g = 0; g < GRANT_DEPTH; g++)
      send(0, alloc_ids[g % 4], 100 + 64 * g, 64, 0, 0, 0, 0, g == 0);
    send(0, alloc_ids[1], CHAINED, 64, .idle_cycles(CHAIN_GAP + 40));
    while (!(framer_queue.size() == 1 && alloc_valid))
      @(posedge clk);
    wait_cycles(20);
    if (alloc_ready !== 1'b0)
      fail("alloc_ready is high with the table full");
    phy_ready_percent = 100;
    drain();
    entry = find(0, 100 + 64 * GRANT_DEPTH);
    if (entry == null || !entry.chained)
      fail("a chained structure held off by alloc_ready low for more than 64 edges did not continue its chain");
    check_registers(8);
  endtask

  task automatic test_drops();
    grant entry;
    int candidates[$];
    structure_t item;
    base_setup(5, 9, 0, 0, 0);
    for (int q = 0; q < 4; q++)
      post(q, 150, 1, 2000, 3);
    configure_queue(6, alloc_ids[2], 8);
    configure_queue(7, 16'h3FFF, 8, 0);
    frame_cycles = 4000;
    phy_origin = cycle + 300;
    send(0, alloc_ids[0], 16, 300, 0, 0, 0, 0, 1);

    // structures that are dropped, interleaved with good ones
    send(0, alloc_ids[0], 100, 300, 0, 0, 0, 0, 1, 64'h1);
    send(0, alloc_ids[1], 200, 300, 0, 0, 0, 0, 0, 64'h8000_0000_0000_0000);
    send(0, alloc_ids[1], 300, 300, 0, 0, 0, 0, 0, 64'h0000_0400_0000_0000);
    send(0, alloc_ids[1], 400, 300, 0, 0, 0, 0, 0, 64'h0000_0000_0001_0100);
    send(0, alloc_ids[2], 500, 300, 0, 0, 0, 0, 0, 64'h0003_0000_0000_0000);
    send(0, alloc_ids[0], 600, 300, 1, 0, 1, 1, 0);
    send(0, 16'h3FFF, 900, 300);
    send(0, 16'h2222, 1000, 300);
    send(0, alloc_ids[1], 1100, 7);
    send(0, alloc_ids[1], 1101, 21, 1, 1);
    send(0, alloc_ids[1], 1102, 0);
    send(0, alloc_ids[3], 1103, 20, 1, 1);
    send(0, alloc_ids[3], 1104, 4);
    send(0, alloc_ids[2], 1105, 24, 1, 1);
    send(0, alloc_ids[2], 1200, 256, 1, 0);
    send(0, alloc_ids[3], 1300, 5, 0, 0);
    await_commit(0, 1300);

    // out of order: a key not later than a grant whose schedule the PHY holds, and a chained structure behind
    // one that the table dropped so
    send(0, alloc_ids[0], 1250, 300, 0, 0, 0, 0);
    send(0, alloc_ids[2], CHAINED, 64, 0, 0, 0, 0);
    send(0, alloc_ids[1], 1300, 64, 0, 0, 0, 0);
    wait_cycles(50);

    // the worked example of the specification, taken literally
    configure_queue(8, 16'h0401, 4);
    post(8, 4, 64, 300);
    item.data = 64'h1006_1234_0190_3FF1;
    item.flag_after = 0;
    item.idle_cycles = 0;
    item.first = 0;
    item.frame_count = 0;
    framer_queue.push_back(item);
    wait_cycles(50);

    // HEC drops in every cycle, cleared and counted while they arrive
    for (int i = 0; i < 240; i++)
      send(1, alloc_ids[0], 10 * i, 300, 0, 0, 0, 0, i == 0, 64'(1) << rng.range(0, 63));
    wait_cycles(2);
    for (int i = 0; i < 3; i++) begin
      longint low;
      logic [31:0] value;
      reg_write(IRQ_STATUS, 32'h1);
      low = model.counters[0];
      ahb_read(COUNTERS, value);
      if (value < low || value > model.counters[0])
        fail($sformatf("HEC_DROP_COUNT read %0d while it counted from %0d to %0d", value, low, model.counters[0]));
    end
    while (framer_queue.size() != 0)
      @(posedge clk);
    wait_cycles(10);
    reg_expect(IRQ_STATUS, "IRQ_STATUS after clearing HEC_DROP while drops arrived");

    drain();
    check_registers(8);
    test_chain_drops();

    // A grant and one with an earlier StartTime, 0 to 4 idle cycles apart on the stream, into an idle engine.
    // With no gap the second reaches the table in the cycle in which the scheduler takes the first, so it
    // waits a cycle and meets the taken key; it must never land ahead of the scheduled grant.
    reg_write(IRQ_ENABLE, 32'(1) << ORDER_DROP);
    for (int gap = 0; gap <= 4; gap++) begin
      longint dropped;
      dropped = model.counters[ORDER_DROP];
      phy_origin = cycle + 100;
      model.idle_from = cycle;
      send(0, alloc_ids[gap % 4], 900, 64);
      send(0, alloc_ids[(gap + 1) % 4], 500, 64, .idle_cycles(gap));
      while (framer_queue.size() != 0)
        @(posedge clk);
      if (last_accept_cycle - previous_accept_cycle != gap + 1)
        fail($sformatf("structures taken at edges %0d and %0d, expected %0d idle cycles between them",
                       previous_accept_cycle, last_accept_cycle, gap));
      $display("pair %0d idle cycles apart, taken at edges %0d and %0d: %0s", gap, previous_accept_cycle,
               last_accept_cycle, model.counters[ORDER_DROP] > dropped ? "second dropped" : "both accepted");
      drain();
      reg_expect(COUNTERS + 4 * ORDER_DROP, $sformatf("ORDER_DROP_COUNT after the pair %0d idle cycles apart", gap));
      reg_expect(IRQ_STATUS, $sformatf("IRQ_STATUS after the pair %0d idle cycles apart", gap));
      if (ahb_irq !== model.events[ORDER_DROP])
        fail($sformatf("ahb_irq is %b after the pair %0d idle cycles apart, with ORDER_DROP enabled and %0s",
                       ahb_irq, gap, model.events[ORDER_DROP] ? "set" : "clear"));
      reg_write(IRQ_STATUS, 32'(model.events));
      repeat (6) @(posedge hclk);
      if (ahb_irq !== 1'b0)
        fail("ahb_irq stays high after IRQ_STATUS was cleared");
    end

    // flags sampled at the edge that takes a structure and one and two edges later, on one of three structures
    // sent back to back into an idle engine, whose inserts wait while the scheduler takes the first: the flag
    // finds the structure in the intake and the grant is never sent
    for (int flagged = 0; flagged < 9; flagged++) begin
      grant triple[3];
      int when;
      int which;
      when = flagged / 3;
      which = flagged % 3;
      phy_origin = cycle + 200;
      model.idle_from = cycle;
      for (int k = 0; k < 3; k++)
        send(0, alloc_ids[k], 2000 + 400 * flagged + 100 * k, 64, .flag_after(which == k && when > 0 ? when : 0),
             .flag_on_take(which == k && when == 0));
      drain();
      for (int k = 0; k < 3; k++)
        triple[k] = find(0, 2000 + 400 * flagged + 100 * k);
      for (int k = 0; k < 3; k++)
        if (triple[k] == null || (k == which) != (triple[k].flagged && triple[k].state != ENDED) ||
            k != which && triple[k].state != ENDED)
          fail($sformatf("a flag %0d edges after the take of structure %0d of three was not applied to it alone", when,
                         which));
      model.settle();
    end

    // every queue in use: tiny SDUs on one, none on two
    for (int q = 9; q < 16; q++)
      configure_queue(q, 16'h0900 + 16 * q, 9);
    for (int q = 9; q < 13; q++)
      post(q, 40, 1, 900, 3);
    post(13, 200, 1, 8);
    post(14, 40, 200, 1518);
    configure_queue(7, 16'h0977, 9);
    post(7, 40, 1, 1518);
    queue_pool = '{0, 1, 2, 3, 4, 7, 9, 10, 11, 12, 13, 14, 15};
    underrun_allowed = 1'b1;
    phy_min_lead = 2;
    axi_rlast_noise = 1'b1;
    axi_latency_min = 3;
    axi_latency_max = 20;
    axi_arready_percent = 70;
    axi_rvalid_percent = 85;
    phy_gap_percent = 8;
    phy_stray_percent = 5;
    phy_ready_percent = 80;
    framer_gap_percent = 30;
    frame_cycles = 2500;
    phy_origin = cycle + 1000;
    for (int f = 0; f < 8; f++) begin
      wait_until(phy_origin + f * frame_cycles - 1500);
      for (int g = 0, start = rng.range(0, 200); start < 4 * frame_cycles - 400; g++) begin
        int words;
        words = rng.range(2, 300);
        send(f, rng.chance(5) ? 16'h2222 : alloc_ids[queue_pool[rng.range(0, queue_pool.size() - 1)]], start,
             4 * words - rng.range(0, 3),
             rng.chance(40), rng.chance(10), 1'(rng.range(0, 1)), rng.range(0, 3), g == 0,
             rng.chance(4) ? 64'(1) << rng.range(0, 63) : 64'(0));
        start += 4 * words + 4 * rng.range(0, 60);
      end
      for (int k = 0; k < 3; k++) begin
        wait_cycles(rng.range(100, 600));
        candidates.delete();
        foreach (by_id[id])
          if (by_id[id].state == COMMITTED && by_id[id].due > cycle + 40 ||
              by_id[id].state == STARTED && phy_burst_grant == id && phy_burst_left > 10 ||
              by_id[id].state == WAITING && !by_id[id].flagged && depth(by_id[id]) >= 12)
            candidates.push_back(id);
        if (candidates.size() != 0) begin
          entry = by_id[candidates[rng.range(0, candidates.size() - 1)]];
          send_flag(entry.frame_count, entry.start);
        end else begin
          send_flag(f, 16'hFFFF);
        end
      end
    end
    drain(400000);
    $display("drops: %0d bursts, %0d underruns, %0d rewinds", bursts_started, underruns_seen, flushes);
    check_registers(8);
  endtask

  // Tests of one rule each

  // These runs gather the scoreboard's mismatches and report them under the rule that the run is about.
  task automatic gather_mismatches();
    max_errors = 1 << 30;
  endtask

  function automatic void rule_broken(string rule);
    max_errors = 1;
    fail(rule);
  endfunction

  function automatic void judge(string rule);
    if (errors != 0)
      rule_broken($sformatf("%s: %0d mismatches at the ports, the first one above", rule, errors));
    max_errors = 1;
  endfunction

  // RVALID low between the two beats of a descriptor fill
  int axi_fill_gap_min;
  int axi_fill_gap_max;
  longint axi_fill_hold;

  // Payload reads as handshaken
  logic [39:0] payload_reads[$];

  always @(posedge clk)
    if (axi_arvalid === 1'b1 && axi_arready && core_running() && memory.kind(axi_araddr, 16) != 1)
      payload_reads.push_back({axi_araddr, axi_arlen});

  // Descriptor fills as handshaken, by block address
  int fill_block_reads[int unsigned];

  always @(posedge clk)
    if (axi_arvalid === 1'b1 && axi_arready && core_running() && memory.kind(axi_araddr, 16) == 1)
      fill_block_reads[axi_araddr]++;

  longint first_payload_beat;

  always @(posedge clk)
    if (first_payload_beat < 0 && last_payload_beat >= 0)
      first_payload_beat = last_payload_beat;

  // Fills whose second beat comes after RVALID was low for some cycles, with random RDATA in between. AXI4
  // allows the gap, and every descriptor must still be taken as it is in memory. The ring is filled with
  // random data first, so a descriptor taken from a stale beat points nowhere.
  task automatic test_fill_gaps();
    logic [31:0] value;
    bit [63:0] item;
    int sdu;
    int unsigned address;
    int unsigned bytes;
    int unsigned low;
    int unsigned high;
    string rule;

    rule = "every descriptor must be taken from beat p/2 of its block as in memory, whatever the R timing (specification, Descriptor cache)";
    gather_mismatches();
    base_setup(1, 6, 0, 0, 0);
    rewinds_expected = 1'b0;
    memory.fill_random(model.base[0], 8 * model.ring_size(0), rng);

    // one SDU at a time, so that fills of one descriptor at block positions 0, 1 and 2 follow each other
    axi_fill_gap_min = 2;
    axi_fill_gap_max = 2;
    for (int n = 0; n < 6; n++) begin
      post(0, 1, 100, 400);
      wait_cycles(60);
    end
    frame_cycles = 4000;
    phy_origin = cycle + 600 - 1000 / 4;
    payload_reads.delete();
    send(0, alloc_ids[0], 1000, 2000, 0, 0, 0, 0, 1);
    drain(5000);

    // the reads walk the six buffers in order
    sdu = 0;
    foreach (payload_reads[i]) begin
      address = payload_reads[i][39:8];
      bytes = 16 * (int'(payload_reads[i][7:0]) + 1);
      for (int k = sdu; k < sdu + 2 && k < 6; k++) begin
        item = model.descriptor(0, k);
        low = item[31:0] & ~32'hF;
        high = (item[31:0] + item[45:32] + 15) & ~32'hF;
        if (address >= low && address + bytes <= high) begin
          sdu = k;
          break;
        end
        if (k == sdu + 1 || k == 5) begin
          rule_broken($sformatf("payload read at %h with ARLEN %0d lies in the buffer of neither descriptor %0d nor %0d in memory, after fills whose beats came three cycles apart: %s",
                                address, payload_reads[i][7:0], sdu, sdu + 1, rule));
          return;
        end
      end
    end
    if (sdu != 5)
      rule_broken($sformatf("the payload reads ended in the buffer of descriptor %0d, expected 5: %s", sdu, rule));
    ahb_read(queue_register(0, Q_CONSUMER), value);
    if (value[15:0] != 6)
      rule_broken($sformatf("Q_CONSUMER reads %0d after a grant of 500 words over six SDUs, expected 6: %s", value[15:0], rule));

    // four queues, SDUs posted one or two at a time, RVALID low for 0 to 4 cycles within every fill
    axi_fill_gap_min = 0;
    axi_fill_gap_max = 4;
    for (int q = 1; q < 4; q++) begin
      configure_queue(q, 16'h0610 + 16 * q, 4 + q);
      memory.fill_random(model.base[q], 8 * model.ring_size(q), rng);
    end
    // No SDU is posted while a grant of its queue may still be fitting, since the engine may then see the
    // new Q_PRODUCER or the old one.
    for (int round = 1; round <= 10; round++) begin
      for (int n = 0; n < 12; n++) begin
        post(rng.range(0, 3), rng.range(1, 2), 40, 400);
        wait_cycles(rng.range(0, 12));
      end
      phy_origin = cycle + 300 - round * frame_cycles;
      for (int q = 0; q < 4; q++)
        send(round, alloc_ids[q], 1000 * q, 4 * rng.range(20, 200), rng.chance(50), 0, 0, 0, q == 0);
      drain(5000);
    end
    check_registers(4);
    judge(rule);
  endtask

  // A chain whose first grant holds more words than the ring, with 1,000-byte SDUs on queue 0 and a chained
  // grant of GrantSize 160 for queue 1 behind it. The fetch stops with the ring full, so the burst must be
  // offered before every frame of the chain has gone to the fetch issuer.
  task automatic chain_over_ring_pass(int frame_count, int grant_size, int whole);
    logic [31:0] consumed[2];
    logic [31:0] value;
    longint give_up;
    int from;
    int words;
    grant opening;
    grant chained;
    string rule;

    rule = "a grant larger than the ring streams through it once its burst has started (specification, Sizes and margins)";
    words = grant_size / 4 + 40;
    ahb_read(queue_register(0, Q_CONSUMER), consumed[0]);
    ahb_read(queue_register(1, Q_CONSUMER), consumed[1]);
    phy_origin = cycle + 2500 - frame_count * frame_cycles - 100 / 4;
    from = schedules_taken.size();
    payload_reads.delete();
    send(frame_count, alloc_ids[0], 100, grant_size, 1, 0, 0, 0, 1);
    send(frame_count, alloc_ids[1], CHAINED, 160, 1);
    give_up = cycle + 2000;
    while (schedules_taken.size() == from && cycle < give_up)
      @(posedge clk);
    if (schedules_taken.size() == from) begin
      rule_broken($sformatf("no schedule within 2,000 cycles of a chain whose first grant of %0d words holds more than the ring, after %0d payload reads: %s",
                            grant_size / 4, payload_reads.size(), rule));
      return;
    end
    drain(3 * words + 2000);
    if (schedules_taken[from].frame != frame_count % 4 || schedules_taken[from].start != 100 ||
        schedules_taken[from].words != words)
      rule_broken($sformatf("the chain went out as frame %0d StartTime %0d with %0d words, expected frame %0d StartTime 100 with %0d words: %s",
                            schedules_taken[from].frame, schedules_taken[from].start, schedules_taken[from].words,
                            frame_count % 4, words, rule));
    opening = find(frame_count, 100);
    chained = find(frame_count, 100 + grant_size);
    if (opening == null || chained == null || opening.state != ENDED || chained.state != ENDED)
      rule_broken($sformatf("the grants at StartTime 100 and %0d were not both sent: %s", 100 + grant_size, rule));
    ahb_read(queue_register(0, Q_CONSUMER), value);
    if (value[15:0] != consumed[0][15:0] + whole)
      rule_broken($sformatf("Q_CONSUMER of queue 0 moved from %0d to %0d over a grant of %0d whole SDUs: %s",
                            consumed[0][15:0], value[15:0], whole, rule));
    ahb_read(queue_register(1, Q_CONSUMER), value);
    if (value[15:0] != consumed[1][15:0] + 1)
      rule_broken($sformatf("Q_CONSUMER of queue 1 moved from %0d to %0d over its chained grant of one SDU: %s",
                            consumed[1][15:0], value[15:0], rule));
  endtask

  task automatic test_chain_over_ring();
    gather_mismatches();
    base_setup(2, 6, 0, 0, 0);
    rewinds_expected = 1'b0;
    frame_cycles = 10000;

    // GrantSize 4,800 with DBRu, 1,197 ring words and 19 whole SDUs
    post(0, 21, 1000, 1000);
    post(1, 1, 100, 100);
    wait_cycles(200);
    chain_over_ring_pass(0, 4800, 19);

    // GrantSize 7,824 with 31 whole SDUs, more frames than the ring and the fragment FIFO hold together
    post(0, 31, 1000, 1000);
    post(1, 1, 100, 100);
    wait_cycles(200);
    chain_over_ring_pass(1, 7824, 31);
    check_registers(2);
    judge("a grant larger than the ring streams through it once its burst has started (specification, Sizes and margins)");
  endtask

  // A chain still arriving while the scheduler is idle and an unchained grant with a later key waits in the
  // table. X (queue 0) needs a ninth descriptor that cannot be fetched while axi_arready is low, so the
  // scheduler is still on X when U and then O arrive. O opens a chain whose next structure C1 follows after
  // the given number of counted edges, within the 63 that a chain allows.
  task automatic chain_arriving_pass(int frame_count, int idle_cycles);
    logic [31:0] orders_before;
    logic [31:0] chains_before;
    logic [31:0] value;
    int from;
    int tag;
    bit wrong;
    string seen;
    string rule;

    rule = "the burst stays open while its chain is open in the intake (interface, Meeting requests)";
    tag = frame_count % 4;
    ahb_read(COUNTERS + 4 * ORDER_DROP, orders_before);
    ahb_read(COUNTERS + 4 * CHAIN_DROP, chains_before);
    phy_origin = cycle + 600 - frame_count * frame_cycles;
    from = schedules_taken.size();
    axi_arready_percent = 0;
    wait_cycles(2);
    send(frame_count, alloc_ids[0], 100, 80, 0, 0, 0, 0, 1);
    send(frame_count, alloc_ids[1], 30000, 40);
    send(frame_count, alloc_ids[1], 5000, 40, .idle_cycles(10));
    send(frame_count, alloc_ids[1], CHAINED, 40, 1, .idle_cycles(idle_cycles));
    while (framer_queue.size() > 1)
      @(posedge clk);
    axi_arready_percent = 100;
    drain(12000);

    seen = "";
    for (int i = from; i < schedules_taken.size(); i++)
      seen = {seen, $sformatf(" (StartTime %0d, %0d words)", schedules_taken[i].start, schedules_taken[i].words)};
    wrong = schedules_taken.size() - from != 3;
    if (!wrong)
      wrong = schedules_taken[from].frame != tag || schedules_taken[from].start != 100 || schedules_taken[from].words != 20 ||
              schedules_taken[from + 1].frame != tag || schedules_taken[from + 1].start != 5000 ||
              schedules_taken[from + 1].words != 20 || schedules_taken[from + 2].frame != tag ||
              schedules_taken[from + 2].start != 30000 || schedules_taken[from + 2].words != 10;
    if (wrong)
      rule_broken($sformatf("with the chained structure %0d counted edges after the one that opened the chain, the schedules were%s, expected (StartTime 100, 20 words) (StartTime 5000, 20 words) (StartTime 30000, 10 words): %s",
                            idle_cycles - 1, seen, rule));
    ahb_read(COUNTERS + 4 * ORDER_DROP, value);
    if (value != orders_before)
      rule_broken($sformatf("ORDER_DROP_COUNT grew by %0d with the chained structure %0d counted edges after the one that opened the chain: %s",
                            value - orders_before, idle_cycles - 1, rule));
    ahb_read(COUNTERS + 4 * CHAIN_DROP, value);
    if (value != chains_before)
      rule_broken($sformatf("CHAIN_DROP_COUNT grew by %0d with the chained structure %0d counted edges after the one that opened the chain: %s",
                            value - chains_before, idle_cycles - 1, rule));
  endtask

  task automatic test_chain_arriving();
    gather_mismatches();
    base_setup(2, 6, 0, 0, 0);
    rewinds_expected = 1'b0;
    frame_cycles = 10000;

    // X takes nine 24-byte SDUs, one more than the cache holds, and O, C1 and U a fragment each
    post(0, 12, 24, 24);
    post(1, 12, 1000, 1000);
    wait_cycles(300);
    chain_arriving_pass(0, 46);

    // the same with the longest gap that continues a chain
    post(0, 12, 24, 24);
    wait_cycles(300);
    chain_arriving_pass(1, 64);
    check_registers(2);
    judge("the burst stays open while its chain is open in the intake (interface, Meeting requests)");
  endtask

  // Rates of small SDUs against the floor 8 (8 + L) / (12 (ceil((s + L) / 16) + 0.5)) Gb/s, capped at the ring's
  // 10.67. Each point posts 100 SDUs at once and sends one grant that holds them, fetched while the PHY is idle.
  // The rate is the line bits of the frames over the time from the first to the last payload beat.
  task automatic measure_rate(int point, int latency, int length, int offset, output real measured, output real floor_gbps);
    int sdus;
    int units;
    int words;
    int lead;
    bit idle;
    real floor_cycles;
    longint line_bits;
    grant entry;

    sdus = 100;
    axi_latency_min = latency;
    axi_latency_max = latency;
    post(0, sdus, length, length, 0, offset);
    wait_cycles(300);
    units = sdus * (2 + (length + 3) / 4);
    words = 3 + (units + 3) / 4;
    floor_gbps = 8.0 * (8 + length) / (clk_period_ns * ((offset + length + 15) / 16 + 0.5));
    if (floor_gbps > 128.0 / clk_period_ns)
      floor_gbps = 128.0 / clk_period_ns;
    floor_cycles = 8.0 * sdus * (8 + length) / (floor_gbps * clk_period_ns);

    // Frames of more than the ring cannot wait for an idle PHY. Their burst starts once about half the ring is
    // written, and the PHY then drains the ring faster than the bus fills it, without an underrun.
    idle = words <= 1000;
    lead = idle ? 300 + int'(1.5 * floor_cycles) : 600;
    phy_origin = cycle + lead - point * frame_cycles;
    first_payload_beat = -1;
    last_payload_beat = -1;
    send(point, alloc_ids[0], 0, 4 * words, 0, 0, 0, 0, 1);
    await_grant(point, 0, entry);
    drain(5000);

    line_bits = 0;
    foreach (entry.frames[k])
      line_bits += 8 * (8 + 4 * ((entry.frames[k].pli + 3) / 4));
    measured = 0.0;
    if (entry.frames.size() != sdus || first_payload_beat < 0 || last_payload_beat <= first_payload_beat)
      rule_broken($sformatf("the grant over %0d SDUs of %0d bytes sent %0d frames, payload beats from cycle %0d to %0d",
                            sdus, length, entry.frames.size(), first_payload_beat, last_payload_beat));
    else if (idle && entry.first_strobe <= last_payload_beat)
      rule_broken($sformatf("the burst of %0d-byte SDUs started at cycle %0d, before the last payload beat at cycle %0d, so the PHY was not idle",
                            length, entry.first_strobe, last_payload_beat));
    else
      measured = line_bits / ((last_payload_beat - first_payload_beat) * clk_period_ns);
    $display("sdu_rates: %0d SDUs of %0d bytes at offset %0d, latency %0d: %0.2f cycles per SDU, %0.3f Gb/s, floor %0.3f",
             sdus, length, offset, latency, real'(last_payload_beat - first_payload_beat) / sdus, measured, floor_gbps);
  endtask

  task automatic test_sdu_rates();
    int latencies[4] = '{2, 6, 12, 14};
    int lengths[10] = '{4, 8, 16, 32, 48, 64, 64, 96, 128, 256};
    int offsets[10] = '{0, 0, 0, 2, 0, 0, 2, 2, 0, 2};
    int point;
    int misses;
    real measured;
    real floor_gbps;
    real least;
    string figure;
    string missed;
    bit goal_only[string];

    // Sign-off holds these three to 97% of the floor as goals, so the run fails on them only below 90%.
    goal_only["sdu_gbps_L4_s0_latency14"] = 1;
    goal_only["sdu_gbps_L8_s0_latency14"] = 1;
    goal_only["sdu_gbps_L16_s0_latency14"] = 1;

    gather_mismatches();
    base_setup(1, 10, 0, 0, 0);
    rewinds_expected = 1'b0;
    frame_cycles = 4000;
    point = 0;
    misses = 0;
    missed = "";
    foreach (latencies[i])
      foreach (lengths[j]) begin
        measure_rate(point, latencies[i], lengths[j], offsets[j], measured, floor_gbps);
        figure = $sformatf("sdu_gbps_L%0d_s%0d_latency%0d", lengths[j], offsets[j], latencies[i]);
        $display("FIGURE %s %0.3f", figure, measured);
        least = goal_only.exists(figure) ? 0.90 : 0.97;
        if (measured < least * floor_gbps) begin
          misses++;
          missed = {missed, $sformatf(" %0d bytes at offset %0d with latency %0d give %0.3f Gb/s, %0.1f%% of %0.3f;",
                                      lengths[j], offsets[j], latencies[i], measured, 100.0 * measured / floor_gbps,
                                      floor_gbps)};
        end else if (measured < 0.97 * floor_gbps) begin
          $display("sdu_rates: %s is %0.3f Gb/s, %0.1f%% of its floor of %0.3f, and sign-off holds it to 97%% as a goal (specification, Throughput)",
                   figure, measured, 100.0 * measured / floor_gbps, floor_gbps);
        end
        point++;
      end
    if (misses != 0)
      rule_broken($sformatf("%0d of %0d small-SDU rates are below 97%% of the floor, or below 90%% for the three that sign-off holds as goals (specification, Throughput):%s",
                            misses, point, missed));
    check_registers(1);
    judge("small SDUs are fetched with every frame as in memory");
  endtask

  // Queue 0 and queue 1, both of SDUs of 4 to 8 bytes, take turns with three grants each per round. Every grant
  // of queue 0 takes more than eight SDUs, so the descriptor left in its head register came from a window fill
  // when the scheduler turns to queue 1. Queue 1's short grants bring the scheduler back to queue 0 within a few
  // cycles, so queue 0's first consume meets its first fill after the hand-over. Odd rounds chain the six grants
  // into one burst, which starts each fit as soon as the one before ends. Long latencies keep the fills of the
  // old window on their way across both hand-overs, and AR stalls move the cycle of the next fill.
  task automatic test_handover_fill_index();
    int latencies[4] = '{40, 12, 32, 6};
    int first_counts[12] = '{30, 33, 35, 31, 38, 34, 37, 32, 36, 39, 30, 40};
    int second_counts[6] = '{1, 2, 3, 1, 4, 2};
    int counts[$];
    int starts[$];
    int start;
    int pair;
    int sent[2];
    grant entry;
    string rule;

    rule = "after a hand-over of the lookahead window every later grant of the old queue must send its SDUs, because written stays above a valid head (specification, Descriptor cache)";
    gather_mismatches();
    base_setup(2, 10, 0, 0, 0);
    rewinds_expected = 1'b0;
    post(0, 400, 4, 8);
    post(1, 100, 4, 8);
    wait_cycles(300);
    frame_cycles = 4000;
    pair = 0;
    for (int round = 0; round < 12; round++) begin
      axi_latency_min = latencies[round % 4];
      axi_latency_max = latencies[round % 4];
      axi_arready_percent = round < 4 ? 100 : 60;
      phy_origin = cycle + 1000 - round * frame_cycles;
      counts.delete();
      starts.delete();
      for (int p = 0; p < 3; p++) begin
        counts.push_back(first_counts[pair % 12]);
        counts.push_back(second_counts[pair % 6]);
        pair++;
      end

      // A frame of these SDUs takes three or four units, and the fit leaves at most four, so a payload area of
      // n words holds at least n - 1 frames
      start = 0;
      foreach (counts[g]) begin
        starts.push_back(start);
        send(round, alloc_ids[g % 2], g == 0 || !round[0] ? start : CHAINED, 4 * (2 + counts[g]), 0, 0, 0, 0, g == 0);
        start += 4 * (2 + counts[g]) + (round[0] ? 0 : 256);
      end
      drain(5000);

      // each queue gets as many new SDUs as it sent frames, which keeps its ring from overflowing
      sent = '{0, 0};
      foreach (counts[g]) begin
        entry = find(round, starts[g]);
        if (entry == null || entry.frames.size() < counts[g] - 1) begin
          rule_broken($sformatf("grant %0d of round %0d (queue %0d) carries %0d frames, fewer than %0d: %s", g, round,
                                g % 2, entry == null ? -1 : entry.frames.size(), counts[g] - 1, rule));
          return;
        end
        sent[g % 2] += entry.frames.size();
      end
      post(0, sent[0], 4, 8);
      post(1, sent[1], 4, 8);
    end
    check_registers(2);
    judge(rule);
  endtask

  // Two queues of SDUs of 4 to 64 bytes take turns with long grants, so that the queue being left has window
  // fills on their way at every hand-over. Odd rounds chain the four grants of a round into one burst, so the
  // scheduler changes queue in the middle of it.
  task automatic test_handover_short_sdus();
    int latencies[4] = '{14, 24, 12, 32};
    int words[4];
    int start;
    int sent[2];
    int again[2];
    grant entry;
    string rule;

    rule = "a queue that the window leaves must send every SDU in order and read its dropped descriptors again (interface, AXI read channels)";
    gather_mismatches();
    base_setup(2, 10, 0, 0, 0);
    rewinds_expected = 1'b0;
    post(0, 300, 4, 64);
    post(1, 300, 4, 64);
    wait_cycles(300);
    frame_cycles = 4000;
    for (int round = 0; round < 10; round++) begin
      axi_latency_min = latencies[round % 4];
      axi_latency_max = latencies[round % 4];
      phy_origin = cycle + 1200 - round * frame_cycles;
      start = 0;
      foreach (words[g]) begin
        words[g] = rng.range(30, 90);
        send(round, alloc_ids[g % 2], g == 0 || !round[0] ? start : CHAINED, 4 * words[g], 0, 0, 0, 0, g == 0);
        start += 4 * words[g] + (round[0] ? 0 : 256);
      end
      drain(6000);

      // each queue gets as many new SDUs as it sent frames, which keeps its ring from overflowing
      sent = '{0, 0};
      foreach (by_id[id])
        if (by_id[id].frame_count == round)
          sent[by_id[id].queue] += by_id[id].frames.size();
      post(0, sent[0], 4, 64);
      post(1, sent[1], 4, 64);
    end
    check_registers(2);

    again = '{0, 0};
    foreach (fill_block_reads[address])
      for (int q = 0; q < 2; q++)
        if (fill_block_reads[address] > 1 && address >= model.base[q] && address < model.base[q] + 8 * model.ring_size(q))
          again[q]++;
    if (again[0] == 0 || again[1] == 0)
      rule_broken($sformatf("queues 0 and 1 read %0d and %0d blocks more than once in 10 rounds: %s", again[0],
                            again[1], rule));
    $display("handover_short_sdus: blocks read more than once, %0d of queue 0 and %0d of queue 1", again[0], again[1]);
    judge(rule);
  endtask

  // Run

  longint watchdog = 100000;

  always @(posedge clk)
    if (cycle >= watchdog && !test_over) begin
      $display("watchdog: %0d structures to send, %0d grants open, %0d schedules at the PHY, burst words left %0d, flush %b, acknowledge %b",
               framer_queue.size(), model.open_grants(), phy_pending.size(), phy_burst_left, phy_flush, phy_flush_ack);
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      errors++;
      test_over = 1'b1;
    end

  function automatic int name_hash(string name);
    int hash;
    hash = 0;
    for (int i = 0; i < name.len(); i++)
      hash = hash * 31 + name[i];
    return hash;
  endfunction

  // Every test starts from the state of a fresh simulation: bench variables at their first values, new
  // memory and reference models, and the random source seeded from the test's name.
  function automatic void clear_bench();
    errors = 0;
    max_errors = error_limit;
    test_over = 1'b0;

    // ports as declared
    rst_n = 1'b1;
    hresetn = 1'b1;
    alloc_valid = 1'b0;
    alloc_data = '0;
    alloc_first = 1'b0;
    alloc_frame = '0;
    alloc_flag_valid = 1'b0;
    alloc_flag_frame = '0;
    alloc_flag_start = '0;
    alloc_operation = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    phy_sched_ready = 1'b0;
    phy_flush_ack = 1'b0;
    phy_req = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // models and stimulus
    cycle = 0;
    rng = new(longint'(seed) << 32 ^ longint'(name_hash(test_name)));
    memory = new();
    model = new(memory);
    by_id.delete();

    // reset tracking
    core_epoch = 0;
    core_high_edges = 0;
    core_reset_seen = 1'b0;
    ahb_reset_seen = 1'b0;
    reset_flush_pending = 1'b1;
    ack_seen_after_reset = 1'b0;
    core_low_edges = 0;
    ahb_low_edges = 0;

    // framer
    framer_queue.delete();
    operation_sampled = 1'b0;
    flag_from_framer = 1'b0;
    flag_countdown = 0;
    framer_gap_percent = 0;
    last_accept_cycle = -1;
    previous_accept_cycle = -1;
    chain_gap = 0;
    intake_loaded = 1'b0;

    // upstream frames
    phy_origin = 2000;
    frame_cycles = 2400;

    // AXI slave
    axi_reads.delete();
    axi_latency_min = 12;
    axi_latency_max = 12;
    axi_arready_percent = 100;
    axi_rvalid_percent = 100;
    axi_stall_from = -1;
    axi_stall_to = -1;
    axi_error_every = 0;
    axi_beats_allowed = -1;
    axi_rlast_noise = 1'b0;
    axi_ar_waiting = 1'b0;
    first_payload_ar = -1;
    last_payload_beat = -1;

    // read order and latency
    reads_seen.delete();
    read_order_check = 1'b1;
    flush_before_reads = 1'b1;
    latency_watch = -1;
    latency_seen = -1;

    // PHY
    phy_pending.delete();
    phy_strobes.delete();
    schedules_taken.delete();
    burst_seen.delete();
    phy_burst_left = 0;
    phy_burst_grant = -1;
    phy_burst_epoch = 0;
    phy_burst_index = 0;
    phy_gap_percent = 0;
    phy_ready_percent = 100;
    phy_stray_percent = 0;
    phy_ack_delay = 3;
    phy_min_lead = 100;
    phy_ack_timer = 0;
    late_schedules = 0;
    phy_words_taken = 0;
    first_strobe_cycle = -1;
    last_strobe_cycle = -1;
    bursts_started = 0;
    flushes = 0;
    underruns_seen = 0;
    idle_words_seen = 0;
    phy_check_enable = 1'b0;
    rewind_due = 1'b0;
    last_flush_rise = -1;
    phy_flush_seen = 1'b1;
    flush_acknowledged_for = 0;

    // schedule channel
    sched_waiting = 1'b0;
    flush_before = 1'b1;

    // ready and interrupt checks
    last_take = -10;
    irq_quiet_since = 0;

    // AHB master
    ahb_data_phase = 1'b0;
    ahb_error_first = 1'b0;
    ahb_wait_states = 0;
    ahb_busy = 1'b0;
    ahb_front_edges = 0;

    // host queues
    buffer_next = 32'h2000_0000;
    ring_next = 32'h1000_0000;

    // run expectations
    rewinds_expected = 1'b1;
    underrun_allowed = 1'b0;

    // rewind timing
    flag_sampled_edge = -1;
    flush_fall_edge = -1;
    flush_high_before = 1'b0;

    // drops
    queue_pool.delete();

    // fill gaps
    axi_fill_gap_min = 0;
    axi_fill_gap_max = 0;
    axi_fill_hold = -1;
    payload_reads.delete();
    fill_block_reads.delete();
    first_payload_beat = -1;
  endfunction

  // Clocks in the phase they have at time 0, at the first multiple of both periods
  task automatic align_clocks();
    real period;
    real ratio;
    period = clk_period_ns;
    for (int n = 1; n <= 64; n++) begin
      ratio = n * clk_period_ns / hclk_period_ns;
      if (ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6) begin
        period = n * clk_period_ns;
        break;
      end
    end
    #(period * ($floor($realtime / period) + 1) - $realtime);
  endtask

  task automatic run_test(string name);
    // Both resets are asserted only after the synchronizers have seen them high, so that every flop with an
    // asynchronous reset sees a falling edge even where its clock is gated off during reset.
    repeat (3) @(posedge clk);
    repeat (3) @(posedge hclk);
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (phy_flush !== 1'b0)
      @(posedge clk);
    repeat (6) @(posedge hclk);
    phy_check_enable = 1'b1;

    case (name)
      "workload": test_workload();
      "small_sdu": test_small_sdu();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "flag_points": test_flag_points();
      "ploam_stop": test_ploam_stop();
      "underrun": test_underrun();
      "flag_next_burst": test_flag_next_burst();
      "underrun_next_burst": test_underrun_next_burst();
      "underrun_long_burst": test_underrun_long_burst();
      "underrun_inside_burst": test_underrun_inside_burst();
      "flag_rewind_start": test_flag_rewind_start();
      "ahb_core_reset": test_ahb_core_reset();
      "drops": test_drops();
      "big_grant": test_big_grant();
      "contiguous_grants": test_contiguous_grants();
      "frame_interleave": test_frame_interleave();
      "every_queue": test_every_queue();
      "latency": test_latency();
      "fill_gaps": test_fill_gaps();
      "chain_over_ring": test_chain_over_ring();
      "chain_arriving": test_chain_arriving();
      "sdu_rates": test_sdu_rates();
      "handover_fill_index": test_handover_fill_index();
      "handover_short_sdus": test_handover_short_sdus();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // +test takes one test or a list separated by commas, run one after another in one simulation
  initial begin
    string list;
    string tests[$];
    string failed[$];
    string names;
    int from;
    logic stopped;

    list = "workload";
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    foreach (tests[t]) begin
      if (t > 0)
        align_clocks();
      test_name = tests[t];
      clear_bench();

      // the test's processes, its forks included, are stopped when it fails
      fork
        run_test(tests[t]);
        wait (test_over);
      join_any
      disable fork;
      stopped = test_over;
      test_over = 1'b1;

      if (errors != 0 && !stopped)
        $display("BENCH FAIL %s: %0d mismatches", tests[t], errors);
      if (errors != 0)
        failed.push_back(tests[t]);
      $display("test %s %s at cycle %0d", tests[t], errors != 0 ? "failed" : "passed", cycle);
    end

    if (failed.size() != 0) begin
      names = failed[0];
      for (int i = 1; i < failed.size(); i++)
        names = {names, " ", failed[i]};
      $display("BENCH FAIL %0d of %0d tests: %s", failed.size(), tests.size(), names);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
