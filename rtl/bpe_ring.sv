// Staging ring, 1,024 words of 128 bits in two banks of four macros
//
// The realign unit writes up to two consecutive words per cycle at the write
// pointer WP, and they always fall in different banks. The burst unit reads
// one word per cycle, and the data is valid in the third cycle after the
// request. A rewind moves WP back to the reservation pointer.

module bpe_ring (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // writes from the realign unit
  input  logic [1:0]            write_valid,
  input  logic [1:0][127:0]     write_data,
  output logic [10:0]           write_pointer,

  // reads from the burst unit
  input  logic                  read_valid,
  input  logic [9:0]            read_address,
  output logic [127:0]          read_data,

  // rewind
  input  logic                  rewind_execute,
  input  logic [10:0]           ring_reserve_pointer
);

  localparam int LATENCY = 3;

  // Write pointer
  logic [10:0] write_pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (rewind_execute) begin
      write_pointer_q <= ring_reserve_pointer;
    end else begin
      write_pointer_q <= write_pointer_q + 11'(write_valid[0]) + 11'(write_valid[1]);
    end
  end

  assign write_pointer = write_pointer_q;

  // Word 0 goes to the bank of WP and word 1 to the other one
  logic [8:0] row;
  logic [8:0] next_row;
  logic       odd;

  assign row      = write_pointer_q[9:1];
  assign next_row = row + 9'd1;
  assign odd      = write_pointer_q[0];

  logic [1:0]        bank_write;
  logic [1:0][8:0]   bank_row;
  logic [1:0][127:0] bank_data;

  assign bank_write[0] = odd ? write_valid[1] : write_valid[0];
  assign bank_row[0]   = odd ? next_row : row;
  assign bank_data[0]  = odd ? write_data[1] : write_data[0];
  assign bank_write[1] = odd ? write_valid[0] : write_valid[1];
  assign bank_row[1]   = row;
  assign bank_data[1]  = odd ? write_data[0] : write_data[1];

  // Bank of each read, in step with the macro read data
  logic [LATENCY-1:0] read_bank_q;

  always_ff @(posedge clk) begin
    read_bank_q <= {read_bank_q[LATENCY-2:0], read_address[0]};
  end

  // Macros, one 32-bit lane each
  logic [1:0][127:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      bpe_sram_512x32 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (bank_write[bank]),
        .write_address (bank_row[bank]),
        .write_data    (bank_data[bank][32*lane+:32]),
        .read_enable   (read_valid && (read_address[0] == bank[0])),
        .read_address  (read_address[9:1]),
        .read_data     (bank_read_data[bank][32*lane+:32])
      );
    end
  end

  assign read_data = read_bank_q[LATENCY-1] ? bank_read_data[1] : bank_read_data[0];

endmodule
