# -----------------------------------------------------------------------------
# repeat_tag_bench.patch
# Reference model and bench runs of the repeated frame tag
# -----------------------------------------------------------------------------

diff --git a/model/dsk_ref_model.sv b/model/dsk_ref_model.sv
index 4aeddb4..05c075f 100644
--- a/model/dsk_ref_model.sv
+++ b/model/dsk_ref_model.sv
@@ -146,6 +146,7 @@ package dsk_ref_model_pkg;
       alarm_expect = '0;
       for (int p = 0; p < PLANES; p++)
         steps[p].delete();
+      clear_repeats();
       epoch_cycle = cycle;
     endfunction
 
@@ -419,6 +420,7 @@ package dsk_ref_model_pkg;
     // ALARM bits cleared by a write of ones
     function void clear_alarm(logic [13:0] bits);
       alarm_expect &= ~bits;
+      alarm_expect[PLANES-1:0] |= repeating();
     endfunction
 
     function void note_exclusion(int plane);
@@ -426,6 +428,54 @@ package dsk_ref_model_pkg;
       alarm_expect[8 + plane] = 1'b1;
     endfunction
 
+    // -------------------------------------------------------------------------
+    // Repeated frame tag
+    // -------------------------------------------------------------------------
+
+    localparam int REPEATS = 8;
+
+    // Lock of each plane as the slices sent give it. A relock that a change of lane offsets
+    // delays is not modelled.
+    int           relock_left [PLANES];
+    bit           marker_last [PLANES];
+    tag_t         previous_tag [PLANES];
+    int           repeat_count [PLANES];
+
+    function void clear_repeats();
+      for (int p = 0; p < PLANES; p++) begin
+        relock_left[p] = 2;
+        marker_last[p] = 1'b0;
+        repeat_count[p] = 0;
+      end
+    endfunction
+
+    // One slice, in order of arrival. Only slices judged while locked are compared, the one
+    // that loses the lock excepted, and a slice whose tag parity fails is passed over.
+    function void note_tag(int plane, tag_t tag, bit tag_ok, bit marker_ok);
+      if (relock_left[plane] > 0) begin
+        relock_left[plane] = (tag_ok && marker_ok) ? relock_left[plane] - 1 : 2;
+      end else if (!marker_ok && marker_last[plane]) begin
+        relock_left[plane] = 2;
+        repeat_count[plane] = 0;
+        marker_last[plane] = 1'b0;
+      end else begin
+        marker_last[plane] = !marker_ok;
+        if (tag_ok && tag != previous_tag[plane])
+          repeat_count[plane] = 0;
+        else if (tag_ok && repeat_count[plane] < REPEATS)
+          repeat_count[plane]++;
+        if (repeat_count[plane] == REPEATS)
+          alarm_expect[plane] = 1'b1;
+      end
+      if (tag_ok)
+        previous_tag[plane] = tag;
+    endfunction
+
+    function logic [PLANES-1:0] repeating();
+      for (int p = 0; p < PLANES; p++)
+        repeating[p] = (repeat_count[p] == REPEATS);
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/dsk_tb.sv b/tb/dsk_tb.sv
index 6664b13..4d400e1 100644
--- a/tb/dsk_tb.sv
+++ b/tb/dsk_tb.sv
@@ -102,6 +102,13 @@ module dsk_tb;
     ITEM_STRAY
   } item_kind_e;
 
+  // A stray slice may carry one flaw
+  typedef enum int {
+    FLAW_NONE,
+    FLAW_TAG_PARITY,
+    FLAW_MARKER
+  } flaw_e;
+
   typedef struct {
     item_kind_e  kind;
     longint      seq;
@@ -109,6 +116,7 @@ module dsk_tb;
     int          mark_at;
     int          mark_lane;
     logic [11:0] tag;
+    flaw_e       flaw;
   } item_t;
 
   typedef struct {
@@ -152,6 +160,8 @@ module dsk_tb;
   int             gen_mark_lane [PLANES]   = '{default: 0};
   bit             gen_stray [PLANES]       = '{default: 1'b0};
   logic [11:0]    gen_tag [PLANES]         = '{default: '0};
