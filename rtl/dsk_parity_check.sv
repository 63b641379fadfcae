// -----------------------------------------------------------------------------
// dsk_parity_check.sv
// Byte parity, marker and tag checks of each slice
// -----------------------------------------------------------------------------

module dsk_parity_check
  import dsk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0][LANE_W-1:0] word,
  input  logic                         framed,
  input  logic [1:0]                   word_index,
  input  logic                         locked,
  input  logic                         tag_repeat,
  output logic [2*LANES-1:0]           byte_error,
  output logic                         slice_marker_error,
  output logic                         slice_tag_error,
  output logic                         tag_doubt,
  output logic [TAG_W-1:0]             received_tag,
  output logic [TAG_W-1:0]             desc_tag,
  output logic                         desc_err,
  output logic                         alarm
);

  localparam int MARKER  = LANE_W - 1;
  localparam int TAG_BIT = LANE_W - 2;

  // Odd byte parity, byte b of lane l at 2l+b
  for (genvar n = 0; n < 2*LANES; n++) begin : g_byte
    assign byte_error[n] = ~(^word[n/2][8*(n%2) +: 8] ^ word[n/2][16 + n%2]);
  end

  // Marker position
  logic [LANES-1:0] marker;
  logic [LANES-1:0] tag_bits;
  logic             marker_bad;
  logic             word_error;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign marker[l]   = word[l][MARKER];
    assign tag_bits[l] = word[l][TAG_BIT];
  end

  assign marker_bad = framed & ((word_index == 2'd0) ? ~&marker[LANES-1:1] : |marker);
  assign word_error = |byte_error | marker_bad;

  // Errors so far in the slice, restarted at word 0
  logic error_so_far;
  logic marker_so_far;

  always_ff @(posedge clk) begin
    error_so_far  <= ((word_index != 2'd0) & error_so_far) | word_error;
    marker_so_far <= ((word_index != 2'd0) & marker_so_far) | marker_bad;
  end

  // Tag bits of words 0 to 2, shifted in every cycle
  logic [TAG_W-1:0] tag_shift;

  always_ff @(posedge clk) begin
    tag_shift <= {tag_bits, tag_shift[TAG_W-1:LANES]};
  end

  // Word 3 checks
  logic             upstream_error;
  logic             slice_error;
  logic [TAG_W-1:0] last_tag;
  logic [TAG_W-1:0] final_tag;
  logic             last_word;

  assign last_word          = framed & (word_index == 2'd3);
  assign slice_tag_error    = ~(^tag_shift ^ tag_bits[0]);
  assign upstream_error     = tag_bits[1];
  assign slice_marker_error = marker_so_far | marker_bad;
  assign slice_error        = error_so_far | word_error | slice_tag_error | upstream_error;
  assign received_tag       = tag_shift;

  // A marker error puts the framing and so the tag in doubt, as a tag parity
  // failure does. Either tag is replaced by the last tag plus one.
  assign tag_doubt = slice_tag_error | slice_marker_error;
  assign final_tag = tag_doubt ? last_tag + 1'b1 : tag_shift;

  // Descriptor fields, written at word 2 and final at word 3. Byte errors stay
  // out of the error flag, because each word's own status marks it at the read.
  logic slice_flag;

  assign slice_flag = slice_marker_error | slice_tag_error | upstream_error;
  assign desc_tag   = word_index[0] ? final_tag : {tag_bits, tag_shift[TAG_W-1:LANES]};
  assign desc_err   = word_index[0] ? slice_flag : slice_marker_error;

  // Last tag, also taken from the slices before the lock
  always_ff @(posedge clk) begin
    if (last_word) begin
      last_tag <= final_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else begin
      alarm <= (last_word & locked & slice_error) | tag_repeat;
    end
  end

endmodule
