// Staging-ring macro with registered pin drivers and read capture

module bpe_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Pin registers
  // Address, select and mask registers hold the inverted pin value. Each pin
  // then gets its own clkinv_16, which the floorplan places at the pin because
  // the macro allows only 40 ps of transition there. Its rise and fall edges
  // are alike (about 28 ps at ss into the pin), where an inv_16 rises in 34.
  logic        write_select_q;
  logic        write_mask_n_q;
  logic [8:0]  write_address_n_q;
  logic [31:0] write_data_q;
  logic        read_select_q;
  logic [8:0]  read_address_n_q;
  logic        capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= 1'b0;
      write_mask_n_q <= 1'b1;
      read_select_q  <= 1'b0;
      capture_q      <= 1'b0;
    end else begin
      write_select_q <= write_enable;
      write_mask_n_q <= ~write_enable;
      read_select_q  <= read_enable;
      capture_q      <= read_select_q;
    end
  end

  always_ff @(posedge clk) begin
    write_address_n_q <= ~write_address;
    write_data_q      <= write_data;
    read_address_n_q  <= ~read_address;
  end

  // Pin drivers
  logic        pin_csb0;
  logic [3:0]  pin_wmask0;
  logic [8:0]  pin_addr0;
  logic        pin_csb1;
  logic [8:0]  pin_addr1;

  sky130_fd_sc_hd__clkinv_16 u_pin_drv_csb0 (
    .A (write_select_q),
    .Y (pin_csb0)
  );

  sky130_fd_sc_hd__clkinv_16 u_pin_drv_wmask0 [3:0] (
    .A ({4{write_mask_n_q}}),
    .Y (pin_wmask0)
  );

  sky130_fd_sc_hd__clkinv_16 u_pin_drv_addr0 [8:0] (
    .A (write_address_n_q),
    .Y (pin_addr0)
  );

  sky130_fd_sc_hd__clkinv_16 u_pin_drv_csb1 (
    .A (read_select_q),
    .Y (pin_csb1)
  );

  sky130_fd_sc_hd__clkinv_16 u_pin_drv_addr1 [8:0] (
    .A (read_address_n_q),
    .Y (pin_addr1)
  );

  // Macro
  logic [31:0] unused_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (pin_csb0),
    .web0   (1'b0),
    .wmask0 (pin_wmask0),
    .addr0  (pin_addr0),
    .din0   (write_data_q),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (pin_csb1),
    .addr1  (pin_addr1),
    .dout1  (macro_dout1)
  );

  // Read capture
  // The macro output is valid only after a read, so the capture flops are
  // clocked only then, which also keeps the pin free of a mux load.
  logic        capture_clk;
  logic [31:0] read_data_q;

  bpe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data_q <= macro_dout1;
  end

  assign read_data = read_data_q;

endmodule
