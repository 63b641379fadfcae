# -----------------------------------------------------------------------------
# rev2_bench.patch
# Bench and reference model of revision 2
# -----------------------------------------------------------------------------

diff --git a/model/dsk_ref_model.sv b/model/dsk_ref_model.sv
index 05c075f..21029b3 100644
--- a/model/dsk_ref_model.sv
+++ b/model/dsk_ref_model.sv
@@ -10,6 +10,8 @@ package dsk_ref_model_pkg;
   typedef logic [WORD_W-1:0] word_t;
   typedef logic [TAG_W-1:0]  tag_t;
 
+  localparam logic [31:0] ID_EXPECTED = 32'h4453_4B02;
+
   // Expected part of a plane in the releases of a cell
   typedef enum int {
     MODE_LIVE,
@@ -17,10 +19,11 @@ package dsk_ref_model_pkg;
     MODE_UNSURE
   } plane_mode_e;
 
-  // Slice as it left the source
+  // Slice as it left the source. A flagged slice fails on its upstream error flag alone.
   typedef enum int {
     SENT_CLEAN,
-    SENT_FAILED
+    SENT_FAILED,
+    SENT_FLAGGED
   } sent_e;
 
   // Slice word as the merge must see it
@@ -76,6 +79,10 @@ package dsk_ref_model_pkg;
     return 1'b1;
   endfunction
 
+  function automatic bit flip_flags(int index, int lane, int bit_index);
+    return index == 3 && lane == 1 && bit_index == 18;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Original cell, parity slice included
   // ---------------------------------------------------------------------------
@@ -236,7 +243,7 @@ package dsk_ref_model_pkg;
       if (faults.exists(key))
         failed = faults[key].whole || faults[key].bytes[8*w +: 8] != '0;
       else
-        failed = (sent[key] == SENT_FAILED);
+        failed = (sent[key] != SENT_CLEAN);
       if (start[key] < epoch_cycle || failed)
         return PLANE_FAILED;
       if (mode == MODE_UNSURE)
@@ -428,8 +435,14 @@ package dsk_ref_model_pkg;
       alarm_expect[8 + plane] = 1'b1;
     endfunction
 
+    // Drop of a plane whose LIVE bit reads 1. Drops of an excluded or rejoining plane set
+    // nothing.
+    function void note_drop(int plane);
+      alarm_expect[4 + plane] = 1'b1;
+    endfunction
+
     // -------------------------------------------------------------------------
-    // Repeated frame tag
+    // Repeated frame tag and upstream error record
     // -------------------------------------------------------------------------
 
     localparam int REPEATS = 8;
@@ -440,24 +453,31 @@ package dsk_ref_model_pkg;
     bit           marker_last [PLANES];
     tag_t         previous_tag [PLANES];
     int           repeat_count [PLANES];
+    bit           flag_last [PLANES];
 
     function void clear_repeats();
       for (int p = 0; p < PLANES; p++) begin
         relock_left[p] = 2;
         marker_last[p] = 1'b0;
         repeat_count[p] = 0;
+        flag_last[p] = 1'b0;
       end
     endfunction
 
     // One slice, in order of arrival. Only slices judged while locked are compared, the one
-    // that loses the lock excepted, and a slice whose tag parity fails is passed over.
-    function void note_tag(int plane, tag_t tag, bit tag_ok, bit marker_ok);
+    // that loses the lock excepted, and a slice whose tag parity fails is passed over. The
+    // alarm of a slice that fails on its upstream error flag alone is decided here, against
+    // the flag of the plane's previous slice judged while locked. Every other failed slice
+    // sets its alarm bit where it is sent.
+    function void note_tag(int plane, tag_t tag, bit tag_ok, bit marker_ok, bit flag, bit byte_error);
       if (relock_left[plane] > 0) begin
         relock_left[plane] = (tag_ok && marker_ok) ? relock_left[plane] - 1 : 2;
+        flag_last[plane] = 1'b0;
       end else if (!marker_ok && marker_last[plane]) begin
         relock_left[plane] = 2;
         repeat_count[plane] = 0;
         marker_last[plane] = 1'b0;
+        flag_last[plane] = 1'b0;
       end else begin
         marker_last[plane] = !marker_ok;
         if (tag_ok && tag != previous_tag[plane])
@@ -466,6 +486,9 @@ package dsk_ref_model_pkg;
           repeat_count[plane]++;
         if (repeat_count[plane] == REPEATS)
           alarm_expect[plane] = 1'b1;
