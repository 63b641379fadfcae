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

  // Lane input registers
  logic [LANES-1:0][BODY_W-1:0] lane_body;
  logic [LANES-1:0]             lane_marker;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_body[l] <= rx_lane[l][BODY_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_marker <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_marker[l] <= rx_lane[l][MARKER];
      end
    end
  end

  // Lane offsets, one cycle early or late against lane 0
  logic [LANES-1:1] early;
  logic [LANES-1:1] late;
  logic             any_late;

  assign any_late = |late;

  // Lane taps, current and up to two cycles old
  logic [LANES-1:0][LANE_W-1:0] tap0;
  logic [LANES-1:0][LANE_W-1:0] tap1;
  logic [LANES-1:1][LANE_W-1:0] tap2;
  logic [LANES-1:0][LANE_W-1:0] aligned;
  logic                         fifo_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ptr <= 1'b0;
    end else begin
      fifo_ptr <= ~fifo_ptr;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap0[l] = {lane_marker[l], lane_body[l]};
    end
  end

  // Lane 0 is never read two cycles late, so one delay register serves it
  logic [BODY_W-1:0] lane0_body;
  logic              lane0_marker;

  always_ff @(posedge clk) begin
    lane0_body <= lane_body[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_marker <= 1'b0;
    end else begin
      lane0_marker <= lane_marker[0];
    end
  end

  assign tap1[0]    = {lane0_marker, lane0_body};
  assign aligned[0] = any_late ? tap1[0] : tap0[0];

  // Two-entry FIFOs of lanes 1 to 3, written alternately
  for (genvar l = 1; l < LANES; l++) begin : g_fifo
    logic [1:0]              entry_clk;
    logic [1:0][BODY_W-1:0]  entry_body;
    logic [1:0]              entry_marker;
    logic [LANE_W-1:0]       entry0;
    logic [LANE_W-1:0]       entry1;
    logic                    use_tap0;
    logic                    use_tap2;
    logic                    use_entry0;

    for (genvar k = 0; k < 2; k++) begin : g_entry
      dsk_clkgate u_gate (
        .clk       (clk),
        .enable    (k == 0 ? ~fifo_ptr : fifo_ptr),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[k])
      );

      always_ff @(posedge entry_clk[k]) begin
        entry_body[k] <= lane_body[l];
      end

      always_ff @(posedge entry_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          entry_marker[k] <= 1'b0;
        end else begin
          entry_marker[k] <= lane_marker[l];
        end
      end
    end

    assign entry0  = {entry_marker[0], entry_body[0]};
    assign entry1  = {entry_marker[1], entry_body[1]};
    assign tap1[l] = fifo_ptr ? entry0 : entry1;
    assign tap2[l] = fifo_ptr ? entry1 : entry0;

    // Tap that lines lane l up with the latest lane
    assign use_tap0   = any_late ? late[l] : ~early[l];
    assign use_tap2   = any_late & early[l];
    assign use_entry0 = use_tap2 ? ~fifo_ptr : fifo_ptr;
    assign aligned[l] = use_tap0 ? tap0[l] : (use_entry0 ? entry0 : entry1);
  end

  // Offset measurement on lane 0's marker one cycle old
  logic [LANES-1:1] found_late;
  logic [LANES-1:1] found_early;
  logic [LANES-1:1] found_one;
  logic             measure;
  logic             measure_ok;
  logic             offsets_differ;
  logic             offsets_load;
  logic             count_clear;

  always_comb begin
    for (int l = 1; l < LANES; l++) begin
      found_late[l]  = tap0[l][MARKER] & ~tap1[l][MARKER] & ~tap2[l][MARKER];
      found_early[l] = tap2[l][MARKER] & ~tap0[l][MARKER] & ~tap1[l][MARKER];
      found_one[l]   = found_late[l] | found_early[l] | (tap1[l][MARKER] & ~tap0[l][MARKER] & ~tap2[l][MARKER]);
    end
  end

  assign measure        = ~locked & tap1[0][MARKER];
  assign measure_ok     = &found_one;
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

  // Slice framing on the aligned lane 0 marker
  logic slice_next;

  assign slice_next = framed & (word_index != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed     <= 1'b0;
      word_index <= '0;
    end else begin
      framed     <= slice_next | aligned[0][MARKER];
      word_index <= slice_next ? word_index + 2'd1 : 2'd0;
    end
  end

  // Aligned word register
  logic [LANES-1:0][BODY_W-1:0] word_body;
  logic [LANES-1:0]             word_marker;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      word_body[l] <= aligned[l][BODY_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_marker <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        word_marker[l] <= aligned[l][MARKER];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word[l] = {word_marker[l], word_body[l]};
    end
  end

  // Lock after two good slices, loss after two with a marker error
  logic judge;
  logic slice_good;
  logic good_seen;
  logic error_seen;

  assign judge      = framed & (word_index == 2'd3);
  assign slice_good = ~slice_marker_error & ~slice_tag_error;
  assign lock_lost  = judge & locked & slice_marker_error & error_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      good_seen  <= 1'b0;
      error_seen <= 1'b0;
    end else if (count_clear) begin
      good_seen <= 1'b0;
    end else if (judge && !locked) begin
      locked    <= slice_good & good_seen;
      good_seen <= slice_good & ~good_seen;
    end else if (judge) begin
      locked     <= ~lock_lost;
      error_seen <= slice_marker_error & ~error_seen;
    end
  end

endmodule
