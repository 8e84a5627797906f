// Register file, counters and interrupt on the core clock
//
// The AHB bridge raises a synchronized request with the address, write bit
// and write data held steady. We perform the access in the first cycle we
// see it, registering a partial read selection, and in the next cycle load
// the read data from it and raise the acknowledge. We drop the acknowledge
// when the request falls. Wide registers and the counters sit behind clock
// gates. The burst unit gets its Q_OCCUPANCY and PLOAMU values through a
// registered selection rather than the whole registers.

module bpe_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // bridge
  input  logic              reg_request,
  input  logic [9:0]        reg_address,
  input  logic              reg_write,
  input  logic [31:0]       reg_write_data,
  output logic              reg_acknowledge,
  output logic [31:0]       reg_read_data,
  output logic              reg_core_ready,
  output logic              irq,

  // configuration
  output logic              cfg_enable,
  output logic [15:0][13:0] cfg_alloc_id,
  output logic [15:0]       cfg_match,
  output logic [15:0][26:0] cfg_base,
  output logic [15:0][3:0]  cfg_size_log2,
  output logic [15:0][15:0] cfg_producer,
  output logic [9:0]        cfg_onu_id,
  output logic [8:0]        cfg_ind,
  output logic              ploam_pending,

  // selections for the burst unit
  input  logic [3:0]        occupancy_queue,
  output logic [23:0]       occupancy,
  input  logic [1:0]        ploam_index,
  output logic [127:0]      ploam_words,

  // status
  input  logic [15:0][15:0] consumer_index,
  input  logic              status_operation,
  input  logic              status_rewind,
  input  logic              status_flush,
  input  logic [5:0]        status_grants,

  // events
  input  logic              event_hec_drop,
  input  logic              event_unmatched,
  input  logic              event_order_drop,
  input  logic              event_small_drop,
  input  logic              event_small_delete,
  input  logic              event_chain_drop,
  input  logic              event_chain_late,
  input  logic              event_chain_lost,
  input  logic              event_flag_after_commit,
  input  logic              event_flag_miss,
  input  logic              event_axi_error,
  input  logic              event_rewind_done,
  input  logic              event_underrun,
  input  logic              event_burst_done,
  input  logic              event_word,
  input  logic              event_ploam_sent
);

  // Handshake
  // The acknowledge rises one cycle after the access. A reset that lands on
  // the access edge can upset the read selection as it is loaded, and it then
  // holds the acknowledge low, so the bridge never sees such data.
  logic access;
  logic write_access;
  logic performed_q;

  assign access       = reg_request && !reg_acknowledge && !performed_q && reg_core_ready;
  assign write_access = access && reg_write;

  // The request synchronizer shows its reset value for two cycles after
  // rst_n, so the core is not ready until it has seen the bridge's own
  // request low. A request still held from before the reset then ends with
  // ERROR instead of being performed again.
  logic [1:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q        <= 2'b00;
      performed_q     <= 1'b0;
      reg_acknowledge <= 1'b0;
      reg_core_ready  <= 1'b0;
    end else begin
      settle_q    <= {settle_q[0], 1'b1};
      performed_q <= access;
      if (performed_q) begin
        reg_acknowledge <= 1'b1;
      end else if (!reg_request) begin
        reg_acknowledge <= 1'b0;
      end
      if (settle_q[1] && !reg_request) begin
        reg_core_ready <= 1'b1;
      end
    end
  end

  // Address decode
  logic       global_space;
  logic       ploam_space;
  logic       queue_space;
  logic [6:0] queue_word;
  logic [3:0] queue;
  logic [2:0] queue_offset;

  assign global_space = reg_address[9:4] == 6'h00;
  assign ploam_space  = (reg_address[9:4] == 6'h01) && (reg_address[3:2] != 2'b11);
  assign queue_space  = (reg_address[9:8] == 2'b00) && (reg_address[7:6] != 2'b00) && (reg_address[7:6] != 2'b11);
  assign queue_word   = 7'(reg_address - 10'h040);
  assign queue        = queue_word[6:3];
  assign queue_offset = queue_word[2:0];

  // Global registers
  logic [11:0] irq_status_q;
  logic [11:0] irq_enable_q;
  logic [11:0] irq_events;
  logic        ctrl_clk;

  assign irq_events = {event_chain_drop || event_chain_late || event_chain_lost, event_burst_done,
                       event_rewind_done, event_ploam_sent, event_axi_error, event_underrun, event_flag_miss,
                       event_flag_after_commit, event_small_drop || event_small_delete, event_order_drop,
                       event_unmatched, event_hec_drop};

  bpe_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_access && global_space && reg_address[3:0] == 4'h0),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_onu_id <= '0;
      cfg_ind    <= '0;
    end else begin
      cfg_enable <= reg_write_data[0];
      cfg_onu_id <= reg_write_data[13:4];
      cfg_ind    <= reg_write_data[24:16];
    end
  end

  // A new event wins over a clear of its own bit, and so does a write of
  // PENDING over the engine clearing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q  <= '0;
      irq_enable_q  <= '0;
      ploam_pending <= 1'b0;
      irq           <= 1'b0;
    end else begin
      if (write_access && global_space && reg_address[3:0] == 4'h2) begin
        irq_status_q <= (irq_status_q & ~reg_write_data[11:0]) | irq_events;
      end else begin
        irq_status_q <= irq_status_q | irq_events;
      end
      if (write_access && global_space && reg_address[3:0] == 4'h3) begin
        irq_enable_q <= reg_write_data[11:0];
      end
      if (write_access && global_space && reg_address[3:0] == 4'h4 && reg_write_data[0]) begin
        ploam_pending <= 1'b1;
      end else if (event_ploam_sent) begin
        ploam_pending <= 1'b0;
      end
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // PLOAMu message
  logic [11:0][31:0] cfg_ploam;

  for (genvar n = 0; n < 12; n++) begin : g_ploam
    logic        ploam_clk;
    logic [31:0] ploam_q;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_access && ploam_space && reg_address[3:0] == 4'(n)),
      .test_enable (scan_en),
      .gclk        (ploam_clk)
    );

    always_ff @(posedge ploam_clk or negedge rst_n) begin
      if (!rst_n) begin
        ploam_q <= '0;
      end else begin
        ploam_q <= reg_write_data;
      end
    end

    assign cfg_ploam[n] = ploam_q;
  end

  // Counters
  // SMALL_DROP and CHAIN_DROP each have a second source in the west, and
  // grow by two when the intake's pulse meets it. The grant table's and the
  // scheduler's chain drops never pulse in the same cycle, because an insert
  // and a delete never share one.
  logic [11:0]       counter_events;
  logic [11:0]       counter_second;
  logic [11:0][31:0] counter_q;

  assign counter_events = {event_chain_drop, event_rewind_done, event_word, event_burst_done, event_axi_error,
                           event_underrun, event_flag_miss, event_flag_after_commit, event_small_drop,
                           event_order_drop, event_unmatched, event_hec_drop};
  assign counter_second = {event_chain_late || event_chain_lost, 7'd0, event_small_delete, 3'd0};

  for (genvar c = 0; c < 12; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_events[c] || counter_second[c]),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(counter_events[c]) + 32'(counter_second[c]);
      end
    end

    assign counter_q[c] = count_q;
  end

  // Queue registers
  logic [15:0][15:0] producer_q;
  logic [15:0][3:0]  size_q;
  logic [15:0][23:0] cfg_occupancy;

  for (genvar q = 0; q < 16; q++) begin : g_queue
    logic        selected;
    logic [4:0]  queue_clk;
    logic [13:0] alloc_id_q;
    logic        match_q;
    logic [26:0] base_q;
    logic [3:0]  log2_q;
    logic [15:0] index_q;
    logic [23:0] occupancy_q;

    assign selected = write_access && queue_space && (queue == 4'(q));

    for (genvar r = 0; r < 5; r++) begin : g_gate
      localparam logic [2:0] OFFSET = (r == 4) ? 3'd5 : 3'(r);

      bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (selected && queue_offset == OFFSET),
        .test_enable (scan_en),
        .gclk        (queue_clk[r])
      );
    end

    always_ff @(posedge queue_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        alloc_id_q <= '0;
        match_q    <= 1'b0;
      end else begin
        alloc_id_q <= reg_write_data[13:0];
        match_q    <= reg_write_data[16];
      end
    end

    always_ff @(posedge queue_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= reg_write_data[31:5];
      end
    end

    always_ff @(posedge queue_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        log2_q <= 4'd2;
      end else begin
        log2_q <= reg_write_data[3:0];
      end
    end

    always_ff @(posedge queue_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= '0;
      end else begin
        index_q <= reg_write_data[15:0];
      end
    end

    always_ff @(posedge queue_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        occupancy_q <= '0;
      end else begin
        occupancy_q <= reg_write_data[23:0];
      end
    end

    assign cfg_alloc_id[q]  = alloc_id_q;
    assign cfg_match[q]     = match_q;
    assign cfg_base[q]      = base_q;
    assign size_q[q]        = log2_q;
    assign producer_q[q]    = index_q;
    assign cfg_occupancy[q] = occupancy_q;
    assign cfg_size_log2[q] = (log2_q < 4'd2) ? 4'd2 : log2_q;
  end

  assign cfg_producer = producer_q;

  // Read selection at the access
  // The selection is split over two cycles to keep the crossing path from
  // the held address short. At the access we register one word for each of
  // the global, PLOAMU and counter groups and each queue field of the
  // addressed queue, with the group and the field offset. These words hold
  // the values of the access cycle, so a counter or status read returns its
  // value from before that cycle's update.
  logic        read_access;
  logic        counter_space;
  logic [31:0] global_data;

  assign read_access   = access && !reg_write;
  assign counter_space = (reg_address[9:4] == 6'h02) && (reg_address[3:0] < 4'd12);

  always_comb begin
    case (reg_address[3:0])
      4'h0:    global_data = {7'd0, cfg_ind, 2'd0, cfg_onu_id, 3'd0, cfg_enable};
      4'h1:    global_data = {18'd0, status_grants, 5'd0, status_flush, status_rewind, status_operation};
      4'h2:    global_data = {20'd0, irq_status_q};
      4'h3:    global_data = {20'd0, irq_enable_q};
      4'h4:    global_data = {31'd0, ploam_pending};
      default: global_data = '0;
    endcase
  end

  logic [3:0]  read_group_q;
  logic [2:0]  read_offset_q;
  logic [31:0] global_word_q;
  logic [31:0] ploam_word_q;
  logic [31:0] counter_word_q;
  logic [14:0] alloc_word_q;
  logic [26:0] base_word_q;
  logic [3:0]  size_word_q;
  logic [15:0] producer_word_q;
  logic [15:0] consumer_word_q;
  logic [23:0] occupancy_word_q;

  always_ff @(posedge clk) begin
    if (read_access) begin
      read_group_q     <= {queue_space, counter_space, ploam_space, global_space};
      read_offset_q    <= queue_offset;
      global_word_q    <= global_data;
      ploam_word_q     <= cfg_ploam[reg_address[3:0]];
      counter_word_q   <= counter_q[reg_address[3:0]];
      alloc_word_q     <= {cfg_match[queue], cfg_alloc_id[queue]};
      base_word_q      <= cfg_base[queue];
      size_word_q      <= size_q[queue];
      producer_word_q  <= producer_q[queue];
      consumer_word_q  <= consumer_index[queue];
      occupancy_word_q <= cfg_occupancy[queue];
    end
  end

  // Read data at the acknowledge
  // Neither stage nor its load strobe has a reset, so a core reset never
  // changes data that the bridge may be capturing. A reset after the access
  // still lets the load finish from words that no longer change. The group
  // bits are one-hot or zero, and they mask the PLOAMU and counter words that
  // an unused index (12 to 15) picks.
  logic        read_load_q;
  logic [31:0] queue_data;

  always_comb begin
    case (read_offset_q)
      3'd0:    queue_data = {15'd0, alloc_word_q[14], 2'd0, alloc_word_q[13:0]};
      3'd1:    queue_data = {base_word_q, 5'd0};
      3'd2:    queue_data = {28'd0, size_word_q};
      3'd3:    queue_data = {16'd0, producer_word_q};
      3'd4:    queue_data = {16'd0, consumer_word_q};
      3'd5:    queue_data = {8'd0, occupancy_word_q};
      default: queue_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_load_q <= read_access;
    if (read_load_q) begin
      reg_read_data <= ({32{read_group_q[0]}} & global_word_q) | ({32{read_group_q[1]}} & ploam_word_q)
                     | ({32{read_group_q[2]}} & counter_word_q) | ({32{read_group_q[3]}} & queue_data);
    end
  end

  // Selections for the burst unit
  always_ff @(posedge clk) begin
    occupancy <= cfg_occupancy[occupancy_queue];
    case (ploam_index)
      2'd0:    ploam_words <= {cfg_ploam[3], cfg_ploam[2], cfg_ploam[1], cfg_ploam[0]};
      2'd1:    ploam_words <= {cfg_ploam[7], cfg_ploam[6], cfg_ploam[5], cfg_ploam[4]};
      default: ploam_words <= {cfg_ploam[11], cfg_ploam[10], cfg_ploam[9], cfg_ploam[8]};
    endcase
  end

endmodule
