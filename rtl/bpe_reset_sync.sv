// Reset synchronizer, asynchronous assert and synchronous release

module bpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The pin drives the resets directly in test so that scan controls them.
  assign rst_n_out = scan_mode ? rst_n_in : sync_q;

endmodule
