# -----------------------------------------------------------------------------
# rev2_rtl.patch
# RTL of revision 2
# -----------------------------------------------------------------------------

diff --git a/rtl/dsk_parity_check.sv b/rtl/dsk_parity_check.sv
index 7207541..39e75e9 100644
--- a/rtl/dsk_parity_check.sv
+++ b/rtl/dsk_parity_check.sv
@@ -61,6 +61,7 @@ module dsk_parity_check
 
   // Word 3 checks
   logic             upstream_error;
+  logic             upstream_seen;
   logic             slice_error;
   logic [TAG_W-1:0] last_tag;
   logic [TAG_W-1:0] final_tag;
@@ -70,7 +71,7 @@ module dsk_parity_check
   assign slice_tag_error    = ~(^tag_shift ^ tag_bits[0]);
   assign upstream_error     = tag_bits[1];
   assign slice_marker_error = marker_so_far | marker_bad;
-  assign slice_error        = error_so_far | word_error | slice_tag_error | upstream_error;
+  assign slice_error        = error_so_far | word_error | slice_tag_error | (upstream_error & upstream_seen);
   assign final_tag          = slice_tag_error ? last_tag + 1'b1 : tag_shift;
 
   // Descriptor fields, written at word 2 and final at word 3. Byte errors stay
@@ -88,6 +89,18 @@ module dsk_parity_check
     end
   end
 
+  // Upstream flag of the previous locked slice. A slice that fails on its
+  // upstream flag alone raises alarm only when this record is set too.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      upstream_seen <= 1'b0;
+    end else if (!locked) begin
+      upstream_seen <= 1'b0;
+    end else if (last_word) begin
+      upstream_seen <= upstream_error;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       alarm <= 1'b0;
diff --git a/rtl/dsk_pkg.sv b/rtl/dsk_pkg.sv
index d6704ee..f2b9c8e 100644
--- a/rtl/dsk_pkg.sv
+++ b/rtl/dsk_pkg.sv
@@ -32,7 +32,7 @@ package dsk_pkg;
   localparam logic [11:0] REG_SKIPPED = 12'h02C;
   localparam logic [11:0] REG_EXCLUDE = 12'h030;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4453_4B01;
+  localparam logic [31:0] ID_VALUE    = 32'h4453_4B02;
 
   // True when tag a is newer than tag b, within half the tag space. The
   // inequality is taken from the tags, not from the difference, because
diff --git a/rtl/dsk_regs.sv b/rtl/dsk_regs.sv
index a244e6c..2eb63b3 100644
--- a/rtl/dsk_regs.sv
+++ b/rtl/dsk_regs.sv
@@ -140,7 +140,7 @@ module dsk_regs
   logic [ALARM_W-1:0] alarm_flags;
   logic [ALARM_W-1:0] irq_mask;
 
-  assign alarm_set = {skipped != '0, cell_failed, excluded, drop, alarm};
+  assign alarm_set = {skipped != '0, cell_failed, excluded, drop & live, alarm};
 
   assign alarm_clear = {ALARM_W{write & (offset == REG_ALARM)}} & req_wdata[ALARM_W-1:0];
 
