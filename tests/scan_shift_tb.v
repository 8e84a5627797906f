// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 12;
  localparam PERIOD = 40.0;

  // Shift clocks, both at 25 MHz
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // Scan controls and idle functional inputs
  // scan_mode passes the raw resets to the registers, so both are held
  // inactive for the whole run.
  reg          rst_n = 1'b1;
  reg          hresetn = 1'b1;
  reg          scan_en = 1'b1;
  reg          scan_mode = 1'b0;
  reg  [11:0]  scan_in = 12'd0;
  wire [11:0]  scan_out;

  wire         alloc_ready;
  wire         axi_arvalid;
  wire [31:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_rready;
  wire         phy_sched_valid;
  wire [1:0]   phy_sched_frame;
  wire [15:0]  phy_sched_start;
  wire [14:0]  phy_sched_words;
  wire [1:0]   phy_sched_profile;
  wire         phy_sched_fwi;
  wire         phy_flush;
  wire [127:0] phy_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_irq;

  athenry_bpe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .alloc_valid       (1'b0),
    .alloc_ready       (alloc_ready),
    .alloc_data        (64'd0),
    .alloc_first       (1'b0),
    .alloc_frame       (2'd0),
    .alloc_flag_valid  (1'b0),
    .alloc_flag_frame  (2'd0),
    .alloc_flag_start  (16'd0),
    .alloc_operation   (1'b0),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (1'b0),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (1'b0),
    .axi_rready        (axi_rready),
    .axi_rdata         (128'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .phy_sched_valid   (phy_sched_valid),
    .phy_sched_ready   (1'b0),
    .phy_sched_frame   (phy_sched_frame),
    .phy_sched_start   (phy_sched_start),
    .phy_sched_words   (phy_sched_words),
    .phy_sched_profile (phy_sched_profile),
    .phy_sched_fwi     (phy_sched_fwi),
    .phy_flush         (phy_flush),
    .phy_flush_ack     (1'b0),
    .phy_req           (1'b0),
    .phy_data          (phy_data),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd0),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Pattern
  // Each chain gets its own 32-bit Galois LFSR stream, so a short between
  // chains shows as well. A second copy of each LFSR starts once the chain
  // is full and gives the bit that scan_out must show.
  function [31:0] lfsr_step(input [31:0] state);
    lfsr_step = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
  endfunction

  integer    length [0:CHAINS-1];
  reg [31:0] source [0:CHAINS-1];
  reg [31:0] expected [0:CHAINS-1];
  integer    checked [0:CHAINS-1];
  integer    ones [0:CHAINS-1];
  integer    mismatches [0:CHAINS-1];
  integer    unknowns [0:CHAINS-1];
  integer    first_bad [0:CHAINS-1];

  reg [8*16-1:0] key;
  integer        chain;
  integer        value;
  integer        longest;
  integer        steps;
  integer        step;
  integer        failed;
  integer        registers;
  integer        held_ones;
  integer        early_leaks;
  integer        leaks;
  reg            good;

  initial begin
    longest = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        value = -1;
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      source[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) | 32'd1;
      expected[chain] = source[chain];
      checked[chain] = 0;
      ones[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end

    // Twice the longest chain, so every chain is loaded and then unloaded
    // completely with checked bits.
    steps = 2 * longest + 16;

    // Functional mode before the shift
    // Every register is still unknown, so a scan_out that scan_mode does not
    // hold low reads X here.
    early_leaks = 0;
    for (step = 0; step < 4; step = step + 1) begin
      @(negedge clk);
      if (scan_out !== {CHAINS{1'b0}}) begin
        if (early_leaks == 0)
          $display("functional mode: scan_out %b with scan_mode 0 before the shift", scan_out);
        early_leaks = early_leaks + 1;
      end
    end
    scan_mode = 1'b1;

    // Shift
    // Inputs change and outputs are sampled at the falling edge. The bit
    // driven at step m is captured by the first register at the next rising
    // edge, so a chain of L registers shows it on scan_out at step m + L.
    @(negedge clk);
    for (step = 0; step < steps; step = step + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && step >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] === 1'b1)
            ones[chain] = ones[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain] = unknowns[chain] + 1;
          if (scan_out[chain] !== expected[chain][0]) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = step;
          end
          expected[chain] = lfsr_step(expected[chain]);
        end
        scan_in[chain] = source[chain][0];
        source[chain] = lfsr_step(source[chain]);
      end
      @(negedge clk);
    end

    // Functional mode after the shift
    // The chains are full, so some last registers hold a one. With scan_mode
    // low every scan_out must read 0. The reset synchronizers then pass
    // whatever they were loaded with, so a chain may be cleared as well.
    held_ones = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (scan_out[chain] === 1'b1)
        held_ones = held_ones + 1;
    leaks = 0;
    scan_mode = 1'b0;
    for (step = 0; step < 8; step = step + 1) begin
      #1;
      if (scan_out !== {CHAINS{1'b0}}) begin
        if (leaks == 0)
          $display("functional mode: scan_out %b with scan_mode 0 after the shift", scan_out);
        leaks = leaks + 1;
      end
      @(negedge clk);
    end
    scan_mode = 1'b1;

    // Report
    registers = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %2d  missing", chain);
        failed = failed + 1;
      end else if (length[chain] == 0) begin
        $display("chain %2d  length     0  empty", chain);
        failed = failed + 1;
      end else begin
        registers = registers + length[chain];
        good = mismatches[chain] == 0 && ones[chain] != 0 && ones[chain] != checked[chain];
        if (!good)
          failed = failed + 1;
        $display("chain %2d  length %5d  checked %5d  ones %5d  mismatches %5d  unknown %5d  %s",
                 chain, length[chain], checked[chain], ones[chain], mismatches[chain], unknowns[chain],
                 good ? "pass" : "FAIL");
        if (first_bad[chain] >= 0)
          $display("          first mismatch at step %0d, %0d bits after the chain filled",
                   first_bad[chain], first_bad[chain] - length[chain]);
      end
    end
    $display("total     length %5d  %0d steps at %0.1f ns", registers, steps, PERIOD);
    good = early_leaks == 0 && leaks == 0 && held_ones != 0;
    if (!good)
      failed = failed + 1;
    $display("scan_mode 0  scan_out not zero in %0d of 4 cycles before the shift and %0d of 8 after it, %0d chains held a one  %s",
             early_leaks, leaks, held_ones, good ? "pass" : "FAIL");
    if (failed != 0) begin
      $display("shift FAIL: %0d of %0d checks", failed, CHAINS + 1);
      $fatal(1);
    end
    $display("shift pass");
    $finish;
  end

endmodule
