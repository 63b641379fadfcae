# -----------------------------------------------------------------------------
# repeat_tag_rtl.patch
# Repeated frame tag check in the partition and the registers
# -----------------------------------------------------------------------------

diff --git a/rtl/dsk_parity_check.sv b/rtl/dsk_parity_check.sv
index fc1a8f3..7207541 100644
--- a/rtl/dsk_parity_check.sv
+++ b/rtl/dsk_parity_check.sv
@@ -12,6 +12,7 @@ module dsk_parity_check
   input  logic                         framed,
   input  logic [1:0]                   word_index,
   input  logic                         locked,
+  input  logic                         tag_repeat,
   output logic [2*LANES-1:0]           byte_error,
   output logic                         slice_marker_error,
   output logic                         slice_tag_error,
@@ -91,7 +92,7 @@ module dsk_parity_check
     if (!rst_n) begin
       alarm <= 1'b0;
     end else begin
-      alarm <= last_word & locked & slice_error;
+      alarm <= (last_word & locked & slice_error) | tag_repeat;
     end
   end
 
diff --git a/rtl/dsk_plane.sv b/rtl/dsk_plane.sv
index 8660b16..29145f9 100644
--- a/rtl/dsk_plane.sv
+++ b/rtl/dsk_plane.sv
@@ -61,6 +61,7 @@ module dsk_plane
   logic [2*LANES-1:0] byte_error;
   logic [TAG_W-1:0]   desc_tag;
   logic               desc_err;
+  logic               tag_repeat;
 
   dsk_parity_check u_checker (
     .clk                (clk),
@@ -69,6 +70,7 @@ module dsk_plane
     .framed             (framed),
     .word_index         (word_index),
     .locked             (locked),
+    .tag_repeat         (tag_repeat),
     .byte_error         (byte_error),
     .slice_marker_error (slice_marker_error),
     .slice_tag_error    (slice_tag_error),
@@ -77,6 +79,18 @@ module dsk_plane
     .alarm              (alarm)
   );
 
+  // Repeated frame tag check, whose flag the checker puts on alarm
+  dsk_repeat_check u_repeat (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .word_index      (word_index),
+    .locked          (locked),
+    .lock_lost       (lock_lost),
+    .desc_tag        (desc_tag),
+    .slice_tag_error (slice_tag_error),
+    .tag_repeat      (tag_repeat)
+  );
+
   // Deskew buffer
   logic              read_en;
   logic [7:0]        read_addr;
diff --git a/rtl/dsk_regs.sv b/rtl/dsk_regs.sv
index b63ed03..a244e6c 100644
--- a/rtl/dsk_regs.sv
+++ b/rtl/dsk_regs.sv
@@ -169,6 +169,21 @@ module dsk_regs
     end
   end
 
+  // Tag repeat status. A failed slice raises alarm for one cycle only, so alarm
+  // high in two cycles running is a repeated frame tag.
+  logic [PLANES-1:0] alarm_last;
+  logic [PLANES-1:0] tag_repeat;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alarm_last <= '0;
+      tag_repeat <= '0;
+    end else begin
+      alarm_last <= alarm;
+      tag_repeat <= alarm & alarm_last;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
@@ -214,7 +229,7 @@ module dsk_regs
     case (offset)
       REG_ID:      read_value = ID_VALUE;
       REG_LIVE:    read_value = 32'({rejoin, live});
-      REG_STATUS:  read_value = 32'({acquiring, 3'b000, aligned, 4'b0000, exp_tag});
+      REG_STATUS:  read_value = 32'({tag_repeat, 3'b000, acquiring, 3'b000, aligned, 4'b0000, exp_tag});
       REG_ALARM:   read_value = 32'(alarm_flags);
       REG_IRQMASK: read_value = 32'(irq_mask);
       REG_CELLS:   read_value = cell_count;
diff --git b/rtl/dsk_repeat_check.sv b/rtl/dsk_repeat_check.sv
new file mode 100644
index 0000000..e852329
--- /dev/null
+++ b/rtl/dsk_repeat_check.sv
@@ -0,0 +1,81 @@
+// -----------------------------------------------------------------------------
+// dsk_repeat_check.sv
+// Count of slices that repeat the previous frame tag
+// -----------------------------------------------------------------------------
+
+module dsk_repeat_check
+  import dsk_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [1:0]       word_index,
+  input  logic             locked,
+  input  logic             lock_lost,
+  input  logic [TAG_W-1:0] desc_tag,
+  input  logic             slice_tag_error,
+  output logic             tag_repeat
+);
+
+  localparam int REPEATS = 8;
+
+  // Received tag at word 3, passed over when its parity fails. The word index
+  // stays at 0 outside a slice, so it needs no framing term. The tag, its
+  // validity and the lock are registered before they are compared, so that the
+  // whole check runs one cycle behind the slice and the comparison starts at a
+  // register rather than at the end of the tag parity logic.
+  logic             tag_valid;
+  logic [TAG_W-1:0] tag_held;
+  logic             tag_valid_held;
+  logic             locked_held;
+  logic             lock_lost_held;
+
+  assign tag_valid = (word_index == 2'd3) & ~slice_tag_error;
+
+  always_ff @(posedge clk) begin
+    tag_held <= desc_tag;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tag_valid_held <= 1'b0;
+      locked_held    <= 1'b0;
+      lock_lost_held <= 1'b0;
+    end else begin
+      tag_valid_held <= tag_valid;
+      locked_held    <= locked;
+      lock_lost_held <= lock_lost;
+    end
+  end
+
+  // Also loaded before the lock, so that the first locked slice has a tag to compare
+  logic             same_tag;
+  logic [TAG_W-1:0] previous_tag;
+
+  assign same_tag = tag_held == previous_tag;
+
+  always_ff @(posedge clk) begin
+    if (tag_valid_held) begin
+      previous_tag <= tag_held;
+    end
+  end
+
+  // Repeats in a row while locked, held at the limit
+  logic [3:0] repeat_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      repeat_count <= '0;
+    end else if (lock_lost_held) begin
+      repeat_count <= '0;
+    end else if (tag_valid_held && locked_held) begin
+      if (!same_tag) begin
+        repeat_count <= '0;
+      end else if (!tag_repeat) begin
+        repeat_count <= repeat_count + 1'b1;
+      end
+    end
+  end
+
+  assign tag_repeat = repeat_count == 4'(REPEATS);
+
+endmodule
diff --git a/designs/dsk_plane.json b/designs/dsk_plane.json
index 6dfb64f..93cd562 100644
--- a/designs/dsk_plane.json
+++ b/designs/dsk_plane.json
@@ -7,6 +7,7 @@
     "rtl/dsk_sram_2p_256x16.sv",
     "rtl/dsk_lane_aligner.sv",
     "rtl/dsk_parity_check.sv",
+    "rtl/dsk_repeat_check.sv",
     "rtl/dsk_deskew_buffer.sv",
     "rtl/dsk_desc_table.sv",
     "rtl/dsk_read_ctrl.sv",
diff --git a/designs/dsk_top.json b/designs/dsk_top.json
index 72a5b79..ab913f3 100644
--- a/designs/dsk_top.json
+++ b/designs/dsk_top.json
@@ -10,6 +10,7 @@
     "rtl/dsk_sram_2p_256x16.sv",
     "rtl/dsk_lane_aligner.sv",
     "rtl/dsk_parity_check.sv",
+    "rtl/dsk_repeat_check.sv",
     "rtl/dsk_deskew_buffer.sv",
     "rtl/dsk_desc_table.sv",
     "rtl/dsk_read_ctrl.sv",