+        if (flag && flag_last[plane] && tag_ok && marker_ok && !byte_error)
+          alarm_expect[plane] = 1'b1;
+        flag_last[plane] = flag;
       end
       if (tag_ok)
         previous_tag[plane] = tag;
diff --git a/tb/dsk_tb.sv b/tb/dsk_tb.sv
index 4d400e1..e87d0f2 100644
--- a/tb/dsk_tb.sv
+++ b/tb/dsk_tb.sv
@@ -102,11 +102,13 @@ module dsk_tb;
     ITEM_STRAY
   } item_kind_e;
 
-  // A stray slice may carry one flaw
+  // A stray slice may carry one flaw, or its upstream error flag with or without a marker error
   typedef enum int {
     FLAW_NONE,
     FLAW_TAG_PARITY,
-    FLAW_MARKER
+    FLAW_MARKER,
+    FLAW_UPSTREAM,
+    FLAW_UPSTREAM_MARKER
   } flaw_e;
 
   typedef struct {
@@ -144,6 +146,9 @@ module dsk_tb;
   bit             traffic_on     = 1'b0;
   longint         mute_from [PLANES]       = '{default: 64'h7FFF_FFFF_FFFF_FFFF};
   longint         mute_to [PLANES]         = '{default: 64'h7FFF_FFFF_FFFF_FFFF};
+  longint         stuck_from [PLANES]      = '{default: 64'h7FFF_FFFF_FFFF_FFFF};
+  longint         stuck_to [PLANES]        = '{default: 64'h7FFF_FFFF_FFFF_FFFF};
+  logic [11:0]    stuck_tag [PLANES]       = '{default: '0};
   int             lose_count     = 0;
   bit             lose_seq [longint];
   item_t          plane_queue [PLANES][$];
@@ -197,6 +202,7 @@ module dsk_tb;
   logic [13:0]    irq_mask_shadow = '0;
   realtime        apb_ready_time = 0;
   int             irq_quiet      = 0;
+  int             irq_level      = -1;
 
   // Multi-dimensional state starts cleared
   initial begin
@@ -283,11 +289,16 @@ module dsk_tb;
   endfunction
 
   function automatic sent_e slice_status(int plane, longint seq);
+    sent_e how;
+    how = SENT_CLEAN;
     foreach (flips[i])
-      if (flips[i].plane == plane && flips[i].seq == seq)
-        if (flip_fails(flips[i].index, flips[i].lane, flips[i].bit_index))
+      if (flips[i].plane == plane && flips[i].seq == seq) begin
+        if (flip_flags(flips[i].index, flips[i].lane, flips[i].bit_index))
+          how = SENT_FLAGGED;
+        else if (flip_fails(flips[i].index, flips[i].lane, flips[i].bit_index))
           return SENT_FAILED;
-    return SENT_CLEAN;
+      end
+    return how;
   endfunction
 
   // Next plane word, on lane 0 in cycle at_cycle
@@ -301,6 +312,11 @@ module dsk_tb;
         gen_stray[plane] = (item.kind == ITEM_STRAY);
         gen_tag[plane] = item.tag;
         gen_flaw[plane] = item.flaw;
+        if (item.kind == ITEM_SLICE && item.seq >= stuck_from[plane] && item.seq < stuck_to[plane]) begin
+          gen_stray[plane] = 1'b1;
+          gen_tag[plane] = stuck_tag[plane];
+          gen_flaw[plane] = FLAW_NONE;
+        end
       end else begin
         gen_idle[plane] = item.cycles;
         gen_idle_len[plane] = item.cycles;
@@ -319,8 +335,10 @@ module dsk_tb;
 
       // A stray slice carries its own tag and is not part of any cell
       if (gen_stray[plane]) begin
+        bit flag;
+        flag = (gen_flaw[plane] == FLAW_UPSTREAM || gen_flaw[plane] == FLAW_UPSTREAM_MARKER);
         for (int l = 0; l < LANES; l++)
