// -----------------------------------------------------------------------------
// dsk_rst_dist.sv
// Partition reset distribution register
// -----------------------------------------------------------------------------

module dsk_rst_dist (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // In test mode the pin drives the reset, so shifting never resets a flop
  assign rst_out_n = test_mode ? rst_pin_n : released;

endmodule
