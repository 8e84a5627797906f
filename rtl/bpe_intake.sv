// Allocation intake: HEC check, Alloc-ID match, chains and grant hand-off
//
// The structure is registered beside the west pins and checked in the next
// cycle: syndrome and parity, a compare against the 16 configured Alloc-IDs
// (the lowest matching queue wins), the chain check and the overhead check.
// A structure with StartTime 0xFFFF continues the open chain and takes the
// chain's end as its StartTime. A good structure waits in the check register,
// backed by a skid register, until the grant table takes it. Flags run two
// stages behind the structures, and a flag also marks the structures still
// held here that were taken at or before its edge.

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
  output logic [14:0]  insert_words,
  output logic         insert_ploamu,
  output logic         insert_dbru,
  output logic [1:0]   insert_profile,
  output logic         insert_fwi,
  output logic         insert_flagged,
  output logic         insert_chained,
  output logic [5:0]   insert_chain,
  output logic         chain_open,
  output logic [5:0]   chain_open_number,
  output logic [1:0]   chain_held,
  output logic [11:0]  chain_held_number,
  input  logic [5:0]   free_entries,
  output logic         flag_valid,
  output logic [1:0]   flag_frame,
  output logic [15:0]  flag_start,
  output logic         flag_intake_hit,
  output logic         burst_flag_valid,
  output logic [1:0]   burst_flag_frame,
  output logic [15:0]  burst_flag_start,
  output logic         stop_request,
  input  logic         rewind_stop,

  // events and status
  output logic         event_hec_drop,
  output logic         event_unmatched,
  output logic         event_small_drop,
  output logic         event_chain_drop,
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
  localparam int GRANT_WIDTH = 50;
  localparam int FLAGGED_BIT = 43;

  localparam int CHAIN_LIMIT = 16;
  localparam int GAP_LIMIT   = 64;

  // Input registers
  logic        input_valid_q;
  logic        input_fresh_q;
  logic        input_flagged_q;
  logic [63:0] input_data_q;
  logic [1:0]  input_frame_q;
  logic        input_first_q;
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

  // The burst unit takes flags one stage earlier than the grant table,
  // because its own boundary register adds one.
  assign burst_flag_valid = flag_stage_q;
  assign burst_flag_frame = flag_stage_frame_q;
  assign burst_flag_start = flag_stage_start_q;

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

  // Grant size in 128-bit words
  logic [14:0] words;

  assign words = {1'b0, input_data_q[31:18]} + 15'(input_data_q[17:16] != 2'd0);

  // Chain state
  // The open chain is the one that the last structure to pass every check
  // belongs to. Its end is that structure's effective StartTime plus its
  // GrantSize, kept one bit wider so that an end past 0xFFFE is seen. We also
  // keep the low bits of the chain's opening StartTime, for the word grid.
  // The end limit and the grid together hold a chain to 32,767 words, the
  // range of phy_sched_words, so the words need no count of their own.
  logic        chain_open_q;
  logic [5:0]  chain_number_q;
  logic [1:0]  chain_frame_q;
  logic [16:0] chain_end_q;
  logic [1:0]  chain_grid_q;
  logic [4:0]  chain_length_q;
  logic [6:0]  gap_q;

  logic        chain_marked;
  logic        continues;
  logic        chain_break;
  logic [15:0] effective_start;

  // A chain closes as soon as it holds CHAIN_LIMIT grants, so that a full
  // table never waits for a structure that could still extend it.
  logic chain_full;

  assign chain_marked    = &input_data_q[47:32];
  assign continues       = chain_marked && chain_open_q && (input_frame_q == chain_frame_q) && !input_first_q &&
                           (chain_end_q < 17'h0FFFF) && (chain_end_q[1:0] == chain_grid_q);
  assign chain_full      = continues && (chain_length_q == 5'(CHAIN_LIMIT - 1));
  assign chain_break     = chain_marked && !continues;
  assign effective_start = chain_marked ? chain_end_q[15:0] : input_data_q[47:32];

  // Grant size against its overhead words
  // A grant that continues a chain pays for its last word and its DBRu word;
  // one that opens a burst also pays for the header and PLOAMu words.
  logic [2:0]  overhead;
  logic        too_small;

  assign overhead  = continues ? 3'd1 + {2'd0, input_data_q[49]}
                               : 3'd2 + (input_data_q[48] ? 3'd3 : 3'd0) + (input_data_q[49] ? 3'd1 : 3'd0);
  assign too_small = words < 15'(overhead);

  // Check result
  logic discard;
  logic checked_valid;

  assign discard       = !cfg_enable || !operation_q || rewind_stop;
  assign checked_valid = input_valid_q && !discard && hec_good && id_match && !chain_break && !too_small;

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
                         (input_frame_q == flag_frame) && (effective_start == flag_start);
  assign output_marked = flag_valid && output_valid_q &&
                         (output_grant_q[38:37] == flag_frame) && (output_grant_q[36:21] == flag_start);
  assign skid_marked   = flag_valid && skid_valid_q &&
                         (skid_grant_q[38:37] == flag_frame) && (skid_grant_q[36:21] == flag_start);

  assign flag_intake_hit = output_marked || skid_marked || (input_marked && checked_valid);

  logic [GRANT_WIDTH-1:0] checked_grant;
  logic [5:0]             checked_chain;

  assign checked_chain = continues ? chain_number_q : chain_number_q + 6'd1;
  assign checked_grant = {checked_chain,
                          input_flagged_q || input_marked,
                          id_queue,
                          input_frame_q,
                          effective_start,
                          words,
                          input_data_q[48],
                          input_data_q[49],
                          input_data_q[14:13],
                          input_data_q[15],
                          continues};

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
      output_valid_q <= output_valid_next && !rewind_stop;
      skid_valid_q   <= skid_valid_next && !rewind_stop;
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
      output_grant_q <= skid_valid_q ? {skid_grant_q[GRANT_WIDTH-1:FLAGGED_BIT+1],
                                        skid_grant_q[FLAGGED_BIT] || skid_marked,
                                        skid_grant_q[FLAGGED_BIT-1:0]}
                                     : checked_grant;
    end else if (output_marked) begin
      output_grant_q[FLAGGED_BIT] <= 1'b1;
    end
    if (checked_move && (skid_valid_q || !output_free)) begin
      skid_grant_q <= checked_grant;
    end else if (skid_marked) begin
      skid_grant_q[FLAGGED_BIT] <= 1'b1;
    end
  end

  // While a stop is pending the held structures are emptied, not inserted,
  // so that none taken before the stop survives it.
  assign insert_valid = output_valid_q && !rewind_stop;

  // Chains that can still grow, for the scheduler's close
  assign chain_open        = chain_open_q;
  assign chain_open_number = chain_number_q;
  assign chain_held        = {skid_valid_q && skid_grant_q[0], output_valid_q && output_grant_q[0]};
  assign chain_held_number = {skid_grant_q[GRANT_WIDTH-1:FLAGGED_BIT+1], output_grant_q[GRANT_WIDTH-1:FLAGGED_BIT+1]};
  assign {insert_chain,
          insert_flagged,
          insert_queue,
          insert_frame,
          insert_start,
          insert_words,
          insert_ploamu,
          insert_dbru,
          insert_profile,
          insert_fwi,
          insert_chained} = output_grant_q;

  // Ready flop
  // It drops when the next cycle could find the three registers full, or
  // when the table lacks room for what is held here after the edge, this
  // cycle's insert and the one structure that the next edge may still take.
  logic [1:0] held_next;
  logic       inserted;
  logic [6:0] table_need;

  assign held_next  = 2'(input_valid_next) + 2'(output_valid_next) + 2'(skid_valid_next);
  assign inserted   = insert_valid && insert_ready;
  assign table_need = 7'(held_next) + 7'(inserted) + 7'd1;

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
      event_chain_drop <= 1'b0;
      event_small_drop <= 1'b0;
    end else begin
      event_hec_drop   <= checked_now && !hec_good;
      event_unmatched  <= checked_now && hec_good && !id_match;
      event_chain_drop <= checked_now && hec_good && id_match && chain_break;
      event_small_drop <= checked_now && hec_good && id_match && !chain_break && too_small;
    end
  end

  // Chain update
  // Every structure that leaves the input register either extends or opens
  // a chain, when it passes, or closes the open one. The gap count runs only
  // while no structure waits here, since that structure decides the chain.
  logic input_done;
  logic gap_close;

  // A gap edge counts only while alloc_ready is high, since a framer may drop
  // alloc_valid while we hold it off.
  logic gap_edge;

  assign input_done = input_valid_q && !input_stall;
  assign gap_edge   = !alloc_valid && alloc_ready && !input_valid_q;
  assign gap_close  = gap_edge && (gap_q == 7'(GAP_LIMIT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_open_q   <= 1'b0;
      chain_number_q <= '0;
      gap_q          <= '0;
    end else begin
      if (alloc_valid) begin
        gap_q <= '0;
      end else if (gap_edge && gap_q != 7'(GAP_LIMIT)) begin
        gap_q <= gap_q + 7'd1;
      end
      if (stop_request || gap_close) begin
        chain_open_q <= 1'b0;
      end else if (input_done) begin
        chain_open_q <= checked_valid && !chain_full;
      end
      if (input_done && checked_valid) begin
        chain_number_q <= checked_chain;
      end
    end
  end

  // Both possible ends are summed in parallel and the chain mark picks one
  // with an AND-OR, so that synthesis does not share the adder behind the
  // mark's 16-input AND.
  logic [16:0] end_chained;
  logic [16:0] end_own;
  logic [16:0] end_next;

  assign end_chained = {1'b0, chain_end_q[15:0]} + {1'b0, input_data_q[31:16]};
  assign end_own     = {1'b0, input_data_q[47:32]} + {1'b0, input_data_q[31:16]};
  assign end_next    = ({17{chain_marked}} & end_chained) | ({17{!chain_marked}} & end_own);

  always_ff @(posedge clk) begin
    if (input_done && checked_valid) begin
      chain_frame_q  <= input_frame_q;
      chain_end_q    <= end_next;
      chain_length_q <= continues ? chain_length_q + 5'd1 : 5'd1;
      if (!continues) begin
        chain_grid_q <= input_data_q[33:32];
      end
    end
  end

endmodule
