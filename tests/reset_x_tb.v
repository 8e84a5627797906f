// Four-state reset check: no control output of athenry_bpe is X or Z
`timescale 1ns/1ps

module reset_x_tb;

  localparam CORE_PERIOD = 12.0;
  localparam FABRIC_PERIOD = 16.0;

  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  // Idle inputs
  // The PHY acknowledges a flush two cycles after it sees it, as a PHY with
  // nothing scheduled does. Every other input holds its idle value.
  reg  [1:0]   flush_seen = 2'b00;
  wire         phy_flush;

  always @(posedge clk)
    flush_seen <= {flush_seen[0], phy_flush === 1'b1};

  reg          alloc_valid = 1'b0;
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
  wire [127:0] phy_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_irq;
  wire [11:0]  scan_out;

  athenry_bpe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_data        (64'd0),
    .alloc_first       (1'b0),
    .alloc_frame       (2'd0),
    .alloc_flag_valid  (1'b0),
    .alloc_flag_frame  (2'd0),
    .alloc_flag_start  (16'd0),
    .alloc_operation   (1'b1),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (1'b1),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (1'b0),
    .axi_rready        (axi_rready),
    .axi_rdata         (128'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .phy_sched_valid   (phy_sched_valid),
    .phy_sched_ready   (1'b1),
    .phy_sched_frame   (phy_sched_frame),
    .phy_sched_start   (phy_sched_start),
    .phy_sched_words   (phy_sched_words),
    .phy_sched_profile (phy_sched_profile),
    .phy_sched_fwi     (phy_sched_fwi),
    .phy_flush         (phy_flush),
    .phy_flush_ack     (flush_seen[1]),
    .phy_req           (1'b0),
    .phy_data          (phy_data),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // Control outputs
  // Data outputs (axi_araddr, axi_arlen, the phy_sched fields, phy_data,
  // ahb_hrdata) are read only under their valid, strobe or data phase, and
  // scan_out carries only test data.
  wire [7:0] control = {alloc_ready, axi_arvalid, axi_rready, phy_sched_valid, phy_flush,
                        ahb_hreadyout, ahb_hresp, ahb_irq};
  wire [7:0] unknown = control ^ control;

  integer samples = 0;
  integer bad = 0;
  integer checking = 0;
  reg [8*24-1:0] phase = "power-up";

  task show;
    $display("%t  %0s: alloc_ready=%b axi_arvalid=%b axi_rready=%b phy_sched_valid=%b phy_flush=%b ahb_hreadyout=%b ahb_hresp=%b ahb_irq=%b",
             $time, phase, alloc_ready, axi_arvalid, axi_rready, phy_sched_valid, phy_flush,
             ahb_hreadyout, ahb_hresp, ahb_irq);
  endtask

  task report_unknown;
    begin
      bad = bad + 1;
      if (bad <= 10)
        show;
    end
  endtask

  // Sampled at each falling edge of either clock
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (unknown !== 8'd0)
        report_unknown;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      samples = samples + 1;
      if (unknown !== 8'd0)
        report_unknown;
    end
  end

  // Sequence
  // Both resets from power-up, then each reset alone. The resets change
  // away from the clock edges, as they would from a pin. With
  // +fault=no_core_reset, rst_n is never asserted, which must fail.
  reg [8*32-1:0] fault;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (fault == "no_core_reset")
      rst_n = 1'b1;

    #(3 * CORE_PERIOD + 1.3);
    checking = 1;
    phase = "both resets low";
    #(8 * CORE_PERIOD);

    show;
    phase = "both resets released";
    if (fault != "no_core_reset")
      rst_n = 1'b1;
    #(2.7);
    hresetn = 1'b1;
    #(60 * CORE_PERIOD + 0.4);

    show;
    phase = "rst_n alone low";
    if (fault != "no_core_reset")
      rst_n = 1'b0;
    #(6 * CORE_PERIOD);
    show;
    phase = "rst_n alone released";
    rst_n = 1'b1;
    #(60 * CORE_PERIOD + 3.1);

    show;
    phase = "hresetn alone low";
    hresetn = 1'b0;
    #(6 * FABRIC_PERIOD);
    show;
    phase = "hresetn alone released";
    hresetn = 1'b1;
    #(60 * FABRIC_PERIOD);

    show;
    $display("%0d samples of %0d control outputs, %0d with an unknown value", samples, 8, bad);
    if (bad != 0) begin
      $display("reset X FAIL");
      $fatal(1);
    end
    $display("reset X pass");
    $finish;
  end

endmodule
