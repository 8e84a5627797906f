// Allocation intake: HEC check, Alloc-ID match and grant hand-off
//
// The structure is registered beside the west pins and checked in the next
// cycle: syndrome and parity, a compare against the 16 configured Alloc-IDs
// (the lowest matching queue wins) and the overhead check. A good structure
// waits in the check register, backed by a skid register, until the grant
// table takes it. Flags run two stages behind the structures, and a flag also
// marks the structures still held here that were taken at or before its edge.

module bpe_intake (
  input  logic         clk,
  input  logic         rst_n,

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

  // configuration
  input  logic         cfg_enable,
  input  logic [223:0] cfg_alloc_id,
  input  logic [15:0]  cfg_match,

  // grant table
  output logic         insert_valid,
  input  logic         insert_ready,
  output logic [3:0]   insert_queue,
  output logic [1:0]   insert_frame,
  output logic [15:0]  insert_start,
  output logic [14:0]  insert_payload,
  output logic         insert_ploamu,
  output logic         insert_dbru,
  output logic [1:0]   insert_profile,
  output logic         insert_fwi,
  output logic         insert_flagged,
  input  logic [5:0]   free_entries,
  output logic         flag_valid,
  output logic [1:0]   flag_frame,
  output logic [15:0]  flag_start,
  output logic         flag_intake_hit,
  output logic         stop_request,
  input  logic         rewind_stop,

  // events and status
  output logic         event_hec_drop,
  output logic         event_unmatched,
  output logic         event_small_drop,
  output logic         status_operation
);

  // Syndrome masks
  // Bit j of the codeword (bits 63:1) is the coefficient of x^(j-1). Row k
  // marks the bits whose residue modulo g(x) has bit k set, so each syndrome
  // bit is a balanced XOR tree.
  localparam logic [12:0] GENERATOR = 13'b1_0101_0011_1001;

  typedef logic [11:0][63:0] mask_table_t;

  function automatic mask_table_t syndrome_masks();
    mask_table_t masks;
    logic [11:0] residue;
    masks   = '0;
    residue = 12'd1;
    for (int j = 1; j < 64; j++) begin
      for (int k = 0; k < 12; k++) begin
        masks[k][j] = residue[k];
      end
      if (residue[11]) begin
        residue = {residue[10:0], 1'b0} ^ GENERATOR[11:0];
      end else begin
        residue = {residue[10:0], 1'b0};
      end
    end
    return masks;
  endfunction

  localparam mask_table_t SYNDROME_MASK = syndrome_masks();

  // Grant layout in the check and skid registers
  localparam int GRANT_WIDTH = 43;

  // Input registers
  logic        input_valid_q;
  logic        input_fresh_q;
  logic        input_flagged_q;
  logic [63:0] input_data_q;
  logic [1:0]  input_frame_q;
  // The first-of-BWmap mark is registered with the structure but plays no
  // part in ordering, which comes from the frame tag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        input_first_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accept;

  assign accept = alloc_valid && alloc_ready;

  // Flag and state registers
  logic        flag_stage_q;
  logic [1:0]  flag_stage_frame_q;
  logic [15:0] flag_stage_start_q;
  logic        operation_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_stage_q <= 1'b0;
      flag_valid   <= 1'b0;
      operation_q  <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      flag_stage_q <= alloc_flag_valid && alloc_operation;
      flag_valid   <= flag_stage_q;
      operation_q  <= alloc_operation;
      stop_request <= operation_q && !alloc_operation;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_flag_valid) begin
      flag_stage_frame_q <= alloc_flag_frame;
      flag_stage_start_q <= alloc_flag_start;
    end
    if (flag_stage_q) begin
      flag_frame <= flag_stage_frame_q;
      flag_start <= flag_stage_start_q;
    end
  end

  assign status_operation = operation_q;

  // HEC check
  logic [11:0] syndrome;
  logic        parity;
  logic        hec_good;

  for (genvar k = 0; k < 12; k++) begin : g_syndrome
    assign syndrome[k] = ^(input_data_q & SYNDROME_MASK[k]);
  end

  assign parity   = ^input_data_q;
  assign hec_good = (syndrome == 12'd0) && !parity;

  // Alloc-ID match, lowest queue first
  logic [15:0] id_hit;
  logic        id_match;
  logic [3:0]  id_queue;

  for (genvar q = 0; q < 16; q++) begin : g_match
    assign id_hit[q] = cfg_match[q] && (input_data_q[63:50] == cfg_alloc_id[14*q+:14]);
  end

  always_comb begin
    id_queue = 4'd0;
    for (int q = 15; q >= 0; q--) begin
      if (id_hit[q]) begin
        id_queue = 4'(q);
      end
    end
  end

  assign id_match = |id_hit;

  // Burst size against its overhead words
  // The table keeps the payload words W - O, which is what the scheduler
  // fills, so that no subtraction follows the bypass.
  logic [14:0] words;
  logic [2:0]  overhead;
  logic [15:0] payload;
  logic        too_small;

  assign words        = {1'b0, input_data_q[31:18]} + 15'(input_data_q[17:16] != 2'd0);
  assign overhead     = 3'd2 + (input_data_q[48] ? 3'd3 : 3'd0) + (input_data_q[49] ? 3'd1 : 3'd0);
  assign payload      = {1'b0, words} - 16'(overhead);
  assign too_small    = payload[15];

  // Check result
  logic discard;
  logic checked_valid;

  assign discard       = !cfg_enable || !operation_q || rewind_stop;
  assign checked_valid = input_valid_q && !discard && hec_good && id_match && !too_small;

  // Flag against the structures held here. The input register counts only
  // if it was loaded before the flag's own edge.
  logic input_marked;
  logic output_marked;
  logic skid_marked;

  logic                   output_valid_q;
  logic [GRANT_WIDTH-1:0] output_grant_q;
  logic                   skid_valid_q;
  logic [GRANT_WIDTH-1:0] skid_grant_q;

  assign input_marked  = flag_valid && input_valid_q && !input_fresh_q &&
                         (input_frame_q == flag_frame) && (input_data_q[47:32] == flag_start);
  assign output_marked = flag_valid && output_valid_q &&
                         (output_grant_q[37:36] == flag_frame) && (output_grant_q[35:20] == flag_start);
  assign skid_marked   = flag_valid && skid_valid_q &&
                         (skid_grant_q[37:36] == flag_frame) && (skid_grant_q[35:20] == flag_start);

  assign flag_intake_hit = output_marked || skid_marked || (input_marked && checked_valid);

  logic [GRANT_WIDTH-1:0] checked_grant;

  assign checked_grant = {input_flagged_q || input_marked,
                          id_queue,
                          input_frame_q,
                          input_data_q[47:32],
                          payload[14:0],
                          input_data_q[48],
                          input_data_q[49],
                          input_data_q[14:13],
                          input_data_q[15]};

  // Check and skid registers
  // The check register is refilled from the skid register first, so grants
  // leave in arrival order.
  logic input_stall;
  logic output_free;
  logic input_valid_next;
  logic output_valid_next;
  logic skid_valid_next;
  logic checked_move;

  assign output_free  = !output_valid_q || insert_ready;
  assign input_stall  = skid_valid_q && !output_free;
  assign checked_move = checked_valid && !input_stall;

  assign input_valid_next  = accept || (input_valid_q && input_stall);
  assign output_valid_next = output_free ? (skid_valid_q || checked_move) : 1'b1;
  assign skid_valid_next   = skid_valid_q ? (!output_free || checked_move) : (checked_valid && !output_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q  <= 1'b0;
      input_fresh_q  <= 1'b0;
      output_valid_q <= 1'b0;
      skid_valid_q   <= 1'b0;
    end else begin
      input_valid_q  <= input_valid_next;
      input_fresh_q  <= accept;
      output_valid_q <= output_valid_next;
      skid_valid_q   <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data_q    <= alloc_data;
      input_frame_q   <= alloc_frame;
      input_first_q   <= alloc_first;
      input_flagged_q <= 1'b0;
    end else if (input_marked) begin
      input_flagged_q <= 1'b1;
    end
    if (output_free) begin
      output_grant_q <= skid_valid_q ? {skid_grant_q[GRANT_WIDTH-1] || skid_marked, skid_grant_q[GRANT_WIDTH-2:0]}
                                     : checked_grant;
    end else if (output_marked) begin
      output_grant_q[GRANT_WIDTH-1] <= 1'b1;
    end
    if (checked_move && (skid_valid_q || !output_free)) begin
      skid_grant_q <= checked_grant;
    end else if (skid_marked) begin
      skid_grant_q[GRANT_WIDTH-1] <= 1'b1;
    end
  end

  assign insert_valid = output_valid_q;
  assign {insert_flagged,
          insert_queue,
          insert_frame,
          insert_start,
          insert_payload,
          insert_ploamu,
          insert_dbru,
          insert_profile,
          insert_fwi} = output_grant_q;

  // Ready flop
  // It drops when the next cycle could find the three registers full, or
  // when the table, counting what is held here, has fewer than three free
  // entries.
  logic [1:0] held_next;
  logic       inserted;
  logic [6:0] table_need;

  assign held_next  = 2'(input_valid_next) + 2'(output_valid_next) + 2'(skid_valid_next);
  assign inserted   = insert_valid && insert_ready;
  assign table_need = 7'(held_next) + 7'(inserted) + 7'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= !(input_valid_next && output_valid_next && skid_valid_next) &&
                     (7'(free_entries) >= table_need);
    end
  end

  // Counter events
  logic checked_now;

  assign checked_now = input_valid_q && !input_stall && !discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hec_drop   <= 1'b0;
      event_unmatched  <= 1'b0;
      event_small_drop <= 1'b0;
    end else begin
      event_hec_drop   <= checked_now && !hec_good;
      event_unmatched  <= checked_now && hec_good && !id_match;
      event_small_drop <= checked_now && hec_good && id_match && too_small;
    end
  end

endmodule
