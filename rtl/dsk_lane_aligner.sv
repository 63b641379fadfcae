// -----------------------------------------------------------------------------
// dsk_lane_aligner.sv
// Lane deskew, slice framing and lane lock
// -----------------------------------------------------------------------------

module dsk_lane_aligner
  import dsk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [LANES-1:0][LANE_W-1:0] rx_lane,
  input  logic                         slice_marker_error,
  input  logic                         slice_tag_error,
  output logic [LANES-1:0][LANE_W-1:0] word,
  output logic                         framed,
  output logic [1:0]                   word_index,
  output logic                         locked,
  output logic                         lock_lost
);

  localparam int MARKER = LANE_W - 1;
  localparam int BODY_W = LANE_W - 1;

  // Markers are kept apart from data, parity and tag bits, which need no reset
  logic [LANES-1:0][BODY_W-1:0] rx_body;
  logic [LANES-1:0]             rx_marker;

  for (genvar l = 0; l < LANES; l++) begin : g_split
    assign rx_body[l]   = rx_lane[l][BODY_W-1:0];
    assign rx_marker[l] = rx_lane[l][MARKER];
  end

  // Lane input registers
  logic [LANES-1:0][BODY_W-1:0] lane_body;
  logic [LANES-1:0]             lane_marker;

  always_ff @(posedge clk) begin
    lane_body <= rx_body;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_marker <= '0;
    end else begin
      lane_marker <= rx_marker;
    end
  end

  // Lane offsets, one cycle early or late against lane 0
  logic [LANES-1:1] early;
  logic [LANES-1:1] late;
  logic             any_late;

  assign any_late = |late;

  // Lane 0 is never read two cycles late, so one delay register serves it
  logic [BODY_W-1:0] delay_body;
  logic              delay_marker;

  always_ff @(posedge clk) begin
    delay_body <= lane_body[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_marker <= 1'b0;
    end else begin
      delay_marker <= lane_marker[0];
    end
  end

  // Two-entry FIFOs of lanes 1 to 3, written alternately, entry k of lane l at 2l+k
  logic [2*LANES-1:2][BODY_W-1:0] fifo_body;
  logic [2*LANES-1:2]             fifo_marker;
  logic                           fifo_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ptr <= 1'b0;
    end else begin
      fifo_ptr <= ~fifo_ptr;
    end
  end

  for (genvar n = 2; n < 2*LANES; n++) begin : g_entry
    logic              entry_enable;
    logic              entry_clk;
    logic [BODY_W-1:0] entry_body;
    logic              entry_marker;

    assign entry_enable = (n % 2 == 0) ? ~fifo_ptr : fifo_ptr;

    dsk_clkgate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_body <= lane_body[n/2];
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_marker <= 1'b0;
      end else begin
        entry_marker <= lane_marker[n/2];
      end
    end

    assign fifo_body[n]   = entry_body;
    assign fifo_marker[n] = entry_marker;
  end

  // Markers one and two cycles old
  logic [LANES-1:0] marker1;
  logic [LANES-1:1] marker2;

  assign marker1[0] = delay_marker;

  for (genvar l = 1; l < LANES; l++) begin : g_marker
    assign marker1[l] = fifo_ptr ? fifo_marker[2*l] : fifo_marker[2*l+1];
    assign marker2[l] = fifo_ptr ? fifo_marker[2*l+1] : fifo_marker[2*l];
  end

  // Tap that lines each lane up with the latest lane
  logic [LANES-1:0][BODY_W-1:0] aligned_body;
  logic [LANES-1:0]             aligned_marker;

  assign aligned_body[0]   = any_late ? delay_body : lane_body[0];
  assign aligned_marker[0] = any_late ? delay_marker : lane_marker[0];

  for (genvar l = 1; l < LANES; l++) begin : g_select
    logic use_tap0;
    logic use_tap2;
    logic use_entry0;

    assign use_tap0          = any_late ? late[l] : ~early[l];
    assign use_tap2          = any_late & early[l];
    assign use_entry0        = use_tap2 ? ~fifo_ptr : fifo_ptr;
    assign aligned_body[l]   = use_tap0 ? lane_body[l] : (use_entry0 ? fifo_body[2*l] : fifo_body[2*l+1]);
    assign aligned_marker[l] = use_tap0 ? lane_marker[l] : (use_entry0 ? fifo_marker[2*l] : fifo_marker[2*l+1]);
  end

  // Offset measurement on lane 0's marker one cycle old. With a late lane that
  // marker belongs to the slice right behind the one being judged, so no
  // measurement is made on the edge that locks, to keep the lock it earns.
  logic             lock_now;
  logic [LANES-1:1] found_late;
  logic [LANES-1:1] found_early;
  logic [LANES-1:1] found_aligned;
  logic             measure;
  logic             measure_ok;
  logic             offsets_differ;
  logic             offsets_load;
  logic             count_clear;

  assign found_late     = lane_marker[LANES-1:1] & ~marker1[LANES-1:1] & ~marker2;
  assign found_early    = marker2 & ~lane_marker[LANES-1:1] & ~marker1[LANES-1:1];
  assign found_aligned  = marker1[LANES-1:1] & ~lane_marker[LANES-1:1] & ~marker2;
  assign measure        = ~locked & marker1[0] & ~lock_now;
  assign measure_ok     = &(found_late | found_early | found_aligned);
  assign offsets_differ = (found_late != late) | (found_early != early);
  assign offsets_load   = measure & measure_ok & offsets_differ;
  assign count_clear    = measure & (~measure_ok | offsets_differ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
      late  <= '0;
    end else if (offsets_load) begin
      early <= found_early;
      late  <= found_late;
    end
  end

  // Slice framing on the aligned lane 0 marker. While unlocked every marker
  // restarts it, because new offsets can drop or repeat a word of the slice
  // framed across the change.
  logic slice_next;

  assign slice_next = framed & (word_index != 2'd3) & ~(~locked & aligned_marker[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed     <= 1'b0;
      word_index <= '0;
    end else begin
      framed     <= slice_next | aligned_marker[0];
      word_index <= slice_next ? word_index + 2'd1 : 2'd0;
    end
  end

  // Aligned word register
  logic [LANES-1:0][BODY_W-1:0] word_body;
  logic [LANES-1:0]             word_marker;

  always_ff @(posedge clk) begin
    word_body <= aligned_body;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_marker <= '0;
    end else begin
      word_marker <= aligned_marker;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_word
    assign word[l] = {word_marker[l], word_body[l]};
  end

  // Lock after two good slices, loss after two with a marker error
  logic judge;
  logic slice_good;
  logic unjudged;
  logic good_seen;
  logic error_seen;

  assign judge      = framed & (word_index == 2'd3);
  assign slice_good = ~slice_marker_error & ~slice_tag_error;
  assign lock_now   = judge & ~locked & ~unjudged & slice_good & good_seen;
  assign lock_lost  = judge & locked & slice_marker_error & error_seen;

  // A load counts as the first good slice under the new offsets. The slice it
  // measured was read across the change and is not judged, so that a plane
  // with skewed lanes locks on the same slice as one with aligned lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unjudged <= 1'b0;
    end else if (offsets_load) begin
      unjudged <= 1'b1;
    end else if (judge || (~locked & aligned_marker[0])) begin
      unjudged <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      good_seen  <= 1'b0;
      error_seen <= 1'b0;
    end else if (offsets_load) begin
      good_seen <= 1'b1;
    end else if (count_clear) begin
      good_seen <= 1'b0;
    end else if (judge && !locked && !unjudged) begin
      locked    <= slice_good & good_seen;
      good_seen <= slice_good & ~good_seen;
    end else if (judge && locked) begin
      locked     <= ~lock_lost;
      error_seen <= slice_marker_error & ~error_seen;
    end
  end

endmodule
