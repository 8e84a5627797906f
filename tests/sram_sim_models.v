// Behavioural simulation models of the two SRAM macros, for Icarus
//
// Icarus cannot elaborate the kit's own models, so these follow their timing
// instead: inputs registered at the rising edge, the write and the read at the
// falling edge, read data 3 ns later and unknown from 1 ns after the next
// rising edge. Contents start unknown, as in silicon.

module sram_1rw1r_sim_model #(
  parameter ADDR_WIDTH = 9
) (
  input                   clk0,
  input                   csb0,
  input                   web0,
  input  [3:0]            wmask0,
  input  [ADDR_WIDTH-1:0] addr0,
  input  [31:0]           din0,
  output reg [31:0]       dout0,
  input                   clk1,
  input                   csb1,
  input  [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]       dout1
);

  reg [31:0] memory [0:(1 << ADDR_WIDTH) - 1];

  reg                  csb0_q;
  reg                  web0_q;
  reg [3:0]            wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [31:0]           din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1   <= #1 32'bx;
  end

  // Port 0
  integer lane;

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0_q[lane])
          memory[addr0_q][8*lane +: 8] = din0_q[8*lane +: 8];
    end
    if (!csb0_q && web0_q)
      dout0 <= #3 memory[addr0_q];
  end

  // Port 1
  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #3 memory[addr1_q];
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_sim_model #(.ADDR_WIDTH(9)) u_model (.*);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_sim_model #(.ADDR_WIDTH(8)) u_model (.*);

endmodule