-          hist[plane][2][l] = lane_word(model.cells[gen_seq[plane]].word[plane][w], l, w, gen_tag[plane], 1'b0);
+          hist[plane][2][l] = lane_word(model.cells[gen_seq[plane]].word[plane][w], l, w, gen_tag[plane], flag);
         hist_word[plane][2] = w;
       end else if (gen_seq[plane] < mute_from[plane] || gen_seq[plane] >= mute_to[plane]) begin
         dsk_cell entry;
@@ -339,7 +357,7 @@ module dsk_tb;
       end
       if (gen_flaw[plane] == FLAW_TAG_PARITY && w == 3)
         hist[plane][2][0][18] ^= 1'b1;
-      if (gen_flaw[plane] == FLAW_MARKER && w == 2)
+      if ((gen_flaw[plane] == FLAW_MARKER || gen_flaw[plane] == FLAW_UPSTREAM_MARKER) && w == 2)
         hist[plane][2][2][19] ^= 1'b1;
       if (hist_word[plane][2] == 0)
         note_tag(plane);
@@ -547,6 +565,8 @@ module dsk_tb;
       irq_quiet++;
     if (irq_check_on && irq_quiet > 8 && irq !== 1'b0)
       fail("irq high while every alarm is masked");
+    if (irq_level >= 0 && irq !== irq_level[0])
+      fail(irq_level[0] ? "irq low while an unmasked alarm is held" : "irq high while no unmasked alarm is set");
   end
 
   // ===========================================================================
@@ -833,6 +853,13 @@ module dsk_tb;
       fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, addr, data, expected, mask));
   endtask
 
+  // irq after the alarms and the mask have settled, through its synchronizer
+  task automatic irq_expect(bit level, string name);
+    pclk_cycles(4);
+    if (irq !== level)
+      fail($sformatf("irq reads %b %s", irq, name));
+  endtask
+
   // Register content against the model, after the output has drained
   task automatic check_registers(logic [7:0] live);
     logic [31:0] data;