+  flaw_e          gen_flaw [PLANES]        = '{default: FLAW_NONE};
+  int             strays_sent    = 0;
   logic [19:0]    hist [PLANES][3][LANES];
   int             hist_word [PLANES][3];
   int             word_now [PLANES]        = '{default: -1};
@@ -290,6 +300,7 @@ module dsk_tb;
         gen_seq[plane] = item.seq;
         gen_stray[plane] = (item.kind == ITEM_STRAY);
         gen_tag[plane] = item.tag;
+        gen_flaw[plane] = item.flaw;
       end else begin
         gen_idle[plane] = item.cycles;
         gen_idle_len[plane] = item.cycles;
@@ -326,6 +337,12 @@ module dsk_tb;
           sent_cycle[plane] = at_cycle;
         end
       end
+      if (gen_flaw[plane] == FLAW_TAG_PARITY && w == 3)
+        hist[plane][2][0][18] ^= 1'b1;
+      if (gen_flaw[plane] == FLAW_MARKER && w == 2)
+        hist[plane][2][2][19] ^= 1'b1;
+      if (hist_word[plane][2] == 0)
+        note_tag(plane);
       gen_word[plane] = (w == 3) ? -1 : w + 1;
     end else if (gen_idle[plane] > 0) begin
       if (gen_idle_len[plane] - gen_idle[plane] == gen_mark_at[plane])
@@ -608,6 +625,23 @@ module dsk_tb;
       push_idle(p, cycles);
   endfunction
 
+  // Slices of new cells on every plane, with the source otherwise stopped
+  function automatic void queue_cells(int count);
+    repeat (count) begin
+      dsk_cell entry;
+      entry = model.new_cell();
+      for (int p = 0; p < PLANES; p++) begin
+        item_t item;
+        item.kind = ITEM_SLICE;
+        item.seq = entry.seq;
+        item.cycles = 4;
+        item.mark_at = -1;
+        item.mark_lane = 0;
+        plane_queue[p].push_back(item);
+      end
+    end
+  endfunction
+
   // Idle words on every plane ahead of a queued slice, the last one with an optional stray marker
   function automatic void idle_before(longint seq, int cycles, int mark_plane = -1, int mark_lane = 0);
     for (int p = 0; p < PLANES; p++) begin
