// Athenry-BPE upstream burst prefetch engine

module athenry_bpe #(
  parameter int GRANT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // allocation stream
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [63:0]  alloc_data,
  input  logic         alloc_first,
  input  logic [1:0]   alloc_frame,
  input  logic         alloc_flag_valid,
  input  logic [1:0]   alloc_flag_frame,
  input  logic [15:0]  alloc_flag_start,
  input  logic         alloc_operation,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // PHY
  output logic         phy_sched_valid,
  input  logic         phy_sched_ready,
  output logic [1:0]   phy_sched_frame,
  output logic [15:0]  phy_sched_start,
  output logic [14:0]  phy_sched_words,
  output logic [1:0]   phy_sched_profile,
  output logic         phy_sched_fwi,
  output logic         phy_flush,
  input  logic         phy_flush_ack,
  input  logic         phy_req,
  output logic [127:0] phy_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // The flow stitches the chains after placement.
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ahb_rst_n;

  bpe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  bpe_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (ahb_rst_n)
  );

  // Configuration and status
  logic              cfg_enable;
  logic [15:0][13:0] cfg_alloc_id;
  logic [15:0]       cfg_match;
  logic [15:0][26:0] cfg_base;
  logic [15:0][3:0]  cfg_size_log2;
  logic [15:0][15:0] cfg_producer;
  logic [9:0]        cfg_onu_id;
  logic [8:0]        cfg_ind;
  logic              ploam_pending;
  logic [3:0]        occupancy_queue;
  logic [23:0]       occupancy;
  logic [1:0]        ploam_index;
  logic [127:0]      ploam_words;
  logic              status_flush;
  logic [15:0][15:0] consumer_index;
  logic              status_operation;
  logic              status_rewind;
  logic [5:0]        status_grants;

  // Events
  logic event_hec_drop;
  logic event_unmatched;
  logic event_order_drop;
  logic event_small_drop;
  logic event_small_delete;
  logic event_chain_drop;
  logic event_chain_late;
  logic event_chain_lost;
  logic event_flag_after_commit;
  logic event_flag_miss;
  logic event_axi_error;
  logic event_rewind_done;
  logic event_underrun;
  logic event_burst_done;
  logic event_word;
  logic event_ploam_sent;

  // Intake to grant table
  logic        insert_valid;
  logic        insert_ready;
  logic [3:0]  insert_queue;
  logic [1:0]  insert_frame;
  logic [15:0] insert_start;
  logic [14:0] insert_words;
  logic        insert_ploamu;
  logic        insert_dbru;
  logic [1:0]  insert_profile;
  logic        insert_fwi;
  logic        insert_flagged;
  logic        insert_chained;
  logic [5:0]  insert_chain;
  logic        chain_open;
  logic [5:0]  chain_open_number;
  logic [1:0]  chain_held;
  logic [11:0] chain_held_number;
  logic [5:0]  free_entries;
  logic        flag_valid;
  logic [1:0]  flag_frame;
  logic [15:0] flag_start;
  logic        flag_intake_hit;
  logic        burst_flag_valid;
  logic [1:0]  burst_flag_frame;
  logic [15:0] burst_flag_start;
  logic        stop_request;

  // Grant table and scheduler
  logic        next_valid;
  logic [3:0]  next_queue;
  logic [1:0]  next_frame;
  logic [15:0] next_start;
  logic [14:0] next_words;
  logic        next_ploamu;
  logic        next_dbru;
  logic [1:0]  next_profile;
  logic        next_fwi;
  logic        next_chained;
  logic [5:0]  next_chain;
  logic        next_flagged;
  logic        accepted_present;
  logic        accepted_chained;
  logic        table_full;
  logic [5:0]  head_chain;
  logic        sched_take;
  logic        sched_opening;
  logic        sched_delete;
  logic        sched_acting;
  logic        sched_finish;
  logic [15:0] sched_finish_index;
  logic [13:0] sched_finish_offset;
  logic        sched_continue;
  logic [4:0]  continue_grants;
  logic        underrun_seen;

  // Retirement
  logic        retire_valid;
  logic [3:0]  retire_queue;
  logic [1:0]  retire_mode;
  logic [15:0] retire_index;
  logic [13:0] retire_offset;
  logic [15:0] retire_count;
  logic        retire_header_sent;

  // Rewind
  logic        rewind_request;
  logic        rewind_execute;
  logic        rewind_stop;
  logic        axi_idle;
  logic        fill_idle;
  logic        realign_idle;
  logic        head_load_idle;

  // Queue state
  logic [3:0]  position_queue;
  logic [15:0] position_index;
  logic [13:0] position_offset;

  // Descriptor cache
  logic [3:0]  select_queue;
  logic        head_valid;
  logic [63:0] head_descriptor;
  logic [3:0]  current_queue;
  logic        current_active;
  logic        consume;
  logic        next_descriptor_valid;
  logic [63:0] next_descriptor;

  // Fragment FIFO
  logic        fragment_valid;
  logic        fragment_ready;
  logic [31:0] fragment_address;
  logic [13:0] fragment_bytes;
  logic [15:0] fragment_port;
  logic        fragment_lf;
  logic        fragment_end;

  // AXI master requests and beats
  logic         fill_request_valid;
  logic         fill_request_ready;
  logic [31:4]  fill_request_address;
  logic         payload_request_valid;
  logic         payload_request_ready;
  logic [31:4]  payload_request_address;
  logic [4:0]   payload_request_beats;
  logic         fill_beat_valid;
  logic         realign_beat_valid;
  logic [127:0] beat_data;

  // Realign commands
  logic        realign_cmd_valid;
  logic        realign_cmd_ready;
  logic        realign_cmd_end;
  logic [4:0]  realign_cmd_beats;
  logic [3:0]  realign_cmd_offset;
  logic [8:0]  realign_cmd_bytes;
  logic        realign_cmd_header;
  logic [13:0] realign_cmd_pli;
  logic [15:0] realign_cmd_port;
  logic        realign_cmd_lf;
  logic        realign_cmd_frame_end;

  // Records
  logic        record_valid;
  logic [1:0]  record_frame;
  logic [15:0] record_start;
  logic [14:0] record_words;
  logic [1:0]  record_profile;
  logic        record_fwi;
  logic        record_ploam;
  logic        record_dbru;
  logic        record_chained;
  logic [3:0]  record_queue;
  logic        record_close;
  logic        record_end_valid;
  logic [14:0] record_end_ring_words;
  logic        record_end_bridge;

  // Burst progress
  logic        burst_committed;
  logic [4:0]  burst_committed_grants;
  logic        burst_done;
  logic        burst_done_underrun;
  logic [15:0] burst_done_sdu_count;
  logic        burst_done_header_sent;
  logic        burst_last_strobe;
  logic        burst_underrun;
  logic        flush_done;

  // Ring
  logic [10:0]       ring_read_pointer;
  logic [10:0]       ring_reserve_pointer;
  logic [10:0]       write_pointer;
  logic [1:0]        write_valid;
  logic [1:0][127:0] write_data;
  logic              read_valid;
  logic [9:0]        read_address;
  logic [127:0]      read_data;
  logic [3:0]        history_open_address;
  logic [15:0]       history_count;
  logic              history_open;
  logic [15:0]       history_open_port;
  logic              history_open_lf;

  // Register handshake
  logic        reg_request;
  logic [9:0]  reg_address;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic        reg_core_ready;
  logic        irq;

  // Allocation path

  bpe_intake u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_data       (alloc_data),
    .alloc_first      (alloc_first),
    .alloc_frame      (alloc_frame),
    .alloc_flag_valid (alloc_flag_valid),
    .alloc_flag_frame (alloc_flag_frame),
    .alloc_flag_start (alloc_flag_start),
    .alloc_operation  (alloc_operation),
    .cfg_enable       (cfg_enable),
    .cfg_alloc_id     (cfg_alloc_id),
    .cfg_match        (cfg_match),
    .insert_valid     (insert_valid),
    .insert_ready     (insert_ready),
    .insert_queue     (insert_queue),
    .insert_frame     (insert_frame),
    .insert_start     (insert_start),
    .insert_words     (insert_words),
    .insert_ploamu    (insert_ploamu),
    .insert_dbru      (insert_dbru),
    .insert_profile   (insert_profile),
    .insert_fwi       (insert_fwi),
    .insert_flagged   (insert_flagged),
    .insert_chained   (insert_chained),
    .insert_chain     (insert_chain),
    .chain_open       (chain_open),
    .chain_open_number (chain_open_number),
    .chain_held       (chain_held),
    .chain_held_number (chain_held_number),
    .free_entries     (free_entries),
    .flag_valid       (flag_valid),
    .flag_frame       (flag_frame),
    .flag_start       (flag_start),
    .flag_intake_hit  (flag_intake_hit),
    .burst_flag_valid (burst_flag_valid),
    .burst_flag_frame (burst_flag_frame),
    .burst_flag_start (burst_flag_start),
    .stop_request     (stop_request),
    .rewind_stop      (rewind_stop),
    .event_hec_drop   (event_hec_drop),
    .event_unmatched  (event_unmatched),
    .event_small_drop (event_small_drop),
    .event_chain_drop (event_chain_drop),
    .status_operation (status_operation)
  );

  bpe_grant_table #(
    .GRANT_DEPTH (GRANT_DEPTH)
  ) u_grant_table (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .insert_valid            (insert_valid),
    .insert_ready            (insert_ready),
    .insert_queue            (insert_queue),
    .insert_frame            (insert_frame),
    .insert_start            (insert_start),
    .insert_words            (insert_words),
    .insert_ploamu           (insert_ploamu),
    .insert_dbru             (insert_dbru),
    .insert_profile          (insert_profile),
    .insert_fwi              (insert_fwi),
    .insert_flagged          (insert_flagged),
    .insert_chained          (insert_chained),
    .insert_chain            (insert_chain),
    .free_entries            (free_entries),
    .flag_valid              (flag_valid),
    .flag_frame              (flag_frame),
    .flag_start              (flag_start),
    .flag_intake_hit         (flag_intake_hit),
    .stop_request            (stop_request),
    .next_valid              (next_valid),
    .next_queue              (next_queue),
    .next_frame              (next_frame),
    .next_start              (next_start),
    .next_words              (next_words),
    .next_ploamu             (next_ploamu),
    .next_dbru               (next_dbru),
    .next_profile            (next_profile),
    .next_fwi                (next_fwi),
    .next_chained            (next_chained),
    .next_chain              (next_chain),
    .next_flagged            (next_flagged),
    .accepted_present        (accepted_present),
    .accepted_chained        (accepted_chained),
    .table_full              (table_full),
    .head_chain              (head_chain),
    .sched_take              (sched_take),
    .sched_opening           (sched_opening),
    .sched_delete            (sched_delete),
    .sched_acting            (sched_acting),
    .sched_finish            (sched_finish),
    .sched_finish_index      (sched_finish_index),
    .sched_finish_offset     (sched_finish_offset),
    .sched_continue          (sched_continue),
    .continue_grants         (continue_grants),
    .underrun_seen           (underrun_seen),
    .burst_committed         (burst_committed),
    .burst_committed_grants  (burst_committed_grants),
    .burst_done              (burst_done),
    .burst_done_underrun     (burst_done_underrun),
    .burst_done_sdu_count    (burst_done_sdu_count),
    .burst_done_header_sent  (burst_done_header_sent),
    .burst_last_strobe       (burst_last_strobe),
    .burst_underrun          (burst_underrun),
    .flush_done              (flush_done),
    .retire_valid            (retire_valid),
    .retire_queue            (retire_queue),
    .retire_mode             (retire_mode),
    .retire_index            (retire_index),
    .retire_offset           (retire_offset),
    .retire_count            (retire_count),
    .retire_header_sent      (retire_header_sent),
    .axi_idle                (axi_idle),
    .fill_idle               (fill_idle),
    .head_load_idle          (head_load_idle),
    .realign_idle            (realign_idle),
    .rewind_request          (rewind_request),
    .rewind_execute          (rewind_execute),
    .rewind_stop             (rewind_stop),
    .event_order_drop        (event_order_drop),
    .event_chain_late        (event_chain_late),
    .event_flag_after_commit (event_flag_after_commit),
    .event_flag_miss         (event_flag_miss),
    .event_rewind_done       (event_rewind_done),
    .status_rewind           (status_rewind),
    .status_grants           (status_grants)
  );

  // Scheduling and fetch

  bpe_scheduler u_scheduler (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .next_valid            (next_valid),
    .next_queue            (next_queue),
    .next_frame            (next_frame),
    .next_start            (next_start),
    .next_words            (next_words),
    .next_ploamu           (next_ploamu),
    .next_dbru             (next_dbru),
    .next_profile          (next_profile),
    .next_fwi              (next_fwi),
    .next_chained          (next_chained),
    .next_chain            (next_chain),
    .next_flagged          (next_flagged),
    .accepted_present      (accepted_present),
    .accepted_chained      (accepted_chained),
    .table_full            (table_full),
    .head_chain            (head_chain),
    .chain_open            (chain_open),
    .chain_open_number     (chain_open_number),
    .chain_held            (chain_held),
    .chain_held_number     (chain_held_number),
    .sched_take            (sched_take),
    .sched_opening         (sched_opening),
    .sched_delete          (sched_delete),
    .sched_acting          (sched_acting),
    .sched_finish          (sched_finish),
    .sched_finish_index    (sched_finish_index),
    .sched_finish_offset   (sched_finish_offset),
    .sched_continue        (sched_continue),
    .rewind_request        (rewind_request),
    .rewind_execute        (rewind_execute),
    .position_queue        (position_queue),
    .position_index        (position_index),
    .position_offset       (position_offset),
    .cfg_producer          (cfg_producer),
    .select_queue          (select_queue),
    .head_valid            (head_valid),
    .head_descriptor       (head_descriptor),
    .current_queue         (current_queue),
    .current_active        (current_active),
    .consume               (consume),
    .next_descriptor_valid (next_descriptor_valid),
    .next_descriptor       (next_descriptor),
    .fragment_valid        (fragment_valid),
    .fragment_ready        (fragment_ready),
    .fragment_address      (fragment_address),
    .fragment_bytes        (fragment_bytes),
    .fragment_port         (fragment_port),
    .fragment_lf           (fragment_lf),
    .fragment_end          (fragment_end),
    .record_valid          (record_valid),
    .burst_done            (burst_done),
    .record_frame          (record_frame),
    .record_start          (record_start),
    .record_words          (record_words),
    .record_profile        (record_profile),
    .record_fwi            (record_fwi),
    .record_ploam          (record_ploam),
    .record_dbru           (record_dbru),
    .record_chained        (record_chained),
    .record_queue          (record_queue),
    .record_close          (record_close),
    .record_end_valid      (record_end_valid),
    .record_end_ring_words (record_end_ring_words),
    .record_end_bridge     (record_end_bridge),
    .event_small_delete    (event_small_delete),
    .event_chain_lost      (event_chain_lost)
  );

  bpe_queue_state u_queue_state (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .read_queue         (position_queue),
    .read_index         (position_index),
    .read_offset        (position_offset),
    .write_valid        (sched_finish),
    .write_queue        (current_queue),
    .write_index        (sched_finish_index),
    .write_offset       (sched_finish_offset),
    .retire_valid       (retire_valid),
    .retire_queue       (retire_queue),
    .retire_mode        (retire_mode),
    .retire_index       (retire_index),
    .retire_offset      (retire_offset),
    .retire_count       (retire_count),
    .retire_header_sent (retire_header_sent),
    .rewind_execute     (rewind_execute),
    .consumer_index     (consumer_index)
  );

  bpe_desc_cache u_desc_cache (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_base              (cfg_base),
    .cfg_size_log2         (cfg_size_log2),
    .cfg_producer          (cfg_producer),
    .select_queue          (select_queue),
    .head_valid            (head_valid),
    .head_descriptor       (head_descriptor),
    .current_queue         (current_queue),
    .current_active        (current_active),
    .consume               (consume),
    .next_descriptor_valid (next_descriptor_valid),
    .next_descriptor       (next_descriptor),
    .fill_request_valid    (fill_request_valid),
    .fill_request_ready    (fill_request_ready),
    .fill_request_address  (fill_request_address),
    .fill_beat_valid       (fill_beat_valid),
    .fill_beat_data        (beat_data),
    .rewind_request        (rewind_request),
    .rewind_execute        (rewind_execute),
    .retired_index         (consumer_index),
    .fill_idle             (fill_idle),
    .head_load_idle        (head_load_idle)
  );

  bpe_fetch u_fetch (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .fragment_valid          (fragment_valid),
    .fragment_ready          (fragment_ready),
    .fragment_address        (fragment_address),
    .fragment_bytes          (fragment_bytes),
    .fragment_port           (fragment_port),
    .fragment_lf             (fragment_lf),
    .fragment_end            (fragment_end),
    .payload_request_valid   (payload_request_valid),
    .payload_request_ready   (payload_request_ready),
    .payload_request_address (payload_request_address),
    .payload_request_beats   (payload_request_beats),
    .realign_cmd_valid       (realign_cmd_valid),
    .realign_cmd_ready       (realign_cmd_ready),
    .realign_cmd_end         (realign_cmd_end),
    .realign_cmd_beats       (realign_cmd_beats),
    .realign_cmd_offset      (realign_cmd_offset),
    .realign_cmd_bytes       (realign_cmd_bytes),
    .realign_cmd_header      (realign_cmd_header),
    .realign_cmd_pli         (realign_cmd_pli),
    .realign_cmd_port        (realign_cmd_port),
    .realign_cmd_lf          (realign_cmd_lf),
    .realign_cmd_frame_end   (realign_cmd_frame_end),
    .ring_read_pointer       (ring_read_pointer),
    .ring_reserve_pointer    (ring_reserve_pointer),
    .rewind_request          (rewind_request),
    .rewind_execute          (rewind_execute),
    .continue_grants         (continue_grants),
    .underrun_seen           (underrun_seen),
    .burst_done              (burst_done)
  );

  bpe_axi_read u_axi_read (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .fill_request_valid      (fill_request_valid),
    .fill_request_ready      (fill_request_ready),
    .fill_request_address    (fill_request_address),
    .payload_request_ready   (payload_request_ready),
    .payload_request_valid   (payload_request_valid),
    .payload_request_address (payload_request_address),
    .payload_request_beats   (payload_request_beats),
    .fill_beat_valid         (fill_beat_valid),
    .realign_beat_valid      (realign_beat_valid),
    .beat_data               (beat_data),
    .idle                    (axi_idle),
    .event_axi_error         (event_axi_error),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_araddr              (axi_araddr),
    .axi_arlen               (axi_arlen),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .axi_rlast               (axi_rlast)
  );

  // Ring and burst path

  bpe_realign u_realign (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .realign_cmd_valid     (realign_cmd_valid),
    .realign_cmd_ready     (realign_cmd_ready),
    .realign_cmd_end       (realign_cmd_end),
    .realign_cmd_beats     (realign_cmd_beats),
    .realign_cmd_offset    (realign_cmd_offset),
    .realign_cmd_bytes     (realign_cmd_bytes),
    .realign_cmd_header    (realign_cmd_header),
    .realign_cmd_pli       (realign_cmd_pli),
    .realign_cmd_port      (realign_cmd_port),
    .realign_cmd_lf        (realign_cmd_lf),
    .realign_cmd_frame_end (realign_cmd_frame_end),
    .realign_beat_valid    (realign_beat_valid),
    .realign_beat_data     (beat_data),
    .write_valid           (write_valid),
    .write_data            (write_data),
    .write_pointer         (write_pointer[3:0]),
    .history_open_address  (history_open_address),
    .history_count         (history_count),
    .history_open          (history_open),
    .history_open_port     (history_open_port),
    .history_open_lf       (history_open_lf),
    .rewind_execute        (rewind_execute),
    .realign_idle          (realign_idle)
  );

  bpe_ring u_ring (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .write_valid          (write_valid),
    .write_data           (write_data),
    .write_pointer        (write_pointer),
    .read_valid           (read_valid),
    .read_address         (read_address),
    .read_data            (read_data),
    .rewind_execute       (rewind_execute),
    .ring_reserve_pointer (ring_reserve_pointer)
  );

  bpe_burst u_burst (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .record_valid           (record_valid),
    .record_frame           (record_frame),
    .record_start           (record_start),
    .record_words           (record_words),
    .record_profile         (record_profile),
    .record_fwi             (record_fwi),
    .record_ploam           (record_ploam),
    .record_dbru            (record_dbru),
    .record_chained         (record_chained),
    .record_queue           (record_queue),
    .record_close           (record_close),
    .record_end_valid       (record_end_valid),
    .record_end_ring_words  (record_end_ring_words),
    .record_end_bridge      (record_end_bridge),
    .flag_valid             (burst_flag_valid),
    .flag_frame             (burst_flag_frame),
    .flag_start             (burst_flag_start),
    .burst_committed        (burst_committed),
    .burst_committed_grants (burst_committed_grants),
    .burst_done             (burst_done),
    .burst_done_underrun    (burst_done_underrun),
    .burst_done_sdu_count   (burst_done_sdu_count),
    .burst_done_header_sent (burst_done_header_sent),
    .burst_last_strobe      (burst_last_strobe),
    .burst_underrun         (burst_underrun),
    .flush_done             (flush_done),
    .ring_read_pointer      (ring_read_pointer),
    .rewind_request         (rewind_request),
    .rewind_execute         (rewind_execute),
    .ring_reserve_pointer   (ring_reserve_pointer),
    .write_pointer          (write_pointer),
    .read_valid             (read_valid),
    .read_address           (read_address),
    .read_data              (read_data),
    .history_open_address   (history_open_address),
    .history_count          (history_count),
    .history_open           (history_open),
    .history_open_port      (history_open_port),
    .history_open_lf        (history_open_lf),
    .cfg_onu_id             (cfg_onu_id),
    .cfg_ind                (cfg_ind),
    .ploam_pending          (ploam_pending),
    .occupancy_queue        (occupancy_queue),
    .occupancy              (occupancy),
    .ploam_index            (ploam_index),
    .ploam_words            (ploam_words),
    .event_underrun         (event_underrun),
    .event_burst_done       (event_burst_done),
    .event_word             (event_word),
    .event_ploam_sent       (event_ploam_sent),
    .flush_status           (status_flush),
    .phy_sched_valid        (phy_sched_valid),
    .phy_sched_ready        (phy_sched_ready),
    .phy_sched_frame        (phy_sched_frame),
    .phy_sched_start        (phy_sched_start),
    .phy_sched_words        (phy_sched_words),
    .phy_sched_profile      (phy_sched_profile),
    .phy_sched_fwi          (phy_sched_fwi),
    .phy_flush              (phy_flush),
    .phy_flush_ack          (phy_flush_ack),
    .phy_req                (phy_req),
    .phy_data               (phy_data)
  );

  // Registers

  // HADDR[1:0] and HTRANS[0] carry nothing for 32-bit NONSEQ and SEQ
  // transfers, so the front end does not take them.
  bpe_ahb_bridge u_ahb_bridge (
    .hclk            (hclk),
    .hresetn         (ahb_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[11:2]),
    .ahb_htrans      (ahb_htrans[1]),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .reg_request     (reg_request),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data),
    .reg_core_ready  (reg_core_ready),
    .irq             (irq)
  );

  bpe_regs u_regs (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .reg_request             (reg_request),
    .reg_address             (reg_address),
    .reg_write               (reg_write),
    .reg_write_data          (reg_write_data),
    .reg_acknowledge         (reg_acknowledge),
    .reg_read_data           (reg_read_data),
    .reg_core_ready          (reg_core_ready),
    .irq                     (irq),
    .cfg_enable              (cfg_enable),
    .cfg_alloc_id            (cfg_alloc_id),
    .cfg_match               (cfg_match),
    .cfg_base                (cfg_base),
    .cfg_size_log2           (cfg_size_log2),
    .cfg_producer            (cfg_producer),
    .cfg_onu_id              (cfg_onu_id),
    .cfg_ind                 (cfg_ind),
    .ploam_pending           (ploam_pending),
    .occupancy_queue         (occupancy_queue),
    .occupancy               (occupancy),
    .ploam_index             (ploam_index),
    .ploam_words             (ploam_words),
    .consumer_index          (consumer_index),
    .status_operation        (status_operation),
    .status_rewind           (status_rewind),
    .status_flush            (status_flush),
    .status_grants           (status_grants),
    .event_hec_drop          (event_hec_drop),
    .event_unmatched         (event_unmatched),
    .event_order_drop        (event_order_drop),
    .event_small_drop        (event_small_drop),
    .event_small_delete      (event_small_delete),
    .event_chain_drop        (event_chain_drop),
    .event_chain_late        (event_chain_late),
    .event_chain_lost        (event_chain_lost),
    .event_flag_after_commit (event_flag_after_commit),
    .event_flag_miss         (event_flag_miss),
    .event_axi_error         (event_axi_error),
    .event_rewind_done       (event_rewind_done),
    .event_underrun          (event_underrun),
    .event_burst_done        (event_burst_done),
    .event_word              (event_word),
    .event_ploam_sent        (event_ploam_sent)
  );

endmodule