@@ -975,13 +1002,13 @@ module dsk_tb;
     wait_output(start_seq + 16);
     reg_expect(REG_LIVE, 32'h0F, "LIVE with plane 0 early by WINDOW slices");
 
-    // Seven slices more: plane 0 is excluded, not the three others, and its table fills
+    // Seven slices more: plane 0 is excluded, not the three others, and its table fills. Its
+    // drops come while it is excluded or rejoining and set no ALARM bit.
     start_seq = model.next_seq;
     for (int p = 1; p < PLANES; p++)
       push_idle(p, 4 * 7);
     model.set_mode(0, start_seq, MODE_EXCLUDED);
     model.note_exclusion(0);
-    model.alarm_expect[4] = 1'b1;
     wait_output(start_seq + 30);
     if (model.skipped != 1)
       fail($sformatf("%0d cells skipped at the acquisition, expected 1", model.skipped));
@@ -1130,16 +1157,31 @@ module dsk_tb;
     wait_output(start_seq - 1);
     reg_write(REG_CTRL, 32'h1);
     reg_expect(REG_STATUS, 32'h0010_0000, "STATUS acquiring with the live planes silent", 32'h0011_0000);
+
+    // Drops while plane 1 is excluded and then rejoining set no bit, with the drop bits unmasked
+    reg_write(REG_IRQMASK, 32'h00F0);
+    irq_level = 0;
+    clk_cycles(4 * (ENTRIES + 8));
+    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits with plane 1 excluded and dropping", 32'h00F0);
     reg_write(REG_LIVE, 32'h0F);
     clk_cycles(4 * (ENTRIES + 8));
     reg_expect(REG_LIVE, 32'h2D, "LIVE with plane 1 rejoining beside silent planes");
+    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits with plane 1 rejoining and dropping", 32'h00F0);
+    irq_level = -1;
+
+    // Alone, plane 1 joins at once with a full table, which its flush clears two edges later.
+    // At full rate one of its slices evicts within the four edges from the one before the
+    // join to that clear, and the drop comes while LIVE bit 1 reads 1.
     reg_write(REG_LIVE, 32'h02);
     model.set_mode(1, start_seq, MODE_LIVE);
-    model.alarm_expect[5] = 1'b1;
+    model.note_drop(1);
     wait_cells(16);
     reg_expect(REG_LIVE, 32'h02, "LIVE with plane 1 the only live plane");
     if (err_cells < 16)
       fail("cells with one live plane were sent without cell_err");
+    reg_expect(REG_ALARM, 32'h0020, "ALARM drop bits after plane 1 joined with a full table", 32'h00F0);
+    irq_expect(1'b1, "with the drop bit of a live plane set and unmasked");
+    reg_write(REG_IRQMASK, 32'h0);
 
     // Every plane back
     reg_write(REG_LIVE, 32'h0F);
@@ -1564,7 +1606,7 @@ module dsk_tb;
         end
         1: begin
           apb_access(1'b0, REG_ID, 32'h0, 1'b0, data, err);
-          if (!err && data !== ID_VALUE)
+          if (!err && data !== ID_EXPECTED)
             fail($sformatf("ID reads %08h in the first access after the core reset", data));
         end
         2: begin
@@ -1727,7 +1769,7 @@ module dsk_tb;
     repeat (3) @(negedge pclk);
     presetn = 1'b1;
     apb_access(1'b0, REG_ID, 32'h0, 1'b1, data, err);
-    if (err || data !== ID_VALUE)
+    if (err || data !== ID_EXPECTED)
       fail($sformatf("first read after the APB reset gives %08h with pslverr %0d", data, err));
 
     // Reset during a register write, at several points of the access
@@ -1757,7 +1799,7 @@ module dsk_tb;
         fail($sformatf("IRQ_MASK reads %08h after an APB reset in a write, expected %08h or %08h",
                        data, mask_now, value));
       mask_now = data;
-      reg_expect(REG_ID, ID_VALUE, "ID after an APB reset in a write");
+      reg_expect(REG_ID, ID_EXPECTED, "ID after an APB reset in a write");
       reg_write(REG_IRQMASK, 32'h0200 + 32'(delay));
       mask_now = 32'h0200 + 32'(delay);
       reg_expect(REG_IRQMASK, mask_now, "IRQ_MASK written after an APB reset in a write");
@@ -1799,7 +1841,7 @@ module dsk_tb;
     power_on_reset();
 
     // Reset values
-    reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(REG_ID, ID_EXPECTED, "ID");
     reg_expect(REG_CTRL, 32'h0, "CTRL");
     reg_expect(REG_LIVE, 32'h0F, "LIVE");
     reg_expect(REG_STATUS, 32'h0, "STATUS", 32'h0001_0FFF);
@@ -1819,7 +1861,7 @@ module dsk_tb;
 
     // Access types
     reg_write(REG_ID, 32'h0);
-    reg_expect(REG_ID, ID_VALUE, "ID after a write");
+    reg_expect(REG_ID, ID_EXPECTED, "ID after a write");
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_expect(REG_STATUS, 32'h0, "STATUS after a write", 32'h0001_0FFF);
     reg_write(REG_CELLS, 32'h1234_5678);
@@ -1834,7 +1876,7 @@ module dsk_tb;
     reg_expect(REG_IRQMASK, 32'h2A5A, "IRQ_MASK pattern");
     reg_write(12'h016, 32'h0155);
     reg_expect(REG_IRQMASK, 32'h0155, "IRQ_MASK written at offset 016");
-    reg_expect(12'h003, ID_VALUE, "ID read at offset 003");
+    reg_expect(12'h003, ID_EXPECTED, "ID read at offset 003");
     reg_write(REG_IRQMASK, 32'h0);
     reg_write(REG_CTRL, 32'h0);
     reg_expect(REG_CTRL, 32'h0, "CTRL after a write of 0");
@@ -1927,7 +1969,7 @@ module dsk_tb;
     if (model.skipped == 0)
       fail("no cell skipped by a resync");
 
-    // Every plane excluded: the tables fill and drop
+    // Every plane excluded: the tables fill and drop, which sets no drop bit
     for (int p = 0; p < PLANES; p++)
       model.set_mode(p, model.last_seq + 1, MODE_UNSURE);
     reg_write(REG_LIVE, 32'h00);
@@ -1940,8 +1982,7 @@ module dsk_tb;
         fail("cells sent with no live plane");
     end
     reg_expect(REG_LIVE, 32'h00, "LIVE with every plane excluded");
-    model.alarm_expect[7:4] = 4'hF;
-    reg_expect(REG_ALARM, 32'h00F0, "ALARM drops with every plane excluded", 32'h00F0);
+    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits with every plane excluded", 32'h00F0);
     reg_write(REG_LIVE, 32'h0F);
     for (int p = 0; p < PLANES; p++)
       model.set_mode(p, sent_seq[p] + 2, MODE_LIVE);
@@ -1971,7 +2012,8 @@ module dsk_tb;
     reg_write(REG_IRQMASK, 32'h0);
   endtask
 
-  // Full tables beside an idle source. Only the word 0 of a new slice evicts.
+  // Full tables beside an idle source, every plane excluded and its drop bit unmasked. The
+  // slice that evicts sets no drop bit, and irq stays low.
   task automatic test_table_full();
     quiesce();
     core_reset_assert();
@@ -1982,6 +2024,8 @@ module dsk_tb;
     // Nothing prunes or reads with every plane excluded. Two slices lock and the next ENTRIES
     // fill the table.
     reg_write(REG_LIVE, 32'h00);
+    reg_write(REG_IRQMASK, 32'h00F0);
+    irq_level = 0;
     queue_cells(2 + ENTRIES);
     while (!source_idle())
       @(posedge clk);
@@ -1993,8 +2037,10 @@ module dsk_tb;
     while (!source_idle())
       @(posedge clk);
     clk_cycles(8);
-    model.alarm_expect[7:4] = 4'hF;
-    reg_expect(REG_ALARM, 32'h00F0, "ALARM drop bits after one slice more on full tables", 32'h00F0);
+    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits after one slice more on full excluded tables", 32'h00F0);
+    irq_expect(1'b0, "after drops of excluded planes");
+    irq_level = -1;
+    reg_write(REG_IRQMASK, 32'h0);
 
     core_reset_assert();
     clk_cycles(6);
@@ -2320,26 +2366,34 @@ module dsk_tb;
     logic [11:0] tag;
     bit          parity_flip;
     bit          marker_ok;
+    bit          flag;
+    bit          byte_error;
     tag = gen_stray[plane] ? gen_tag[plane] : tag_of(gen_seq[plane]);
     parity_flip = (gen_flaw[plane] == FLAW_TAG_PARITY);
-    marker_ok = (gen_flaw[plane] != FLAW_MARKER);
+    marker_ok = (gen_flaw[plane] != FLAW_MARKER && gen_flaw[plane] != FLAW_UPSTREAM_MARKER);
+    flag = (gen_flaw[plane] == FLAW_UPSTREAM || gen_flaw[plane] == FLAW_UPSTREAM_MARKER);
+    byte_error = 1'b0;
     foreach (flips[i])
       if (!gen_stray[plane] && flips[i].plane == plane && flips[i].seq == gen_seq[plane]) begin
         if (flips[i].bit_index == 19)
           marker_ok = 1'b0;
+        if (flips[i].bit_index < 18)
+          byte_error = 1'b1;
         if (flips[i].bit_index == 18 && flips[i].index < 3) begin
           tag[4*flips[i].index + flips[i].lane] ^= 1'b1;
           parity_flip ^= 1'b1;
         end
         if (flips[i].bit_index == 18 && flips[i].index == 3 && flips[i].lane == 0)
           parity_flip ^= 1'b1;
+        if (flip_flags(flips[i].index, flips[i].lane, flips[i].bit_index))
+          flag ^= 1'b1;
       end
     if (gen_stray[plane] && plane == 0)
       strays_sent++;
-    if (gen_flaw[plane] != FLAW_NONE)
+    if (gen_flaw[plane] != FLAW_NONE && gen_flaw[plane] != FLAW_UPSTREAM)
       model.alarm_expect[plane] = 1'b1;
     if (rst_n === 1'b1)
-      model.note_tag(plane, tag, !parity_flip, marker_ok);
+      model.note_tag(plane, tag, !parity_flip, marker_ok, flag, byte_error);
   endfunction
 
   // Stray slices on every plane ahead of a queued slice, with the tag of the slice before it
@@ -2382,12 +2436,13 @@ module dsk_tb;
     tag_t   other;
     reg_write(REG_ALARM, 32'h3FFF);
 
-    // Pulses for failed slices, one plane after another, never read as a repeated tag
+    // Pulses for failed slices, never read as a repeated tag. Each plane in turn flags 16
+    // slices in a row, the last 15 of which pulse alarm four cycles apart.
     traffic_on = 1'b1;
     wait_cells(4);
     seq = model.next_seq + 2;
     for (int k = 0; k < 64; k++)
-      flip(k % PLANES, seq + k, 3, 1, 18);
+      flip(k / 16, seq + k, 3, 1, 18);
     wait_generated(seq);
     for (int k = 0; k < 12; k++)
       reg_expect(REG_STATUS, 32'h0, "STATUS during a stream of failed slices", 32'h0F00_0000);
@@ -2509,6 +2564,238 @@ module dsk_tb;
     reg_expect(REG_ALARM, 32'h0, "ALARM after a core reset within a run of repeats", 32'hF);
   endtask
 
+  // Plane 2 repeats its frame tag until the controller excludes it at the lead level. Its
+  // slice alarm bit stays set through the exclusion and a clear, and irq stays high until the
+  // tag moves on.
+  task automatic test_repeat_exclusion();
+    longint seq;
+    core_reset_assert();
+    clk_cycles(6);
+    core_reset_release();
+    latency_expect(0, 13, 13);
+    traffic_on = 1'b1;
+    wait_cells(8);
+    reg_write(REG_IRQMASK, 32'h0004);
+
+    // Plane 2 sends the tag before seq in place of each of its slices
+    seq = model.next_seq + 2;
+    stuck_tag[2] = tag_of(seq - 1);
+    stuck_from[2] = seq;
+    model.set_mode(2, seq, MODE_EXCLUDED);
+    model.note_exclusion(2);
+    latency_expect(seq, -1, -1);
+    wait_generated(seq + 12);
+    clk_cycles(16);
+    reg_expect(REG_STATUS, 32'h0400_0000, "STATUS tag repeat bits with plane 2 repeating", 32'h0F00_0000);
+    irq_expect(1'b1, "with plane 2 repeating and its slice alarm unmasked");
+    irq_level = 1;
+
+    // The release waits until the other planes lead
+    wait_output(seq, 4 * ENTRIES + 400);
+    reg_expect(REG_LIVE, 32'h0B, "LIVE after plane 2 repeated its tag up to the lead level");
+    reg_expect(REG_ALARM, 32'h0404, "ALARM with plane 2 repeating and excluded", 32'h0F0F);
+    reg_write(REG_ALARM, 32'h0004);
+    reg_expect(REG_ALARM, 32'h0004, "ALARM after a clear of plane 2 while it repeats", 32'h000F);
+    wait_cells(24);
+    reg_expect(REG_ALARM, 32'h0004, "ALARM of plane 2 while it repeats after the clear", 32'h000F);
+    reg_expect(REG_STATUS, 32'h0400_0000, "STATUS tag repeat bits with plane 2 excluded", 32'h0F00_0000);
+    irq_level = -1;
+
+    // A new tag ends the run, and the bit can then be cleared
+    stuck_to[2] = model.next_seq;
+    while (sent_seq[2] < stuck_to[2])
+      @(posedge clk);
+    clk_cycles(16);
+    reg_write(REG_ALARM, 32'h0004);
+    reg_expect(REG_ALARM, 32'h0, "ALARM of plane 2 cleared once its tag moved on", 32'h000F);
+    reg_expect(REG_STATUS, 32'h0, "STATUS tag repeat bits once the tag of plane 2 moved on", 32'h0F00_0000);
+    irq_expect(1'b0, "once the slice alarm of plane 2 was cleared");
+    stuck_from[2] = 64'h7FFF_FFFF_FFFF_FFFF;
+    quiesce();
+    check_registers(8'h0B);
+
+    // Rejoin with the source stopped, then traffic again
+    reg_write(REG_LIVE, 32'h0F);
+    model.set_mode(2, model.next_seq, MODE_UNSURE);
+    model.set_mode(2, model.next_seq + 2, MODE_LIVE);
+    latency_expect(model.next_seq, 13, 13);
+    traffic_on = 1'b1;
+    wait_cells(12);
+    reg_expect(REG_LIVE, 32'h0F, "LIVE after plane 2 rejoined");
+    quiesce();
+    check_registers(8'h0F);
+    reg_write(REG_IRQMASK, 32'h0);
+  endtask
+
+  // ===========================================================================
+  // Upstream error flag
+  // ===========================================================================
+
+  // One cell with the source otherwise stopped, its flips placed beforehand. The slice alarm
+  // bits it leaves are checked with irq, then cleared.
+  task automatic alarm_cell(logic [3:0] expected, string name);
+    longint seq;
+    seq = model.next_seq;
+    queue_cells(1);
+    wait_output(seq);
+    reg_expect(REG_ALARM, 32'(expected), name, 32'h000F);
+    irq_expect(expected != '0, name);
+    reg_write(REG_ALARM, 32'h000F);
+  endtask
+
+  // The same with errors on one plane
+  task automatic flag_cell(int plane, bit flag, bit byte_error, bit marker_error, logic [3:0] expected,
+                           string name);
+    longint seq;
+    seq = model.next_seq;
+    if (flag)
+      flip(plane, seq, 3, 1, 18);
+    if (byte_error)
+      flip(plane, seq, 1, plane, 3 + plane);
+    if (marker_error)
+      flip(plane, seq, 2, (plane + 1) % LANES, 19);
+    alarm_cell(expected, name);
+  endtask
+
+  // The flag alone raises alarm only on a second flagged slice, idle words between them. With
+  // another error it raises alarm at once and loads the record all the same. A resync flush
+  // leaves the record as it is.
+  task automatic test_upstream_flag();
+    longint seq;
+    quiesce();
+    reg_write(REG_ALARM, 32'h3FFF);
+    reg_write(REG_IRQMASK, 32'h000F);
+    latency_expect(model.next_seq, 13, 13);
+
+    // An error in one word alone raises alarm, on every plane in every word. A clean cell
+    // follows each cell of marker errors, because two in a row would lose the lock.
+    for (int k = 0; k < 4; k++) begin
+      seq = model.next_seq;
+      for (int p = 0; p < PLANES; p++)
+        byte_flip(p, seq, (p + k) % 4, (2 * p + k) % 8, k[0]);
+      alarm_cell(4'hF, $sformatf("ALARM after byte parity errors in one word of each plane, round %0d", k));
+    end
+    for (int k = 0; k < 4; k++) begin
+      seq = model.next_seq;
+      for (int p = 0; p < PLANES; p++) begin
+        int w;
+        w = (p + k) % 4;
+        flip(p, seq, w, (w == 0) ? 1 + (p + k) % 3 : (p + k) % LANES, 19);
+      end
+      alarm_cell(4'hF, $sformatf("ALARM after marker errors in one word of each plane, round %0d", k));
+      alarm_cell(4'h0, "ALARM after a slice without errors");
+    end
+
+    // A first flagged slice raises no alarm but still fails, so a byte parity error of the
+    // next plane in the same word leaves that word with cell_err
+    for (int p = 0; p < PLANES; p++) begin
+      seq = model.next_seq;
+      flip(p, seq, 3, 1, 18);
+      byte_flip((p + 1) % PLANES, seq, p, 2 * p + 1, 1'b0);
+      alarm_cell(4'(1 << ((p + 1) % PLANES)), $sformatf("ALARM after a first flagged slice on plane %0d", p));
+      if (err_words[seq] !== 4'(1 << p))
+        fail($sformatf("cell tag %03h: cell_err on words %4b with plane %0d flagged and a byte error in word %0d",
+                       tag_of(seq), err_words[seq], p, p));
+    end
+
+    // The flag once and twice, alone and behind other errors
+    flag_cell(1, 1'b1, 1'b0, 1'b0, 4'h0, "ALARM after one flagged slice on plane 1");
+    flag_cell(1, 1'b1, 1'b0, 1'b0, 4'h2, "ALARM after a second flagged slice on plane 1");
+    flag_cell(1, 1'b0, 1'b0, 1'b0, 4'h0, "ALARM after a slice without errors");
+    flag_cell(2, 1'b1, 1'b1, 1'b0, 4'h4, "ALARM after a flagged slice with a byte parity error on plane 2");
+    flag_cell(2, 1'b1, 1'b0, 1'b0, 4'h4, "ALARM after a flagged slice behind one with a byte parity error");
+    flag_cell(0, 1'b1, 1'b0, 1'b1, 4'h1, "ALARM after a flagged slice with a marker error on plane 0");
+    flag_cell(0, 1'b1, 1'b0, 1'b0, 4'h1, "ALARM after a flagged slice behind one with a marker error");
+    flag_cell(0, 1'b0, 1'b0, 1'b0, 4'h0, "ALARM after a slice without errors");
+    flag_cell(3, 1'b1, 1'b0, 1'b0, 4'h0, "ALARM after one flagged slice on plane 3");
+
+    // The acquisition after the resync takes the flagged slice as its head and skips it
+    seq = model.next_seq;
+    reg_write(REG_CTRL, 32'h1);
+    reg_expect(REG_STATUS, 32'h0010_0000, "STATUS acquiring after a resync", 32'h0011_0000);
+    flip(3, seq, 3, 1, 18);
+    queue_cells(2);
+    wait_output(seq + 1);
+    reg_expect(REG_ALARM, 32'h0008, "ALARM after a flagged slice behind a resync flush", 32'h000F);
+    irq_expect(1'b1, "after a flagged slice behind a resync flush");
+    reg_write(REG_ALARM, 32'h000F);
+    reg_write(REG_IRQMASK, 32'h0);
+    quiesce();
+    check_registers(8'h0F);
+  endtask
+
+  // Flagged strays on every plane: one, two with marker errors that lose the lock, two that
+  // lock again and, after idle words, one more. The loss of lock and the unlocked slices
+  // leave the record clear, so the last stray raises no alarm.
+  task automatic test_upstream_lock_loss();
+    longint      seq;
+    logic [11:0] tag;
+    reg_write(REG_ALARM, 32'h3FFF);
+    reg_write(REG_IRQMASK, 32'h000F);
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq - 2;
+    tag = tag_of(seq);
+    strays_sent = 0;
+    repeat_before(seq + 1, 1, FLAW_UPSTREAM, tag - 12'd1);
+    repeat_before(seq + 1, 1, FLAW_UPSTREAM_MARKER, tag - 12'd2);
+    repeat_before(seq + 1, 1, FLAW_UPSTREAM_MARKER, tag - 12'd3);
+    repeat_before(seq + 1, 1, FLAW_UPSTREAM, tag - 12'd4);
+    repeat_before(seq + 1, 1, FLAW_UPSTREAM, tag - 12'd5);
+    idle_before(seq + 1, 120);
+    repeat_before(seq + 1, 1, FLAW_UPSTREAM, tag - 12'd6);
+
+    // Clear the alarms of the two marker errors in the idle words
+    wait_strays(5);
+    clk_cycles(12);
+    reg_write(REG_ALARM, 32'h000F);
+    reg_expect(REG_ALARM, 32'h0, "ALARM cleared after the loss of lock", 32'h000F);
+    wait_output(seq + 2);
+    reg_expect(REG_ALARM, 32'h0, "ALARM after flagged slices on either side of a loss of lock", 32'h000F);
+    irq_expect(1'b0, "after flagged slices on either side of a loss of lock");
+    reg_write(REG_IRQMASK, 32'h0);
+    quiesce();
+    check_registers(8'h0F);
+  endtask
+
+  // A core reset clears the record: a flagged slice on every plane before it, and after the
+  // lock the first stored slice flagged too. The slice after that raises alarm on its flag.
+  task automatic test_upstream_reset();
+    longint seq;
+    quiesce();
+    seq = model.next_seq;
+    for (int p = 0; p < PLANES; p++)
+      flip(p, seq, 3, 1, 18);
+    queue_cells(1);
+    wait_output(seq);
+
+    // Aligned lanes, so that the first measurement after the reset keeps the offsets
+    core_reset_assert();
+    for (int p = 0; p < PLANES; p++)
+      set_offsets(p, 0, 0, 0);
+    clk_cycles(6);
+    core_reset_release();
+    latency_expect(0, 13, 13);
+    clk_cycles(12);
+
+    // Two slices lock, the acquisition takes the third and skips it
+    seq = model.next_seq;
+    for (int p = 0; p < PLANES; p++) begin
+      flip(p, seq + 2, 3, 1, 18);
+      flip(p, seq + 3, 3, 1, 18);
+    end
+    queue_cells(3);
+    while (!source_idle())
+      @(posedge clk);
+    clk_cycles(32);
+    reg_expect(REG_ALARM, 32'h0, "ALARM after the first flagged slice stored after a core reset", 32'h000F);
+    queue_cells(1);
+    wait_output(seq + 3);
+    reg_expect(REG_ALARM, 32'h000F, "ALARM after the second flagged slice stored after a core reset", 32'h000F);
+    quiesce();
+    check_registers(8'h0F);
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -2523,7 +2810,10 @@ module dsk_tb;
     case (test_name)
       "workload":    test_workload();
       "lanes":       test_lanes();
-      "window":      test_window();
+      "window":      begin
+        test_window();
+        test_repeat_exclusion();
+      end
       "early":       test_early();
       "rejoin":      test_rejoin();
       "faults":      test_faults();
@@ -2532,6 +2822,7 @@ module dsk_tb;
         test_core_reset();
         test_reset_pulse();
         test_repeat_reset();
+        test_upstream_reset();
       end
       "apb_reset":   test_apb_reset();
       "registers":   begin
@@ -2542,6 +2833,7 @@ module dsk_tb;
       "lock_loss":   begin
         test_lock_loss();
         test_repeat_lock_loss();
+        test_upstream_lock_loss();
       end
 
       // The errors run also takes the word status cases, because sign-off allows twelve
@@ -2550,6 +2842,7 @@ module dsk_tb;
         test_errors();
         word_status_cases();
         test_repeat_counts();
+        test_upstream_flag();
       end
 
       default:       fail($sformatf("unknown test %s", test_name));
