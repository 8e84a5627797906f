// AXI4 read master: AR register with skid buffer, R pin registers and the
// table of outstanding reads
//
// Fills and payload reads share AR, the fill first. Every read uses one ID,
// so data returns in issue order and the outstanding table is a FIFO of read
// kind and beat count; beats are counted against it because RLAST is not
// used. A beat is registered at the pins and handed on in the next cycle to
// the fill buffer or the realign unit.

module bpe_axi_read (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor fills, two beats each
  input  logic         fill_request_valid,
  output logic         fill_request_ready,
  input  logic [31:4]  fill_request_address,

  // payload reads
  output logic         payload_request_ready,
  input  logic         payload_request_valid,
  input  logic [31:4]  payload_request_address,
  input  logic [4:0]   payload_request_beats,

  // returned beats
  output logic         fill_beat_valid,
  output logic         realign_beat_valid,
  output logic [127:0] beat_data,
  output logic         idle,
  output logic         event_axi_error,

  // AXI4 read channels
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int OUTSTANDING = 32;
  localparam int BEATS       = 128;

  // Request arbitration, fill first
  // The beat limit keeps a fill from waiting behind more than eight reads'
  // worth of long payload bursts, since R returns in order. It is tested
  // against a whole burst of 16 beats, so that the ready comes from flops.
  logic        table_full;
  logic        beats_full;
  logic        skid_valid_q;
  logic        accept_ready;
  logic        push;
  logic        push_fill;
  logic [27:0] push_address;
  logic [3:0]  push_length;

  assign accept_ready          = !skid_valid_q && !table_full && !beats_full;
  assign fill_request_ready    = accept_ready;
  assign payload_request_ready = accept_ready && !fill_request_valid;

  assign push_fill    = fill_request_valid;
  assign push         = accept_ready && (fill_request_valid || payload_request_valid);
  assign push_address = push_fill ? fill_request_address : payload_request_address;
  assign push_length  = push_fill ? 4'd1 : 4'(payload_request_beats - 5'd1);

  // AR output register and skid register
  // A request that arrives while the output register waits for ARREADY goes
  // to the skid register, so the request side sees a ready from a flop.
  logic        ar_valid_q;
  logic [27:0] ar_address_q;
  logic [3:0]  ar_length_q;
  logic [27:0] skid_address_q;
  logic [3:0]  skid_length_q;
  logic        ar_free;

  assign ar_free = !ar_valid_q || axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_q   <= 1'b0;
      ar_address_q <= '0;
      ar_length_q  <= '0;
      skid_valid_q <= 1'b0;
    end else begin
      if (ar_free) begin
        ar_valid_q <= skid_valid_q || push;
        if (skid_valid_q) begin
          ar_address_q <= skid_address_q;
          ar_length_q  <= skid_length_q;
        end else if (push) begin
          ar_address_q <= push_address;
          ar_length_q  <= push_length;
        end
      end
      skid_valid_q <= !ar_free && (skid_valid_q || push);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !ar_free) begin
      skid_address_q <= push_address;
      skid_length_q  <= push_length;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr  = {ar_address_q, 4'd0};
  assign axi_arlen   = {4'd0, ar_length_q};

  // R pin registers
  logic         r_valid_q;
  logic [127:0] r_data_q;
  logic         r_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      r_valid_q  <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r_valid_q  <= axi_rvalid && axi_rready;
    end
  end

  // RLAST is registered with the beat but not used, because beats are counted
  // against ARLEN.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         r_last_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      r_data_q  <= axi_rdata;
      r_error_q <= |axi_rresp;
      r_last_q  <= axi_rlast;
    end
  end

  // Outstanding-read table
  logic       entry_fill_q  [OUTSTANDING];
  logic [3:0] entry_length_q[OUTSTANDING];
  logic [4:0] write_index_q;
  logic [4:0] read_index_q;
  logic [5:0] count_q;
  logic [3:0] beat_q;
  logic [7:0] beats_q;
  logic       head_fill;
  logic [3:0] head_length;
  logic       pop;

  assign table_full  = (count_q == 6'(OUTSTANDING));
  assign beats_full  = (beats_q > 8'(BEATS - 16));
  assign head_fill   = entry_fill_q[read_index_q];
  assign head_length = entry_length_q[read_index_q];
  assign pop         = r_valid_q && (beat_q == head_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
      beat_q        <= '0;
      beats_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 5'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 5'd1;
        beat_q       <= '0;
      end else if (r_valid_q) begin
        beat_q <= beat_q + 4'd1;
      end
      count_q <= count_q + 6'(push) - 6'(pop);
      beats_q <= beats_q + (push ? 8'(push_length) + 8'd1 : 8'd0) - 8'(r_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_fill_q[write_index_q]   <= push_fill;
      entry_length_q[write_index_q] <= push_length;
    end
  end

  // Beat routing, one cycle after the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat_valid    <= 1'b0;
      realign_beat_valid <= 1'b0;
      event_axi_error    <= 1'b0;
    end else begin
      fill_beat_valid    <= r_valid_q && head_fill;
      realign_beat_valid <= r_valid_q && !head_fill;
      event_axi_error    <= r_valid_q && r_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      beat_data <= r_data_q;
    end
  end

  assign idle = (count_q == 6'd0) && !r_valid_q && !fill_beat_valid && !realign_beat_valid;

endmodule
