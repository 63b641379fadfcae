// -----------------------------------------------------------------------------
// dsk_repeat_check.sv
// Count of slices that repeat the previous frame tag
// -----------------------------------------------------------------------------

module dsk_repeat_check
  import dsk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       word_index,
  input  logic             locked,
  input  logic             lock_lost,
  input  logic [TAG_W-1:0] received_tag,
  input  logic             slice_tag_error,
  output logic             tag_repeat
);

  localparam int REPEATS = 8;

  // Received tag at word 3, passed over when its parity fails. The word index
  // stays at 0 outside a slice, so it needs no framing term. The tag, its
  // validity and the lock are registered before they are compared, so that the
  // whole check runs one cycle behind the slice and the comparison starts at a
  // register rather than at the end of the tag parity logic.
  logic             tag_valid;
  logic [TAG_W-1:0] tag_held;
  logic             tag_valid_held;
  logic             locked_held;
  logic             lock_lost_held;

  assign tag_valid = (word_index == 2'd3) & ~slice_tag_error;

  always_ff @(posedge clk) begin
    tag_held <= received_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_held <= 1'b0;
      locked_held    <= 1'b0;
      lock_lost_held <= 1'b0;
    end else begin
      tag_valid_held <= tag_valid;
      locked_held    <= locked;
      lock_lost_held <= lock_lost;
    end
  end

  // Also loaded before the lock, so that the first locked slice has a tag to compare
  logic             same_tag;
  logic [TAG_W-1:0] previous_tag;

  assign same_tag = tag_held == previous_tag;

  always_ff @(posedge clk) begin
    if (tag_valid_held) begin
      previous_tag <= tag_held;
    end
  end

  // Repeats in a row while locked, held at the limit
  logic [3:0] repeat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_count <= '0;
    end else if (lock_lost_held) begin
      repeat_count <= '0;
    end else if (tag_valid_held && locked_held) begin
      if (!same_tag) begin
        repeat_count <= '0;
      end else if (!tag_repeat) begin
        repeat_count <= repeat_count + 1'b1;
      end
    end
  end

  assign tag_repeat = repeat_count == 4'(REPEATS);

endmodule
