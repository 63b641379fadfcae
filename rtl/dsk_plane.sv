// -----------------------------------------------------------------------------
// dsk_plane.sv
// Plane partition of the deskewer
// -----------------------------------------------------------------------------

module dsk_plane
  import dsk_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LANE_W-1:0] rx_lane0,
  input  logic [LANE_W-1:0] rx_lane1,
  input  logic [LANE_W-1:0] rx_lane2,
  input  logic [LANE_W-1:0] rx_lane3,
  input  logic [TAG_W-1:0]  lkp_tag,
  input  logic              lkp_vld,
  input  logic              flush,
  output logic              lkp_hit,
  output logic [TAG_W-1:0]  head_tag,
  output logic              head_vld,
  output logic              lead,
  input  logic              rd_req,
  output logic [WORD_W-1:0] rd_data,
  output logic              rd_vld,
  output logic              rd_err,
  output logic              alarm,
  output logic              drop,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Lane aligner
  logic [LANES-1:0][LANE_W-1:0] word;
  logic                         framed;
  logic [1:0]                   word_index;
  logic                         locked;
  logic                         lock_lost;
  logic                         slice_marker_error;
  logic                         slice_tag_error;

  dsk_lane_aligner u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rx_lane            ({rx_lane3, rx_lane2, rx_lane1, rx_lane0}),
    .slice_marker_error (slice_marker_error),
    .slice_tag_error    (slice_tag_error),
    .word               (word),
    .framed             (framed),
    .word_index         (word_index),
    .locked             (locked),
    .lock_lost          (lock_lost)
  );

  // Slice parity checker
  logic [2*LANES-1:0] byte_error;
  logic               tag_doubt;
  logic [TAG_W-1:0]   received_tag;
  logic [TAG_W-1:0]   desc_tag;
  logic               desc_err;
  logic               tag_repeat;

  dsk_parity_check u_checker (
    .clk                (clk),
    .rst_n              (rst_n),
    .word               (word),
    .framed             (framed),
    .word_index         (word_index),
    .locked             (locked),
    .tag_repeat         (tag_repeat),
    .byte_error         (byte_error),
    .slice_marker_error (slice_marker_error),
    .slice_tag_error    (slice_tag_error),
    .tag_doubt          (tag_doubt),
    .received_tag       (received_tag),
    .desc_tag           (desc_tag),
    .desc_err           (desc_err),
    .alarm              (alarm)
  );

  // Repeated frame tag check, whose flag the checker puts on alarm
  dsk_repeat_check u_repeat (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_index      (word_index),
    .locked          (locked),
    .lock_lost       (lock_lost),
    .received_tag    (received_tag),
    .slice_tag_error (slice_tag_error),
    .tag_repeat      (tag_repeat)
  );

  // Deskew buffer
  logic              read_en;
  logic [7:0]        read_addr;
  logic [SLOT_W-1:0] write_slot;
  logic              word_failed;

  dsk_deskew_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .word        (word),
    .byte_error  (byte_error),
    .framed      (framed),
    .word_index  (word_index),
    .locked      (locked),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .write_slot  (write_slot),
    .read_data   (rd_data),
    .word_failed (word_failed)
  );

  // Descriptor table and tag lookup
  logic              free_entries;
  logic              match_valid;
  logic [SLOT_W-1:0] match_slot;
  logic              match_err;

  dsk_desc_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lkp_tag      (lkp_tag),
    .lkp_vld      (lkp_vld),
    .flush        (flush),
    .framed       (framed),
    .word_index   (word_index),
    .locked       (locked),
    .lock_lost    (lock_lost),
    .desc_tag     (desc_tag),
    .desc_err     (desc_err),
    .tag_doubt    (tag_doubt),
    .write_slot   (write_slot),
    .free_entries (free_entries),
    .lkp_hit      (lkp_hit),
    .head_tag     (head_tag),
    .head_vld     (head_vld),
    .lead         (lead),
    .drop         (drop),
    .match_valid  (match_valid),
    .match_slot   (match_slot),
    .match_err    (match_err)
  );

  // Read control
  dsk_read_ctrl u_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req       (rd_req),
    .lookup_hit   (lkp_hit),
    .match_valid  (match_valid),
    .match_slot   (match_slot),
    .match_err    (match_err),
    .word_failed  (word_failed),
    .free_entries (free_entries),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .rd_vld       (rd_vld),
    .rd_err       (rd_err)
  );

endmodule
