// -----------------------------------------------------------------------------
// dsk_rst_sync.sv
// Reset synchronizer with test mode bypass
// -----------------------------------------------------------------------------

module dsk_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the pin drives the reset, so shifting never resets a flop
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