@@ -812,7 +846,7 @@ module dsk_tb;
     reg_expect(REG_ALARM, 32'(model.alarm_expect), "ALARM");
     reg_expect(REG_LIVE, 32'(live), "LIVE");
     if (model.have_last)
-      reg_expect(REG_STATUS, {11'b0, 1'b0, 3'b0, 1'b1, 4'b0, 12'(model.last_tag + 12'd1)}, "STATUS");
+      reg_expect(REG_STATUS, {4'b0, model.repeating(), 3'b0, 1'b0, 3'b0, 1'b1, 4'b0, 12'(model.last_tag + 12'd1)}, "STATUS");
   endtask
 
   // ===========================================================================
@@ -1618,6 +1652,46 @@ module dsk_tb;
     test_mode = 1'b0;
   endtask
 
+  // Core reset pulses between two clock edges, one in each cycle of a LIVE write, in both
+  // modes. A write answered with pslverr must leave LIVE at its reset value, and so must a
+  // pulse that lands just after the core has taken the write. Only in test mode does the
+  // pulse reach the registers without the synchronizer's two edges.
+  task automatic test_reset_pulse();
+    quiesce();
+    for (int mode = 0; mode < 2; mode++)
+      for (int delay = 0; delay < 12; delay++) begin
+        logic [31:0] data;
+        logic [31:0] live;
+        bit          err;
+        test_mode = mode[0];
+        fork
+          apb_access(1'b1, REG_LIVE, 32'h07, 1'b0, data, err);
+          begin
+            @(negedge pclk);
+            repeat (delay) @(posedge clk);
+            #1;
+            rst_n = 1'b0;
+            core_reset_hit = 1'b1;
+            model.restart(cyc);
+            #1;
+            rst_n = 1'b1;
+            model.set_epoch(cyc);
+          end
+        join
+        clk_cycles(12);
+        reg_read(REG_LIVE, live);
+        if (live !== 32'h0F && (err || live !== 32'h07))
+          fail($sformatf("LIVE reads %08h after a write of 07 with pslverr %0d and a reset pulse %0d cycles in (test_mode %0d)",
+                         live, err, delay, mode));
+
+        core_reset_assert();
+        clk_cycles(6);
+        core_reset_release();
+        clk_cycles(12);
+      end
+    test_mode = 1'b0;
+  endtask
+
   // APB reset alone in mid-traffic, and during a register write
   task automatic test_apb_reset();
     logic [31:0] data;
@@ -1897,6 +1971,41 @@ module dsk_tb;
     reg_write(REG_IRQMASK, 32'h0);
   endtask
 
+  // Full tables beside an idle source. Only the word 0 of a new slice evicts.
+  task automatic test_table_full();
+    quiesce();
+    core_reset_assert();
+    clk_cycles(6);
+    core_reset_release();
+    clk_cycles(12);
+
+    // Nothing prunes or reads with every plane excluded. Two slices lock and the next ENTRIES
+    // fill the table.
+    reg_write(REG_LIVE, 32'h00);
+    queue_cells(2 + ENTRIES);
+    while (!source_idle())
+      @(posedge clk);
+    clk_cycles(32);
+    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits with full tables and an idle source", 32'h00F0);
+
+    // One slice more evicts on every plane
+    queue_cells(1);
+    while (!source_idle())
+      @(posedge clk);
+    clk_cycles(8);
+    model.alarm_expect[7:4] = 4'hF;
+    reg_expect(REG_ALARM, 32'h00F0, "ALARM drop bits after one slice more on full tables", 32'h00F0);
+
+    core_reset_assert();
+    clk_cycles(6);
+    core_reset_release();
+    latency_expect(0, 13, 13);
+    traffic_on = 1'b1;
+    wait_cells(12);
+    quiesce();
+    check_registers(8'h0F);
+  endtask
+
   // Silent plane at the end of reset, planes locking at different times, lock counting
   task automatic test_acquire();
     power_on_reset();
@@ -2202,6 +2311,204 @@ module dsk_tb;
     check_registers(8'h0F);
   endtask
 
+  // ===========================================================================
+  // Repeated frame tag
+  // ===========================================================================
+
+  // Tag and lock events of a slice as its plane's checker will see them
+  function automatic void note_tag(int plane);
+    logic [11:0] tag;
+    bit          parity_flip;
+    bit          marker_ok;
+    tag = gen_stray[plane] ? gen_tag[plane] : tag_of(gen_seq[plane]);
+    parity_flip = (gen_flaw[plane] == FLAW_TAG_PARITY);
+    marker_ok = (gen_flaw[plane] != FLAW_MARKER);
+    foreach (flips[i])
+      if (!gen_stray[plane] && flips[i].plane == plane && flips[i].seq == gen_seq[plane]) begin
+        if (flips[i].bit_index == 19)
+          marker_ok = 1'b0;
+        if (flips[i].bit_index == 18 && flips[i].index < 3) begin
+          tag[4*flips[i].index + flips[i].lane] ^= 1'b1;
+          parity_flip ^= 1'b1;
+        end
+        if (flips[i].bit_index == 18 && flips[i].index == 3 && flips[i].lane == 0)
+          parity_flip ^= 1'b1;
+      end
+    if (gen_stray[plane] && plane == 0)
+      strays_sent++;
+    if (gen_flaw[plane] != FLAW_NONE)
+      model.alarm_expect[plane] = 1'b1;
+    if (rst_n === 1'b1)
+      model.note_tag(plane, tag, !parity_flip, marker_ok);
+  endfunction
+
+  // Stray slices on every plane ahead of a queued slice, with the tag of the slice before it
+  // unless another is given
+  function automatic void repeat_before(longint seq, int count, flaw_e flaw = FLAW_NONE, int tag = -1);
+    for (int p = 0; p < PLANES; p++) begin
+      int place;
+      place = -1;
+      foreach (plane_queue[p][i])
+        if (place < 0 && plane_queue[p][i].kind == ITEM_SLICE && plane_queue[p][i].seq == seq)
+          place = i;
+      if (place < 0) begin
+        fail($sformatf("slice of tag %03h is no longer queued on plane %0d", tag_of(seq), p));
+        return;
+      end
+      for (int k = 0; k < count; k++) begin
+        item_t item;
+        item.kind = ITEM_STRAY;
+        item.seq = seq;
+        item.cycles = 4;
+        item.mark_at = -1;
+        item.mark_lane = 0;
+        item.tag = (tag < 0) ? tag_of(seq - 1) : 12'(tag);
+        item.flaw = flaw;
+        plane_queue[p].insert(place + k, item);
+      end
+    end
+  endfunction
+
+  task automatic wait_strays(int count);
+    while (strays_sent < count)
+      @(posedge clk);
+  endtask
+
+  // Failed slices, seven and eight repeats, a run broken by a good slice, a tag parity
+  // failure within a run, and the flag over a long run
+  task automatic test_repeat_counts();
+    longint seq;
+    tag_t   raised;
+    tag_t   other;
+    reg_write(REG_ALARM, 32'h3FFF);
+
+    // Pulses for failed slices, one plane after another, never read as a repeated tag
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq + 2;
+    for (int k = 0; k < 64; k++)
+      flip(k % PLANES, seq + k, 3, 1, 18);
+    wait_generated(seq);
+    for (int k = 0; k < 12; k++)
+      reg_expect(REG_STATUS, 32'h0, "STATUS during a stream of failed slices", 32'h0F00_0000);
+    wait_output(seq + 64);
+    quiesce();
+    check_registers(8'h0F);
+    reg_write(REG_ALARM, 32'h3FFF);
+
+    // Seven repeats raise nothing, eight raise alarm on every plane
+    for (int count = 7; count <= 8; count++) begin
+      traffic_on = 1'b1;
+      wait_cells(4);
+      seq = model.next_seq - 2;
+      repeat_before(seq + 1, count);
+      raised = tag_of(seq);
+      wait_output(seq + 4);
+      quiesce();
+      check_registers(8'h0F);
+      reg_expect(REG_ALARM, (count == 8) ? 32'hF : 32'h0, $sformatf("ALARM after %0d repeats", count), 32'hF);
+    end
+    reg_write(REG_ALARM, 32'h3FFF);
+
+    // Five repeats, a good slice, and five repeats of its tag
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq - 2;
+    repeat_before(seq + 1, 5);
+    wait_generated(seq + 2);
+    repeat_before(seq + 2, 5);
+    wait_output(seq + 4);
+    quiesce();
+    check_registers(8'h0F);
+    reg_expect(REG_ALARM, 32'h0, "ALARM after two runs of five repeats", 32'hF);
+
+    // Seven repeats, a tag parity failure, one repeat. The failed slice is passed over, so the
+    // flag rises. Its descriptor takes the next tag and is found for it, so that cell, already
+    // queued behind the repeats, is sent with every slice failed.
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq - 2;
+    strays_sent = 0;
+    repeat_before(seq + 1, 7);
+    repeat_before(seq + 1, 1, FLAW_TAG_PARITY);
+    repeat_before(seq + 1, 8);
+    for (int p = 0; p < PLANES; p++) begin
+      model.set_mode(p, seq + 1, MODE_UNSURE);
+      model.set_mode(p, seq + 2, MODE_LIVE);
+    end
+    latency_expect(seq + 1, -1, -1);
+    latency_expect(seq + 2, 13, 13);
+    wait_strays(11);
+    reg_expect(REG_STATUS, 32'h0F00_0000, "STATUS after a repeat that follows a tag parity failure",
+               32'h0F00_0000);
+    wait_output(seq + 4);
+    quiesce();
+    check_registers(8'h0F);
+    reg_write(REG_ALARM, 32'h3FFF);
+
+    // Over a long run the flag holds, and the slice alarm bits cannot be cleared. The run
+    // repeats an older tag that differs from the one of the eight repeats in bits 0 to 10, so
+    // that each bit of the comparison raises the flag both ways.
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq - 2;
+    other = raised ^ 12'h7FF;
+    if (!tag_newer(tag_of(seq + 1), other))
+      other ^= 12'h800;
+    if (!tag_newer(tag_of(seq + 1), other))
+      fail($sformatf("no older tag unlike %03h in bits 0 to 10", raised));
+    strays_sent = 0;
+    repeat_before(seq + 1, 37, FLAW_NONE, other);
+    wait_strays(12);
+    reg_expect(REG_STATUS, 32'h0F00_0000, "STATUS during a long run of repeats", 32'h0F00_0000);
+    reg_write(REG_ALARM, 32'hF);
+    reg_expect(REG_ALARM, 32'hF, "ALARM cleared during a long run of repeats", 32'hF);
+    wait_output(seq + 4);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a long run of repeats", 32'h0F00_0000);
+    quiesce();
+    check_registers(8'h0F);
+  endtask
+
+  // Seven repeats on either side of a loss of lock on every plane raise nothing. The slice
+  // that loses the lock is not counted, and the two after it lock again.
+  task automatic test_repeat_lock_loss();
+    longint seq;
+    reg_write(REG_ALARM, 32'h3FFF);
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq - 2;
+    strays_sent = 0;
+    repeat_before(seq + 1, 6);
+    repeat_before(seq + 1, 2, FLAW_MARKER);
+    repeat_before(seq + 1, 9);
+
+    // Clear the alarms of the two marker errors once the lock is back
+    wait_strays(11);
+    reg_write(REG_ALARM, 32'hF);
+    wait_output(seq + 4);
+    quiesce();
+    check_registers(8'h0F);
+    reg_expect(REG_ALARM, 32'h0, "ALARM after seven repeats on either side of a loss of lock", 32'hF);
+  endtask
+
+  // A core reset within a run of repeats starts the count again
+  task automatic test_repeat_reset();
+    longint seq;
+    traffic_on = 1'b1;
+    wait_cells(4);
+    seq = model.next_seq - 2;
+    strays_sent = 0;
+    repeat_before(seq + 1, 18);
+    wait_strays(8);
+    core_reset_assert();
+    clk_cycles(6);
+    core_reset_release();
+    wait_output(seq + 4);
+    quiesce();
+    check_registers(8'h0F);
+    reg_expect(REG_ALARM, 32'h0, "ALARM after a core reset within a run of repeats", 32'hF);
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -2221,17 +2528,28 @@ module dsk_tb;
       "rejoin":      test_rejoin();
       "faults":      test_faults();
       "word_status": test_word_status();
-      "core_reset":  test_core_reset();
+      "core_reset":  begin
+        test_core_reset();
+        test_reset_pulse();
+        test_repeat_reset();
+      end
       "apb_reset":   test_apb_reset();
-      "registers":   test_registers();
+      "registers":   begin
+        test_registers();
+        test_table_full();
+      end
       "acquire":     test_acquire();
-      "lock_loss":   test_lock_loss();
+      "lock_loss":   begin
+        test_lock_loss();
+        test_repeat_lock_loss();
+      end
 
       // The errors run also takes the word status cases, because sign-off allows twelve
       // runs and the list is full
       "errors": begin
         test_errors();
         word_status_cases();
+        test_repeat_counts();
       end
 
       default:       fail($sformatf("unknown test %s", test_name));
