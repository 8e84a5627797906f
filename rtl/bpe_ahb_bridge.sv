// AHB-Lite front end on hclk and its half of the register handshake
//
// Every access holds the bus in wait states while its request crosses to
// clk and the acknowledge comes back. Request, acknowledge, core-ready and
// interrupt each cross through a two-flop synchronizer, while address, write
// data and read data are held steady by their sender for the whole
// handshake. An access gets ERROR without crossing when its size is not 32
// bits or the core is in reset, and also when the core enters reset while
// the access waits.

module bpe_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // register handshake, request side synchronized into clk
  output logic        reg_request,
  output logic [9:0]  reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,
  input  logic        reg_core_ready,
  input  logic        irq
);

  // Acknowledge, core state and interrupt into hclk
  logic acknowledge_h;
  logic core_ready_h;
  logic irq_h;

  bpe_sync #(.WIDTH(3)) u_sync_to_hclk (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({reg_acknowledge, reg_core_ready, irq}),
    .q     ({acknowledge_h, core_ready_h, irq_h})
  );

  // The synchronizers show their reset value for two cycles after hresetn,
  // so no decision is taken on them until they have sampled twice.
  logic [1:0] settle_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // Address phase
  logic access;

  assign access = ahb_hsel && ahb_hready && ahb_htrans;

  // The state code is {HRESP, HREADYOUT}, so both outputs come from flops.
  typedef enum logic [1:0] {
    WAIT        = 2'b00,
    IDLE        = 2'b01,
    ERROR_FIRST = 2'b10,
    ERROR_LAST  = 2'b11
  } bus_state_t;

  bus_state_t  bus_state_q;
  logic        request_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;
  logic        first_data_q;
  logic        address_phase;

  assign address_phase = bus_state_q[0] && access;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state_q <= IDLE;
      request_q   <= 1'b0;
      read_data_q <= '0;
    end else begin
      case (bus_state_q)
        WAIT: begin
          if (request_q) begin
            // Core-ready low wins over an acknowledge seen in the same cycle,
            // since that acknowledge may be from before a core reset.
            if (!core_ready_h) begin
              request_q   <= 1'b0;
              bus_state_q <= ERROR_FIRST;
            end else if (acknowledge_h) begin
              request_q   <= 1'b0;
              bus_state_q <= IDLE;
              if (!write_q) begin
                read_data_q <= reg_read_data;
              end
            end
          end else if (settle_q[1]) begin
            if (!core_ready_h) begin
              bus_state_q <= ERROR_FIRST;
            end else if (!acknowledge_h) begin
              request_q <= 1'b1;
            end
          end
        end

        ERROR_FIRST: begin
          bus_state_q <= ERROR_LAST;
        end

        default: begin
          if (address_phase && ahb_hsize == 3'd2) begin
            bus_state_q <= WAIT;
          end else if (address_phase) begin
            bus_state_q <= ERROR_FIRST;
          end else begin
            bus_state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    first_data_q <= address_phase;
    if (address_phase) begin
      write_q   <= ahb_hwrite;
      address_q <= ahb_haddr;
    end
    if (first_data_q) begin
      write_data_q <= ahb_hwdata;
    end
  end

  assign ahb_hreadyout = bus_state_q[0];
  assign ahb_hresp     = bus_state_q[1];
  assign ahb_hrdata    = read_data_q;
  assign ahb_irq       = irq_h;

  // Request into clk
  bpe_sync #(.WIDTH(1)) u_sync_to_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (reg_request)
  );

  assign reg_address    = address_q;
  assign reg_write      = write_q;
  assign reg_write_data = write_data_q;

endmodule
