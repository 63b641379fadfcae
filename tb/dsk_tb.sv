// -----------------------------------------------------------------------------
// dsk_tb.sv
// Self-checking top-level testbench of the plane deskewer
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module dsk_tb;

  import dsk_pkg::*;
  import dsk_ref_model_pkg::*;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================

  real            clk_period = 7.233;
  logic           clk        = 1'b0;
  logic           pclk       = 1'b0;
  logic           rst_n      = 1'b1;
  logic           presetn    = 1'b1;
  logic           test_mode  = 1'b0;

  logic [19:0]    rx [PLANES][LANES];

  wire  [191:0]   cell_data;
  wire  [23:0]    cell_par;
  wire  [11:0]    cell_tag;
  wire            cell_vld;
  wire            cell_sop;
  wire            cell_err;

  logic [11:0]    paddr      = '0;
  logic           psel       = 1'b0;
  logic           penable    = 1'b0;
  logic           pwrite     = 1'b0;
  logic [31:0]    pwdata     = '0;
  wire  [31:0]    prdata;
  wire            pready;
  wire            pslverr;
  wire            irq;
  wire  [9:0]     scan_out;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #10.0 pclk = ~pclk;

  dsk_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx0_lane0  (rx[0][0]),
    .rx0_lane1  (rx[0][1]),
    .rx0_lane2  (rx[0][2]),
    .rx0_lane3  (rx[0][3]),
    .rx1_lane0  (rx[1][0]),
    .rx1_lane1  (rx[1][1]),
    .rx1_lane2  (rx[1][2]),
    .rx1_lane3  (rx[1][3]),
    .rx2_lane0  (rx[2][0]),
    .rx2_lane1  (rx[2][1]),
    .rx2_lane2  (rx[2][2]),
    .rx2_lane3  (rx[2][3]),
    .rx3_lane0  (rx[3][0]),
    .rx3_lane1  (rx[3][1]),
    .rx3_lane2  (rx[3][2]),
    .rx3_lane3  (rx[3][3]),
    .cell_data  (cell_data),
    .cell_par   (cell_par),
    .cell_tag   (cell_tag),
    .cell_vld   (cell_vld),
    .cell_sop   (cell_sop),
    .cell_err   (cell_err),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (10'b0),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef enum int {
    ITEM_SLICE,
    ITEM_IDLE,
    ITEM_STRAY
  } item_kind_e;

  // A stray slice may carry one flaw
  typedef enum int {
    FLAW_NONE,
    FLAW_TAG_PARITY,
    FLAW_MARKER
  } flaw_e;

  typedef struct {
    item_kind_e  kind;
    longint      seq;
    int          cycles;
    int          mark_at;
    int          mark_lane;
    logic [11:0] tag;
    flaw_e       flaw;
  } item_t;

  typedef struct {
    int     plane;
    longint seq;
    int     index;
    int     lane;
    int     bit_index;
  } flip_t;

  typedef struct {
    longint from_seq;
    int     low;
    int     high;
  } latency_step_t;

  dsk_ref_model   model;
  string          test_name      = "";
  longint         cyc            = 0;
  int             error_count    = 0;
  string          first_error    = "";
  longint         watchdog_limit = 40000;

  // Source
  bit             traffic_on     = 1'b0;
  longint         mute_from [PLANES]       = '{default: 64'h7FFF_FFFF_FFFF_FFFF};
  longint         mute_to [PLANES]         = '{default: 64'h7FFF_FFFF_FFFF_FFFF};
  int             lose_count     = 0;
  bit             lose_seq [longint];
  item_t          plane_queue [PLANES][$];
  flip_t          flips [$];
  int             lane_off [PLANES][LANES];
  longint         skew_cycle     = -1;
  int             skew_plane     = 0;
  int             skew_lane      = 1;
  int             skew_offset    = 1;
  int             gen_word [PLANES]        = '{default: -1};
  longint         gen_seq [PLANES]         = '{default: 0};
  int             gen_idle [PLANES]        = '{default: 0};
  int             gen_idle_len [PLANES]    = '{default: 0};
  int             gen_mark_at [PLANES]     = '{default: -1};
  int             gen_mark_lane [PLANES]   = '{default: 0};
  bit             gen_stray [PLANES]       = '{default: 1'b0};
  logic [11:0]    gen_tag [PLANES]         = '{default: '0};
  flaw_e          gen_flaw [PLANES]        = '{default: FLAW_NONE};
  int             strays_sent    = 0;
  logic [19:0]    hist [PLANES][3][LANES];
  int             hist_word [PLANES][3];
  int             word_now [PLANES]        = '{default: -1};
  longint         sent_seq [PLANES]        = '{default: -1};
  longint         sent_cycle [PLANES]      = '{default: -1};

  // Output monitor
  bit             monitor_on     = 1'b0;
  bit             core_reset_hit = 1'b0;
  int             reset_cycles   = 0;
  int             mon_count      = 0;
  logic [11:0]    mon_tag        = '0;
  logic [191:0]   mon_data [4]   = '{default: '0};
  logic [23:0]    mon_par [4]    = '{default: '0};
  bit             mon_err [4]    = '{default: 1'b0};
  logic [3:0]     err_words [longint];
  longint         mon_sop_cycle  = 0;
  longint         last_vld_cycle = 0;
  longint         last_sop_cycle = 0;
  longint         cells_total    = 0;
  longint         err_cells      = 0;
  latency_step_t  latency_steps [$];
  bit             record_on      = 1'b0;
  longint         record_seq [$];
  longint         record_latency [$];
  int             latency_low    = 1 << 30;
  int             latency_high   = -1;
  longint         latency_cells  = 0;

  // APB and interrupt
  bit             apb_check_on   = 1'b0;
  bit             irq_check_on   = 1'b0;
  logic [13:0]    irq_mask_shadow = '0;
  realtime        apb_ready_time = 0;
  int             irq_quiet      = 0;

  // Multi-dimensional state starts cleared
  initial begin
    for (int p = 0; p < PLANES; p++)
      for (int l = 0; l < LANES; l++) begin
        rx[p][l] = '0;
        lane_off[p][l] = 0;
        for (int t = 0; t < 3; t++) begin
          hist[p][t][l] = '0;
          hist_word[p][t] = -1;
        end
      end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 20)
      $display("ERROR: %s: cycle %0d: %s", test_name, cyc, text);
  endfunction

  function automatic void finish_bench();
    $display("SUMMARY test=%s cycles=%0d cells=%0d cell_err=%0d latency=%0d..%0d over %0d cells errors=%0d",
             test_name, cyc, cells_total, err_cells,
             (latency_cells > 0) ? latency_low : 0, (latency_cells > 0) ? latency_high : 0,
             latency_cells, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  initial begin
    wait (cyc > 0);
    wait (cyc >= watchdog_limit);
    fail($sformatf("watchdog expired after %0d cycles", watchdog_limit));
    finish_bench();
  end

  // ===========================================================================
  // Source
  // ===========================================================================

  always @(posedge clk)
    cyc <= cyc + 1;

  function automatic int min_offset(int plane);
    int low;
    low = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_off[plane][l] < low)
        low = lane_off[plane][l];
    return low;
  endfunction

  function automatic int max_offset(int plane);
    int high;
    high = 0;
    for (int l = 0; l < LANES; l++)
      if (lane_off[plane][l] > high)
        high = lane_off[plane][l];
    return high;
  endfunction

  // Latency the lane offsets give, from the latest plane's earliest lane
  function automatic int skew_latency();
    int latest_max;
    int latest_min;
    latest_max = -1;
    latest_min = -1;
    for (int p = 0; p < PLANES; p++) begin
      if (max_offset(p) > latest_max)
        latest_max = max_offset(p);
      if (min_offset(p) > latest_min)
        latest_min = min_offset(p);
    end
    return 13 + latest_max - latest_min;
  endfunction

  function automatic sent_e slice_status(int plane, longint seq);
    foreach (flips[i])
      if (flips[i].plane == plane && flips[i].seq == seq)
        if (flip_fails(flips[i].index, flips[i].lane, flips[i].bit_index))
          return SENT_FAILED;
    return SENT_CLEAN;
  endfunction

  // Next plane word, on lane 0 in cycle at_cycle
  function automatic void advance_plane(int plane, longint at_cycle);
    if (gen_word[plane] < 0 && gen_idle[plane] == 0 && plane_queue[plane].size() > 0) begin
      item_t item;
      item = plane_queue[plane].pop_front();
      if (item.kind != ITEM_IDLE) begin
        gen_word[plane] = 0;
        gen_seq[plane] = item.seq;
        gen_stray[plane] = (item.kind == ITEM_STRAY);
        gen_tag[plane] = item.tag;
        gen_flaw[plane] = item.flaw;
      end else begin
        gen_idle[plane] = item.cycles;
        gen_idle_len[plane] = item.cycles;
        gen_mark_at[plane] = item.mark_at;
        gen_mark_lane[plane] = item.mark_lane;
      end
    end

    for (int l = 0; l < LANES; l++)
      hist[plane][2][l] = '0;
    hist_word[plane][2] = -1;

    if (gen_word[plane] >= 0) begin
      int w;
      w = gen_word[plane];

      // A stray slice carries its own tag and is not part of any cell
      if (gen_stray[plane]) begin
        for (int l = 0; l < LANES; l++)
          hist[plane][2][l] = lane_word(model.cells[gen_seq[plane]].word[plane][w], l, w, gen_tag[plane], 1'b0);
        hist_word[plane][2] = w;
      end else if (gen_seq[plane] < mute_from[plane] || gen_seq[plane] >= mute_to[plane]) begin
        dsk_cell entry;
        entry = model.cells[gen_seq[plane]];
        for (int l = 0; l < LANES; l++)
          hist[plane][2][l] = lane_word(entry.word[plane][w], l, w, entry.tag, 1'b0);
        foreach (flips[i])
          if (flips[i].plane == plane && flips[i].seq == gen_seq[plane] && flips[i].index == w)
            hist[plane][2][flips[i].lane][flips[i].bit_index] ^= 1'b1;
        hist_word[plane][2] = w;
        if (w == 0) begin
          model.note_sent(plane, gen_seq[plane], at_cycle + min_offset(plane), slice_status(plane, gen_seq[plane]));
          sent_seq[plane] = gen_seq[plane];
          sent_cycle[plane] = at_cycle;
        end
      end
      if (gen_flaw[plane] == FLAW_TAG_PARITY && w == 3)
        hist[plane][2][0][18] ^= 1'b1;
      if (gen_flaw[plane] == FLAW_MARKER && w == 2)
        hist[plane][2][2][19] ^= 1'b1;
      if (hist_word[plane][2] == 0)
        note_tag(plane);
      gen_word[plane] = (w == 3) ? -1 : w + 1;
    end else if (gen_idle[plane] > 0) begin
      if (gen_idle_len[plane] - gen_idle[plane] == gen_mark_at[plane])
        hist[plane][2][gen_mark_lane[plane]][19] = 1'b1;
      gen_idle[plane]--;
    end
  endfunction

  // Keeps every plane's queue a few slices deep
  function automatic void feed_cycle();
    if (!traffic_on)
      return;
    forever begin
      int      shortest;
      dsk_cell entry;
      shortest = 1 << 30;
      for (int p = 0; p < PLANES; p++)
        if (plane_queue[p].size() < shortest)
          shortest = plane_queue[p].size();
      if (shortest >= 4)
        break;
      entry = model.new_cell();
      if (lose_count > 0) begin
        lose_count--;
      end else if (lose_seq.exists(entry.seq)) begin
        lose_seq.delete(entry.seq);
      end else begin
        for (int p = 0; p < PLANES; p++) begin
          item_t item;
          item.kind = ITEM_SLICE;
          item.seq = entry.seq;
          item.cycles = 4;
          item.mark_at = -1;
          item.mark_lane = 0;
          plane_queue[p].push_back(item);
        end
      end
    end
  endfunction

  function automatic void drive_cycle();
    if (cyc == skew_cycle)
      lane_off[skew_plane][skew_lane] = skew_offset;
    for (int p = 0; p < PLANES; p++) begin
      hist[p][0] = hist[p][1];
      hist[p][1] = hist[p][2];
      hist_word[p][0] = hist_word[p][1];
      hist_word[p][1] = hist_word[p][2];
      advance_plane(p, cyc + 1);
      word_now[p] = hist_word[p][1];
      for (int l = 0; l < LANES; l++)
        rx[p][l] = hist[p][1 - lane_off[p][l]][l];
    end
  endfunction

  function automatic bit source_idle();
    for (int p = 0; p < PLANES; p++)
      if (plane_queue[p].size() > 0 || gen_word[p] >= 0 || gen_idle[p] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  function automatic void latency_expect(longint from_seq, int low, int high);
    latency_step_t step;
    while (latency_steps.size() > 0 && latency_steps[latency_steps.size()-1].from_seq >= from_seq)
      void'(latency_steps.pop_back());
    step.from_seq = from_seq;
    step.low = low;
    step.high = high;
    latency_steps.push_back(step);
  endfunction

  function automatic void check_latency(longint seq, longint sop_cycle);
    int     low;
    int     high;
    longint latest;
    int     latency;
    low = -1;
    high = -1;
    foreach (latency_steps[i])
      if (latency_steps[i].from_seq <= seq) begin
        low = latency_steps[i].low;
        high = latency_steps[i].high;
      end
    if (low < 0)
      return;
    latest = model.latest_start(seq);
    if (latest < 0) begin
      fail($sformatf("cell tag %03h has no live slice to time its latency from", tag_of(seq)));
      return;
    end
    latency = int'(sop_cycle - latest);
    if (latency < low || latency > high)
      fail($sformatf("cell tag %03h: latency %0d cycles, expected %0d..%0d", tag_of(seq), latency, low, high));
    latency_cells++;
    if (latency < latency_low)
      latency_low = latency;
    if (latency > latency_high)
      latency_high = latency;
  endfunction

  function automatic void finish_cell();
    string  text;
    longint seq;
    text = model.check_cell(mon_tag, mon_data, mon_par, mon_err, seq);
    if (text != "") begin
      fail(text);
      return;
    end
    cells_total++;
    err_words[seq] = {mon_err[3], mon_err[2], mon_err[1], mon_err[0]};
    if (err_words[seq] != '0)
      err_cells++;
    check_latency(seq, mon_sop_cycle);
    if (record_on) begin
      record_seq.push_back(seq);
      record_latency.push_back(mon_sop_cycle - model.latest_start(seq));
    end
  endfunction

  function automatic void monitor_cycle();
    if (!monitor_on)
      return;

    // Core reset: a cell cut short is dropped, the outputs clear
    if (rst_n !== 1'b1 || core_reset_hit) begin
      core_reset_hit = 1'b0;
      mon_count = 0;
      reset_cycles++;
      if (reset_cycles > 2 && {cell_vld, cell_sop, cell_err, cell_tag, cell_par, cell_data} !== '0)
        fail("cell outputs not cleared during the core reset");
      return;
    end
    reset_cycles = 0;

    if (cell_vld !== 1'b0)
      last_vld_cycle = cyc;

    if (mon_count > 0) begin
      if (cell_vld !== 1'b1 || cell_sop !== 1'b0) begin
        fail($sformatf("cell tag %03h: cell_vld run of %0d words", mon_tag, mon_count));
        mon_count = 0;
      end else begin
        if (cell_tag !== mon_tag)
          fail($sformatf("cell_tag changes within the cell from %03h to %03h", mon_tag, cell_tag));
        mon_data[mon_count] = cell_data;
        mon_par[mon_count] = cell_par;
        mon_err[mon_count] = cell_err;
        mon_count++;
        if (mon_count == 4) begin
          mon_count = 0;
          finish_cell();
        end
        return;
      end
    end

    if (cell_vld === 1'b1) begin
      if (cell_sop !== 1'b1) begin
        fail("cell_vld high without cell_sop on the first word");
        return;
      end
      last_sop_cycle = cyc;
      mon_sop_cycle = cyc;
      mon_tag = cell_tag;
      mon_data[0] = cell_data;
      mon_par[0] = cell_par;
      mon_err[0] = cell_err;
      mon_count = 1;
    end else if ({cell_sop, cell_err, cell_tag, cell_par, cell_data} !== '0) begin
      fail("cell outputs not zero while cell_vld is low");
    end
  endfunction

  // Sample the outputs, then drive the next lane words
  always @(negedge clk) begin
    monitor_cycle();
    feed_cycle();
    drive_cycle();
  end

  // ===========================================================================
  // APB and interrupt monitors
  // ===========================================================================

  initial forever begin
    @(negedge pclk);
    #1;
    if (apb_check_on && presetn === 1'b1 && pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1))
      fail("pready high outside an access phase");
  end

  initial forever begin
    @(posedge pclk);
    if (irq_mask_shadow != '0)
      irq_quiet = 0;
    else if (irq_quiet < 1000)
      irq_quiet++;
    if (irq_check_on && irq_quiet > 8 && irq !== 1'b0)
      fail("irq high while every alarm is masked");
  end

  // ===========================================================================
  // Scenario steps
  // ===========================================================================

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_cells(longint count, int timeout = 3000);
    longint target;
    int     waited;
    target = cells_total + count;
    waited = 0;
    while (cells_total < target) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for %0d cells (%0d seen)", timeout, count,
                       count - (target - cells_total)));
        return;
      end
    end
  endtask

  task automatic wait_output(longint seq, int timeout = 3000);
    int waited;
    waited = 0;
    while (!model.have_last || model.last_seq < seq) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for the cell of tag %03h", timeout, tag_of(seq)));
        return;
      end
    end
  endtask

  task automatic wait_generated(longint seq);
    while (model.next_seq <= seq)
      @(posedge clk);
  endtask

  // Stops the source and waits until every cell has left
  task automatic quiesce(int timeout = 3000);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (!source_idle() || mon_count != 0 || cyc - last_vld_cycle < 48) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail("time-out waiting for the output to drain");
        return;
      end
    end
  endtask

  function automatic void push_idle(int plane, int cycles, int mark_at = -1, int mark_lane = 0);
    item_t item;
    item.kind = ITEM_IDLE;
    item.seq = 0;
    item.cycles = cycles;
    item.mark_at = mark_at;
    item.mark_lane = mark_lane;
    plane_queue[plane].push_back(item);
  endfunction

  function automatic void idle_all(int cycles);
    for (int p = 0; p < PLANES; p++)
      push_idle(p, cycles);
  endfunction

  // Slices of new cells on every plane, with the source otherwise stopped
  function automatic void queue_cells(int count);
    repeat (count) begin
      dsk_cell entry;
      entry = model.new_cell();
      for (int p = 0; p < PLANES; p++) begin
        item_t item;
        item.kind = ITEM_SLICE;
        item.seq = entry.seq;
        item.cycles = 4;
        item.mark_at = -1;
        item.mark_lane = 0;
        plane_queue[p].push_back(item);
      end
    end
  endfunction

  // Idle words on every plane ahead of a queued slice, the last one with an optional stray marker
  function automatic void idle_before(longint seq, int cycles, int mark_plane = -1, int mark_lane = 0);
    for (int p = 0; p < PLANES; p++) begin
      item_t item;
      int    place;
      place = -1;
      foreach (plane_queue[p][i])
        if (place < 0 && plane_queue[p][i].kind == ITEM_SLICE && plane_queue[p][i].seq == seq)
          place = i;
      if (place < 0) begin
        fail($sformatf("slice of tag %03h is no longer queued on plane %0d", tag_of(seq), p));
        return;
      end
      item.kind = ITEM_IDLE;
      item.seq = 0;
      item.cycles = cycles;
      item.mark_at = (p == mark_plane) ? cycles - 1 : -1;
      item.mark_lane = mark_lane;
      plane_queue[p].insert(place, item);
    end
  endfunction

  // Stray slice on one plane ahead of a queued slice, with idle words on the other planes
  function automatic void stray_before(int plane, longint seq, logic [11:0] tag);
    for (int p = 0; p < PLANES; p++) begin
      item_t item;
      int    place;
      place = -1;
      foreach (plane_queue[p][i])
        if (place < 0 && plane_queue[p][i].kind == ITEM_SLICE && plane_queue[p][i].seq == seq)
          place = i;
      if (place < 0) begin
        fail($sformatf("slice of tag %03h is no longer queued on plane %0d", tag_of(seq), p));
        return;
      end
      item.kind = (p == plane) ? ITEM_STRAY : ITEM_IDLE;
      item.seq = seq;
      item.cycles = 4;
      item.mark_at = -1;
      item.mark_lane = 0;
      item.tag = tag;
      plane_queue[p].insert(place, item);
    end
  endfunction

  // Idle words on one plane ahead of a queued slice, so that plane falls behind the others
  function automatic void delay_plane(int plane, longint seq, int cycles);
    item_t item;
    int    place;
    place = -1;
    foreach (plane_queue[plane][i])
      if (place < 0 && plane_queue[plane][i].kind == ITEM_SLICE && plane_queue[plane][i].seq == seq)
        place = i;
    if (place < 0) begin
      fail($sformatf("slice of tag %03h is no longer queued on plane %0d", tag_of(seq), plane));
      return;
    end
    item.kind = ITEM_IDLE;
    item.seq = 0;
    item.cycles = cycles;
    item.mark_at = -1;
    item.mark_lane = 0;
    plane_queue[plane].insert(place, item);
  endfunction

  // A silent plane sends idle words in place of its slices from the next cell on
  function automatic void silence(int plane);
    mute_from[plane] = model.next_seq;
    mute_to[plane] = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void resume(int plane);
    mute_to[plane] = model.next_seq;
  endfunction

  function automatic void flip(int plane, longint seq, int index, int lane, int bit_index);
    flip_t entry;
    entry.plane = plane;
    entry.seq = seq;
    entry.index = index;
    entry.lane = lane;
    entry.bit_index = bit_index;
    flips.push_back(entry);
    model.note_flip(plane, seq, index, lane, bit_index);
  endfunction

  // Byte n of word w (status bit n), in one of its data bits or in its parity bit
  function automatic void byte_flip(int plane, longint seq, int w, int n, bit on_parity);
    flip(plane, seq, w, n / 2, on_parity ? 16 + n % 2 : 8 * (n % 2) + (n + w) % 8);
  endfunction

  function automatic void set_offsets(int plane, int l1, int l2, int l3);
    lane_off[plane][0] = 0;
    lane_off[plane][1] = l1;
    lane_off[plane][2] = l2;
    lane_off[plane][3] = l3;
  endfunction

  // Core reset, asserted at once
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_hit = 1'b1;
    model.restart(cyc);
    irq_mask_shadow = '0;
  endtask

  // Core reset release, with lane 0 of plane 0 showing word phase in the cycle before
  task automatic core_reset_release(int phase = -1);
    if (phase >= 0) begin
      int waited;
      waited = 0;
      @(posedge clk);
      while (word_now[0] != phase && waited < 64) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 64)
        fail($sformatf("lane phase %0d never seen", phase));
    end
    @(negedge clk);
    rst_n = 1'b1;
    model.set_epoch(cyc);
  endtask

  // Both resets fall before the first clock edge, so that every asynchronous reset acts
  // on its edge rather than on whatever state the flip-flops start in
  task automatic power_on_reset();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(negedge clk);
    monitor_on = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    model.set_epoch(cyc);
    apb_check_on = 1'b1;
    pclk_cycles(4);
    irq_check_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit now,
                            output logic [31:0] rdata, output bit err);
    int waited;
    if (!now)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'h0;

    // The core can act on a mask write before the access completes
    if (write && addr[11:2] == REG_IRQMASK[11:2])
      irq_mask_shadow |= wdata[13:0];
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s of %03h timed out", write ? "write" : "read", addr));
        break;
      end
    end
    apb_ready_time = $realtime;
    rdata = prdata;
    err = (pslverr === 1'b1);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    if (addr[11:2] == REG_IRQMASK[11:2])
      irq_mask_shadow = data[13:0];
    if (addr[11:2] == REG_ALARM[11:2])
      model.clear_alarm(data[13:0]);
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          err;
    apb_access(1'b1, addr, data, 1'b0, unused, err);
    if (err)
      fail($sformatf("pslverr on a write of %03h", addr));
    note_write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, 32'h0, 1'b0, data, err);
    if (err)
      fail($sformatf("pslverr on a read of %03h", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, addr, data, expected, mask));
  endtask

  // Register content against the model, after the output has drained
  task automatic check_registers(logic [7:0] live);
    logic [31:0] data;
    reg_expect(REG_CELLS, 32'(model.cells_out), "CELL_COUNT");
    reg_expect(REG_ERRORS, 32'(model.errors_out), "ERROR_COUNT");
    reg_read(REG_REBUILT, data);
    if (data < 32'(model.rebuilt_min) || data > 32'(model.rebuilt_max))
      fail($sformatf("REBUILD_COUNT reads %0d, expected %0d..%0d", data, model.rebuilt_min, model.rebuilt_max));
    reg_expect(REG_SKIPPED, 32'(model.skipped), "SKIP_COUNT");
    reg_expect(REG_EXCLUDE, 32'(model.exclusions), "EXCLUDE_COUNT");
    reg_expect(REG_ALARM, 32'(model.alarm_expect), "ALARM");
    reg_expect(REG_LIVE, 32'(live), "LIVE");
    if (model.have_last)
      reg_expect(REG_STATUS, {4'b0, model.repeating(), 3'b0, 1'b0, 3'b0, 1'b1, 4'b0, 12'(model.last_tag + 12'd1)}, "STATUS");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Sustained full-rate stream, planes and lanes aligned
  task automatic test_workload();
    longint first_sop;
    longint first_count;
    real    per_cell;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(1);
    first_sop = last_sop_cycle;
    first_count = cells_total;
    wait_cells(900, 6000);
    per_cell = real'(last_sop_cycle - first_sop) / real'(cells_total - first_count);
    quiesce();
    check_registers(8'h0F);
    if (model.skipped != 0 || model.errors_out != 0 || model.rebuilt_max != 0)
      fail("the workload skipped, failed or rebuilt cells");
    $display("FIGURE cycles_per_cell %0.2f", per_cell);
    $display("FIGURE latency_cycles %0d", latency_high);
  endtask

  // Lane offsets of -1, 0 and +1 cycle, each after a core reset
  task automatic test_lanes();
    int worst;
    worst = 0;
    for (int config_index = 0; config_index < 6; config_index++) begin
      int expected;
      if (config_index == 0) begin
        for (int p = 0; p < PLANES; p++)
          set_offsets(p, 1, 0, 0);
        power_on_reset();
      end else begin
        core_reset_assert();
        case (config_index)
          1: for (int p = 0; p < PLANES; p++) set_offsets(p, 0, -1, 0);
          2: begin
            set_offsets(0, 1, 0, -1);
            set_offsets(1, 0, -1, 0);
            set_offsets(2, 1, 1, 1);
            set_offsets(3, -1, -1, -1);
          end
          3: for (int p = 0; p < PLANES; p++) set_offsets(p, -1, 1, 0);
          4: for (int p = 0; p < PLANES; p++) set_offsets(p, 1, -1, 1);
          default: for (int p = 0; p < PLANES; p++) set_offsets(p, -1, -1, 1);
        endcase
        clk_cycles(5);
        core_reset_release();
      end
      expected = skew_latency();
      latency_expect(0, expected, expected);
      traffic_on = 1'b1;
      wait_cells(40);
      if (expected > worst)
        worst = expected;
      quiesce();
      check_registers(8'h0F);
      if (model.rebuilt_max != 0 || model.errors_out != 0 || model.skipped != 0)
        fail($sformatf("lane offsets of set %0d cost rebuilt, failed or skipped cells", config_index));
    end
    if (latency_high > 16)
      fail($sformatf("worst-case latency %0d cycles is over 16", latency_high));
    if (worst != 15)
      fail("no lane offset set reached the worst case");
    $display("FIGURE latency_cycles %0d", latency_high);
  endtask

  // One plane lagging WINDOW-1, WINDOW and WINDOW+1 slices
  task automatic test_window();
    longint start_seq;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(12);

    // Lag of WINDOW-1 slices
    start_seq = model.next_seq;
    push_idle(0, 4 * (WINDOW - 1));
    wait_output(start_seq + 16);
    reg_expect(REG_LIVE, 32'h0F, "LIVE at a lag of WINDOW-1 slices");

    // Lag of WINDOW slices stays live
    start_seq = model.next_seq;
    push_idle(0, 4);
    wait_output(start_seq + 16);
    reg_expect(REG_LIVE, 32'h0F, "LIVE at a lag of WINDOW slices");
    reg_expect(REG_EXCLUDE, 32'h0, "EXCLUDE_COUNT at a lag of WINDOW slices");

    // Lag of WINDOW+1 slices is excluded, its slices rebuilt
    start_seq = model.next_seq;
    push_idle(0, 4);
    model.set_mode(0, start_seq, MODE_EXCLUDED);
    model.note_exclusion(0);
    latency_expect(start_seq, -1, -1);
    wait_output(start_seq + 24);
    quiesce();
    check_registers(8'h0E);

    // Pruning keeps the excluded plane's table empty over two passes of its write position
    latency_expect(model.next_seq, 13, 13);
    traffic_on = 1'b1;
    wait_cells(2 * ENTRIES + 16);
    quiesce();
    check_registers(8'h0E);
    if (model.errors_out != 0 || model.skipped != 0)
      fail("the window run failed or skipped cells");
  endtask

  // After a core reset one plane lags the others from its first slice on, with one lane
  // early or late. Lag counts between the latest lanes, so every lag up to WINDOW slice
  // times (224 cycles) keeps the plane live. The last case, aligned and one slice beyond
  // the window, must exclude it.
  task automatic test_reset_lag();
    int plane_list [5]  = '{0, 1, 2, 3, 0};
    int lane_list [5]   = '{2, 1, 3, 2, 0};
    int offset_list [5] = '{1, -1, 1, -1, 0};
    int lag_list [5]    = '{222, 221, 224, 224, 228};
    for (int index = 0; index < 5; index++) begin
      int         plane;
      int         lane;
      int         offset;
      int         lag;
      bit         beyond;
      logic [7:0] live;
      string      text;
      plane = plane_list[index];
      lane = lane_list[index];
      offset = offset_list[index];
      lag = lag_list[index];
      beyond = (lag > 4 * WINDOW);
      live = beyond ? 8'h0F & ~(8'h01 << plane) : 8'h0F;
      text = $sformatf("plane %0d %0d cycles behind with lane %0d offset %0d", plane, lag, lane, offset);
      restart_core(plane, (lane == 1) ? offset : 0, (lane == 2) ? offset : 0, (lane == 3) ? offset : 0);
      latency_expect(0, -1, -1);

      // Start the source once the partitions are out of reset, so that the leading planes lose
      // no slice and the lag holds from the first one
      clk_cycles(8);

      // A late lane is the plane's latest, an early one is not
      push_idle(plane, (offset > 0) ? lag - 1 : lag);
      if (beyond) begin
        model.set_mode(plane, 0, MODE_EXCLUDED);
        model.note_exclusion(plane);
      end
      traffic_on = 1'b1;
      wait_cells(24, 4 * ENTRIES + 400);
      reg_expect(REG_LIVE, 32'(live), {"LIVE with ", text});
      reg_expect(REG_EXCLUDE, beyond ? 32'h1 : 32'h0, {"EXCLUDE_COUNT with ", text});
      reg_expect(REG_ALARM, beyond ? 32'h100 << plane : 32'h0, {"ALARM exclusion bits with ", text}, 32'h0F00);
      quiesce();
      check_registers(live);
    end
  endtask

  // One plane early beyond the window
  task automatic test_early();
    longint start_seq;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(12);

    // Plane 0 early by exactly WINDOW slices stays live
    start_seq = model.next_seq;
    for (int p = 1; p < PLANES; p++)
      push_idle(p, 4 * WINDOW);
    wait_output(start_seq + 16);
    reg_expect(REG_LIVE, 32'h0F, "LIVE with plane 0 early by WINDOW slices");

    // Seven slices more: plane 0 is excluded, not the three others, and its table fills
    start_seq = model.next_seq;
    for (int p = 1; p < PLANES; p++)
      push_idle(p, 4 * 7);
    model.set_mode(0, start_seq, MODE_EXCLUDED);
    model.note_exclusion(0);
    model.alarm_expect[4] = 1'b1;
    wait_output(start_seq + 30);
    if (model.skipped != 1)
      fail($sformatf("%0d cells skipped at the acquisition, expected 1", model.skipped));

    // A rejoin must wait while the plane is still beyond the window with a full table
    reg_write(REG_LIVE, 32'h0F);
    wait_cells(ENTRIES + 16);
    reg_expect(REG_LIVE, 32'h1E, "LIVE with plane 0 rejoining while early beyond the window");

    // Draining the backlog brings plane 0 back within the window, where it joins
    model.set_mode(0, model.last_seq + 1, MODE_UNSURE);
    quiesce();
    reg_expect(REG_LIVE, 32'h0F, "LIVE after plane 0 came back within the window");
    model.set_mode(0, model.next_seq, MODE_LIVE);
    check_registers(8'h0F);
    traffic_on = 1'b1;
    wait_cells(12);
    quiesce();
    check_registers(8'h0F);

    // Plane 3 beyond the window after a core reset: excluded in the acquisition
    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    latency_expect(0, -1, -1);
    model.set_mode(3, 0, MODE_EXCLUDED);
    model.note_exclusion(3);
    push_idle(3, 4 * (LEAD_LEVEL + 6));
    traffic_on = 1'b1;
    wait_cells(20, 4000);
    reg_expect(REG_LIVE, 32'h07, "LIVE with plane 3 late beyond the window at the acquisition");
    reg_expect(REG_EXCLUDE, 32'h1, "EXCLUDE_COUNT with plane 3 late beyond the window at the acquisition");

    // Planes 0 to 2 fall idle and the core is reset while plane 3 still delivers its
    // backlog: plane 3 fills its table alone and must be the one excluded. It then stops.
    traffic_on = 1'b0;
    while (plane_queue[0].size() > 0 || gen_word[0] >= 0)
      @(posedge clk);
    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    while (plane_queue[3].size() > LEAD_LEVEL + 4)
      void'(plane_queue[3].pop_back());
    if (plane_queue[3].size() < LEAD_LEVEL + 4)
      fail("plane 3 backlog too short to reach the lead level");
    latency_expect(0, 13, 13);
    model.note_exclusion(3);
    while (!source_idle())
      @(posedge clk);
    clk_cycles(16);
    reg_expect(REG_LIVE, 32'h07, "LIVE after plane 3 filled its table alone in the acquisition");
    silence(3);
    traffic_on = 1'b1;
    wait_cells(16);
    quiesce();
    check_registers(8'h07);
    if (model.errors_out != 0 || model.rebuilt_max != 0 || model.skipped != 0)
      fail("the acquisition without plane 3 failed, rebuilt or skipped cells");
  endtask

  // Plane stop, exclusion, rejoin after a tag wrap, and rejoin one slice late
  task automatic test_rejoin();
    longint start_seq;
    watchdog_limit = 60000;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(12);

    // Plane 1 stops and is excluded
    start_seq = model.next_seq;
    silence(1);
    model.set_mode(1, start_seq, MODE_EXCLUDED);
    model.note_exclusion(1);
    latency_expect(start_seq, -1, -1);
    wait_output(start_seq + 16);
    quiesce();
    check_registers(8'h0D);

    // Full tag wrap with plane 1 silent
    latency_expect(model.next_seq, 13, 13);
    start_seq = model.next_seq;
    traffic_on = 1'b1;
    wait_output(start_seq + 4096 + 16, 20000);

    // Plane 1 repaired ten slices early, then rejoined. The rejoin flush drops the
    // slices it already holds, so it joins only at the first slice sent after it.
    for (int p = 0; p < PLANES; p++)
      if (p != 1)
        push_idle(p, 40);
    resume(1);
    wait_cells(12);
    reg_write(REG_LIVE, 32'h0F);
    start_seq = sent_seq[1] + 1;
    model.set_mode(1, start_seq - 4, MODE_UNSURE);
    model.set_mode(1, start_seq + 1, MODE_LIVE);
    wait_output(start_seq + 8);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after the rejoin of plane 1");
    quiesce();
    check_registers(8'h0F);
    traffic_on = 1'b1;
    wait_cells(8);

    // Excluded by a write over two passes of the table, then rejoined one slice late (plane 2)
    // and one cycle late (plane 3)
    for (int plane = 2; plane < PLANES; plane++) begin
      logic [7:0] live;
      live = 8'h0F & ~(8'h01 << plane);
      model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
      latency_expect(model.last_seq + 1, -1, -1);
      reg_write(REG_LIVE, 32'(live));
      model.set_mode(plane, model.next_seq, MODE_EXCLUDED);
      latency_expect(model.next_seq, 13, 13);
      push_idle(plane, (plane == 2) ? 4 : 1);
      wait_cells(2 * ENTRIES + 12);
      reg_expect(REG_LIVE, 32'(live), "LIVE after the write that excludes the plane");
      model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
      latency_expect(model.last_seq + 1, -1, -1);
      reg_write(REG_LIVE, 32'h0F);
      model.set_mode(plane, sent_seq[plane] + 2, MODE_LIVE);
      latency_expect(sent_seq[plane] + 2, 13, 13);
      wait_cells(8);
      reg_expect(REG_LIVE, 32'h0F, "LIVE after the rejoin of a late plane");
      wait_cells(12);
      quiesce();
      check_registers(8'h0F);
      traffic_on = 1'b1;
      wait_cells(4);
    end
    quiesce();
    if (model.errors_out != 0 || model.skipped != 0)
      fail("the rejoin run failed or skipped cells");

    // Plane 1 rejoins while the others are silent and the controller acquires, so its
    // table fills and drops. When it becomes the only live plane its cells must come
    // from fresh descriptors, never from a slot that is being rewritten.
    model.set_mode(1, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h0D);
    model.set_mode(1, model.next_seq, MODE_EXCLUDED);
    traffic_on = 1'b1;
    wait_cells(6);
    start_seq = model.next_seq;
    silence(0);
    silence(2);
    silence(3);
    wait_output(start_seq - 1);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h0010_0000, "STATUS acquiring with the live planes silent", 32'h0011_0000);
    reg_write(REG_LIVE, 32'h0F);
    clk_cycles(4 * (ENTRIES + 8));
    reg_expect(REG_LIVE, 32'h2D, "LIVE with plane 1 rejoining beside silent planes");
    reg_write(REG_LIVE, 32'h02);
    model.set_mode(1, start_seq, MODE_LIVE);
    model.alarm_expect[5] = 1'b1;
    wait_cells(16);
    reg_expect(REG_LIVE, 32'h02, "LIVE with plane 1 the only live plane");
    if (err_cells < 16)
      fail("cells with one live plane were sent without cell_err");

    // Every plane back
    reg_write(REG_LIVE, 32'h0F);
    for (int p = 0; p < PLANES; p++)
      if (p != 1) begin
        model.set_mode(p, model.next_seq, MODE_UNSURE);
        model.set_mode(p, model.next_seq + 1, MODE_LIVE);
        resume(p);
      end
    wait_cells(16);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after the silent planes rejoined");
    quiesce();
    check_registers(8'h0F);
  endtask

  // Tag lost on every plane, two successive plane faults, tag lost in the backlog
  task automatic test_faults();
    longint start_seq;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(12);

    // One tag lost on every plane
    start_seq = model.next_seq;
    lose_count = 1;
    wait_output(start_seq + 8);
    wait_cells(10);
    if (model.skipped == 0)
      fail("no skipped cell counted after a lost tag");

    // Lost tags at two spacings, each of which moves the head of every plane through all
    // entries. The reacquisition takes the head and skips the lost tag and the head's own.
    // Plane 2 also receives two stray slices with tags far ahead just before the slice ahead
    // of each lost tag. Pruning never reaches them, so the read of that slice must free them,
    // or the reacquisition takes one of them as the head. With them plane 2 stores one slice
    // more than the spacing in each round, so the pair starts once in every entry.
    for (int spacing = 4; spacing <= 6; spacing += 2) begin
      longint lost;
      longint skipped_before;
      lost = model.next_seq + 8;
      skipped_before = model.skipped;
      for (int k = 0; k < ENTRIES; k++)
        lose_seq[lost + k * spacing] = 1'b1;
      for (int k = 0; k < ENTRIES; k++) begin
        longint ahead;
        ahead = lost + k * spacing - 1;
        wait_generated(ahead);
        stray_before(2, ahead, tag_of(ahead) + 12'd1024);
        stray_before(2, ahead, tag_of(ahead) + 12'd1025);
      end
      wait_output(lost + ENTRIES * spacing);
      if (model.skipped != skipped_before + 2 * ENTRIES)
        fail($sformatf("%0d cells skipped over %0d lost tags %0d apart, expected %0d",
                       model.skipped - skipped_before, ENTRIES, spacing, 2 * ENTRIES));
    end
    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits after stray slices on plane 2", 32'h00F0);

    // First plane fault
    start_seq = model.next_seq;
    silence(1);
    model.note_exclusion(1);
    latency_expect(start_seq, -1, -1);
    wait_output(start_seq + 12);

    // Second plane fault, in the backlog of the first
    start_seq = model.next_seq;
    silence(2);
    model.note_exclusion(2);
    wait_output(start_seq + 12);

    // Tag lost on every live plane, in the backlog
    start_seq = model.next_seq;
    lose_count = 1;
    wait_output(start_seq + 12);
    quiesce();
    check_registers(8'h09);
    if (model.errors_out == 0)
      fail("no cell_err after two plane faults");

    // Latency back to its steady value
    latency_expect(model.next_seq, 13, 13);
    traffic_on = 1'b1;
    wait_cells(16);
    quiesce();
    check_registers(8'h09);

    // Tag lost on planes 0 to 2 with plane 3 one slice behind. The three fill their tables to
    // the lead level while plane 3 alone hits, the majority excludes plane 3, and the
    // acquisition takes the head of the full tables. After a core reset the first slice stored
    // lies in entry 0, so the lost tag is placed to leave the head in entry 7 while the write
    // position wraps into the first group of eight.
    for (int p = 0; p < PLANES; p++)
      resume(p);
    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(4);
    begin
      longint lost;
      lost = model.first_seq + 6;
      while (lost < model.next_seq + 2)
        lost += ENTRIES;
      push_idle(3, 4);
      for (int p = 0; p < 3; p++) begin
        mute_from[p] = lost;
        mute_to[p] = lost + 1;
      end
      model.set_mode(3, lost + 2, MODE_EXCLUDED);
      model.note_exclusion(3);
      latency_expect(lost, -1, -1);
      wait_output(lost + 2, 4 * ENTRIES + 400);
      if (model.skipped != 2)
        fail($sformatf("%0d cells skipped at the acquisition from full tables, expected 2", model.skipped));
    end
    quiesce();
    check_registers(8'h07);
  endtask

  // Slice errors, cells with two failed slices, single tag-channel flips
  task automatic test_errors();
    longint base;
    longint seq;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(10);
    base = model.next_seq + 8;

    // Each kind of single failure on each plane, two slices apart. From the first
    // tag-parity failure on, releases may fall one edge late until an idle gap.
    latency_expect(base + 2 * 2 * PLANES, 13, 14);
    for (int kind = 0; kind < 4; kind++)
      for (int p = 0; p < PLANES; p++) begin
        seq = base + 2 * (kind * PLANES + p);
        case (kind)
          0: flip(p, seq, 1, p, 5 + p);
          1: flip(p, seq, 3, 3 - p, 16 + p % 2);
          2: flip(p, seq, 3, 0, 18);
          default: flip(p, seq, 3, 1, 18);
        endcase
      end
    base += 2 * 4 * PLANES;

    // Every marker error: missing on lanes 1 to 3 at word 0, extra on any lane in words 1 to 3
    for (int kind = 0; kind < 15; kind++)
      for (int p = 0; p < PLANES; p++) begin
        seq = base + 2 * (kind * PLANES + p);
        if (kind < 3)
          flip(p, seq, 0, kind + 1, 19);
        else
          flip(p, seq, 1 + (kind - 3) / 4, (kind - 3) % 4, 19);
      end
    base += 2 * 15 * PLANES;

    // Marker errors one good slice apart keep the lock, tag parity fails twice in a row
    for (int p = 0; p < PLANES; p++) begin
      flip(p, base + 6 * p, 2, 2, 19);
      flip(p, base + 6 * p + 2, 0, 3, 19);
      flip(p, base + 6 * p + 4, 1, 2, 18);
      flip(p, base + 6 * p + 5, 0, 1, 18);
    end
    base += 6 * PLANES + 2;

    // Two or three failed slices in one cell. The three byte errors of the last cell lie in
    // different words, so every word is rebuilt and that cell has no cell_err.
    flip(0, base + 0, 2, 1, 3);
    flip(2, base + 0, 3, 1, 19);
    flip(1, base + 4, 3, 1, 18);
    flip(3, base + 4, 0, 0, 0);
    flip(0, base + 8, 1, 0, 7);
    flip(1, base + 8, 2, 3, 12);
    flip(2, base + 8, 3, 2, 17);
    wait_output(base + 12);

    // Stray marker on an idle word of lane 2
    push_idle(0, 8, 4, 2);
    for (int p = 1; p < PLANES; p++)
      push_idle(p, 8);
    latency_expect(model.next_seq, 13, 13);
    wait_cells(6);

    // Single tag-channel flips, each followed by an idle gap
    for (int i = 0; i < 14; i++) begin
      int index;
      int lane;
      seq = model.next_seq + 2;
      case (i % 7)
        0: begin if (seq[0]) seq++; index = 0; lane = 0; end
        1: begin if (!seq[0]) seq++; index = 0; lane = 0; end
        2: begin index = 2; lane = 3; end
        3: begin index = 1; lane = 1; end
        4: begin index = 3; lane = 0; end
        5: begin index = 3; lane = 2; end
        default: begin index = 3; lane = 3; end
      endcase
      flip(i % PLANES, seq, index, lane, 18);
      latency_expect(seq, 13, (index < 3 || lane == 0) ? 14 : 13);
      wait_generated(seq);
      idle_all(4);
      latency_expect(model.next_seq, 13, 13);
      wait_output(seq + 6);
    end

    // A byte error on plane 0 in every table entry, each word rebuilt by its status
    seq = model.next_seq + 2;
    for (int i = 0; i < ENTRIES + 4; i++)
      flip(0, seq + i, i % 4, (i / 4) % LANES, (5 * i) % 18);
    wait_output(seq + ENTRIES + 8);

    // Tag parity failures on each plane in turn, in every table entry. The flip clears a set
    // tag bit, so the tag received at word 2 is older than the lookup, and only the exemption
    // of the entry being finalized keeps it from being pruned before its tag is replaced.
    // The slice alarms come from the tag parity alone, and releases stay one edge late until
    // the idle gap.
    reg_write(REG_ALARM, 32'h000F);
    seq = model.next_seq + 2;
    latency_expect(seq, 13, 14);
    for (int p = 0; p < PLANES; p++)
      for (int i = 0; i < ENTRIES + 4; i++) begin
        longint      at;
        logic [11:0] tag;
        at = seq + p * (ENTRIES + 4) + i;
        tag = tag_of(at);
        for (int k = 0; k < 11; k++)
          if (tag[k]) begin
            flip(p, at, k / LANES, k % LANES, 18);
            break;
          end
      end
    wait_generated(seq + PLANES * (ENTRIES + 4) - 1);
    idle_all(4);
    latency_expect(model.next_seq, 13, 13);
    wait_output(seq + PLANES * (ENTRIES + 4) + 4);
    reg_expect(REG_ALARM, 32'h000F, "ALARM slice bits after tag parity failures alone", 32'h000F);

    quiesce();
    check_registers(8'h0F);
    if (model.errors_out != 2)
      fail($sformatf("%0d cells with cell_err, expected 2", model.errors_out));
    if (model.skipped != 0)
      fail("slice errors skipped cells");

    // Plane 0 loses a slice, and the next one arrives with a flipped tag bit that reads as
    // the lost tag. That slice is found for the lost tag but carries its error flag, so the
    // cell is rebuilt; the plane then misses and is excluded.
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq + 2;
    if (seq[0])
      seq++;
    mute_from[0] = seq;
    mute_to[0] = seq + 1;
    flip(0, seq + 1, 0, 0, 18);
    model.set_mode(0, seq + 2, MODE_EXCLUDED);
    model.note_exclusion(0);
    latency_expect(seq, -1, -1);
    wait_output(seq + 12);
    quiesce();
    check_registers(8'h0E);
    reg_write(REG_LIVE, 32'h0F);
    latency_expect(model.next_seq, 13, 13);
    model.set_mode(0, model.next_seq, MODE_UNSURE);
    model.set_mode(0, model.next_seq + 1, MODE_LIVE);
    traffic_on = 1'b1;
    wait_cells(12);
    quiesce();
    check_registers(8'h0F);
  endtask

  // Byte errors judged word by word, with the traffic started if it was stopped
  task automatic word_status_cases();
    longint      seq;
    logic [31:0] errors_before;
    logic [31:0] rebuilt_before;
    latency_expect(model.next_seq, 13, 13);
    traffic_on = 1'b1;
    wait_cells(8);
    reg_write(REG_ALARM, 32'h1000);

    // One cell per case: cell_err words and counter steps
    for (int c = 0; c < 8; c++) begin
      logic [3:0] err_expected;
      int         rebuilt_expected;
      reg_read(REG_ERRORS, errors_before);
      reg_read(REG_REBUILT, rebuilt_before);
      seq = model.next_seq + 2;
      case (c)
        // Two data planes, different words
        0: begin
          byte_flip(0, seq, 1, 3, 1'b0);
          byte_flip(1, seq, 2, 6, 1'b1);
          err_expected = 4'b0000;
          rebuilt_expected = 1;
        end

        // Two data planes, same word
        1: begin
          byte_flip(0, seq, 3, 0, 1'b0);
          byte_flip(2, seq, 3, 7, 1'b0);
          err_expected = 4'b1000;
          rebuilt_expected = 0;
        end

        // Data plane and parity plane, different words
        2: begin
          byte_flip(1, seq, 0, 5, 1'b1);
          byte_flip(3, seq, 3, 2, 1'b0);
          err_expected = 4'b0000;
          rebuilt_expected = 1;
        end

        // Data plane and parity plane, same word
        3: begin
          byte_flip(2, seq, 1, 4, 1'b0);
          byte_flip(3, seq, 1, 1, 1'b1);
          err_expected = 4'b0010;
          rebuilt_expected = 0;
        end

        // Three data planes in one word, parity plane in another
        4: begin
          byte_flip(0, seq, 2, 2, 1'b1);
          byte_flip(1, seq, 2, 2, 1'b0);
          byte_flip(2, seq, 2, 5, 1'b0);
          byte_flip(3, seq, 0, 6, 1'b0);
          err_expected = 4'b0100;
          rebuilt_expected = 0;
        end

        // Every word of plane 1, and word 1 of plane 0
        5: begin
          for (int w = 0; w < 4; w++)
            byte_flip(1, seq, w, 2 * w + 1, w[0]);
          byte_flip(0, seq, 1, 0, 1'b1);
          err_expected = 4'b0010;
          rebuilt_expected = 1;
        end

        // Upstream error flag fails all of plane 2, byte error in word 3 of plane 0
        6: begin
          flip(2, seq, 3, 1, 18);
          byte_flip(0, seq, 3, 4, 1'b0);
          err_expected = 4'b1000;
          rebuilt_expected = 1;
        end

        // Every plane, each in its own word
        default: begin
          for (int p = 0; p < PLANES; p++)
            byte_flip(p, seq, (p + 1) % 4, 2 * p, p[0]);
          err_expected = 4'b0000;
          rebuilt_expected = 1;
        end
      endcase
      wait_output(seq + 1);
      if (!err_words.exists(seq))
        fail($sformatf("word status case %0d: cell tag %03h was not sent", c, tag_of(seq)));
      else if (err_words[seq] !== err_expected)
        fail($sformatf("word status case %0d: cell_err on words %4b, expected %4b", c, err_words[seq], err_expected));
      reg_expect(REG_ERRORS, errors_before + ((err_expected != '0) ? 1 : 0), "ERROR_COUNT over one cell");
      reg_expect(REG_REBUILT, rebuilt_before + 32'(rebuilt_expected), "REBUILD_COUNT over one cell");
      reg_expect(REG_ALARM, (err_expected != '0) ? 32'h1000 : 32'h0, "ALARM cell error bit", 32'h1000);
      reg_write(REG_ALARM, 32'h1000);
    end

    // Every status bit of every plane, four planes failing in four different words
    reg_read(REG_ERRORS, errors_before);
    reg_read(REG_REBUILT, rebuilt_before);
    seq = model.next_seq + 2;
    for (int i = 0; i < 32; i++)
      for (int p = 0; p < PLANES; p++)
        byte_flip(p, seq + i, (p + i) % 4, i / 4, i[0]);
    wait_output(seq + 33);
    for (int i = 0; i < 32; i++)
      if (err_words.exists(seq + i) && err_words[seq + i] != '0)
        fail($sformatf("cell tag %03h: cell_err on words %4b with byte errors in four different words",
                       tag_of(seq + i), err_words[seq + i]));
    reg_expect(REG_ERRORS, errors_before, "ERROR_COUNT over the status bit sweep");
    reg_expect(REG_REBUILT, rebuilt_before + 32'd32, "REBUILD_COUNT over the status bit sweep");

    quiesce();
    check_registers(8'h0F);
  endtask

  task automatic test_word_status();
    power_on_reset();
    word_status_cases();
  endtask

  // Core reset alone, at each lane phase, with APB accesses around it
  task automatic test_core_reset();
    int expected;
    set_offsets(0, 1, -1, 0);
    set_offsets(1, 1, 1, 1);
    set_offsets(2, -1, -1, -1);
    set_offsets(3, -1, 1, 0);
    expected = skew_latency();
    power_on_reset();
    latency_expect(0, expected, expected);
    traffic_on = 1'b1;
    wait_cells(12);
    reg_write(REG_IRQMASK, 32'h0AAA);

    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] data;
      logic [31:0] mask_expected;
      bit          err;
      core_reset_assert();
      clk_cycles(6);
      core_reset_release(phase);
      mask_expected = 32'h0;

      // Access in the first pclk cycle after the reset ends
      case (phase)
        0: begin
          apb_access(1'b1, REG_IRQMASK, 32'h1555, 1'b0, data, err);
          if (!err)
            mask_expected = 32'h1555;
        end
        1: begin
          apb_access(1'b0, REG_ID, 32'h0, 1'b0, data, err);
          if (!err && data !== ID_VALUE)
            fail($sformatf("ID reads %08h in the first access after the core reset", data));
        end
        2: begin
          apb_access(1'b0, REG_LIVE, 32'h0, 1'b0, data, err);
          if (!err && data !== 32'h0F)
            fail($sformatf("LIVE reads %08h in the first access after the core reset", data));
        end
        default: begin
          apb_access(1'b1, REG_IRQMASK, 32'h0333, 1'b0, data, err);
          if (!err)
            mask_expected = 32'h0333;
        end
      endcase
      irq_mask_shadow = mask_expected[13:0];

      wait_cells(16);
      reg_expect(REG_IRQMASK, mask_expected, "IRQ_MASK after the first access");
      reg_write(REG_IRQMASK, 32'h0);
      quiesce();
      check_registers(8'h0F);
      if (model.rebuilt_max != 0 || model.errors_out != 0 || model.skipped != 0)
        fail($sformatf("core reset at lane phase %0d cost rebuilt, failed or skipped cells", phase));
      traffic_on = 1'b1;
      wait_cells(4);
    end

    // Access in flight when the core reset asserts
    for (int hold = 8; hold <= 32; hold += 24) begin
      logic [31:0] data;
      bit          err;
      reg_write(REG_IRQMASK, 32'h0A0A);
      fork
        apb_access(1'b1, REG_IRQMASK, 32'h2AAA, 1'b0, data, err);
        begin
          @(negedge pclk);
          @(posedge pclk);
          #1;
          rst_n = 1'b0;
          core_reset_hit = 1'b1;
          model.restart(cyc);
          irq_mask_shadow = '0;
          clk_cycles(hold);
          core_reset_release();
        end
      join
      if (!err)
        fail("an access in flight at the core reset was not answered with pslverr");
      wait_cells(16);
      reg_expect(REG_IRQMASK, 32'h0, "IRQ_MASK after an access refused in the core reset");
      quiesce();
      check_registers(8'h0F);
      traffic_on = 1'b1;
      wait_cells(4);
    end

    // Accesses while the core is held in reset are refused at once
    begin
      logic [31:0] data;
      bit          err;
      reg_write(REG_IRQMASK, 32'h0C0C);
      core_reset_assert();
      pclk_cycles(6);
      apb_access(1'b0, REG_ID, 32'h0, 1'b0, data, err);
      if (!err || rst_n !== 1'b0)
        fail("a read while the core is in reset was not refused at once");
      apb_access(1'b1, REG_IRQMASK, 32'h3333, 1'b0, data, err);
      if (!err || rst_n !== 1'b0)
        fail("a write while the core is in reset was not refused at once");
      irq_mask_shadow = '0;
      core_reset_release();
      wait_cells(16);
      reg_expect(REG_IRQMASK, 32'h0, "IRQ_MASK after writes refused in the core reset");
    end

    // In test mode the core and partitions take their reset straight from the pin
    test_mode = 1'b1;
    reg_write(REG_IRQMASK, 32'h0F0F);
    core_reset_assert();
    clk_cycles(2);
    core_reset_release();
    wait_cells(16);
    reg_expect(REG_IRQMASK, 32'h0, "IRQ_MASK after a core reset in test mode");
    quiesce();
    check_registers(8'h0F);
    test_mode = 1'b0;
  endtask

  // Core reset pulses between two clock edges, one in each cycle of a LIVE write, in both
  // modes. A write answered with pslverr must leave LIVE at its reset value, and so must a
  // pulse that lands just after the core has taken the write. Only in test mode does the
  // pulse reach the registers without the synchronizer's two edges.
  task automatic test_reset_pulse();
    quiesce();
    for (int mode = 0; mode < 2; mode++)
      for (int delay = 0; delay < 12; delay++) begin
        logic [31:0] data;
        logic [31:0] live;
        bit          err;
        test_mode = mode[0];
        fork
          apb_access(1'b1, REG_LIVE, 32'h07, 1'b0, data, err);
          begin
            @(negedge pclk);
            repeat (delay) @(posedge clk);
            #1;
            rst_n = 1'b0;
            core_reset_hit = 1'b1;
            model.restart(cyc);
            #1;
            rst_n = 1'b1;
            model.set_epoch(cyc);
          end
        join
        clk_cycles(12);
        reg_read(REG_LIVE, live);
        if (live !== 32'h0F && (err || live !== 32'h07))
          fail($sformatf("LIVE reads %08h after a write of 07 with pslverr %0d and a reset pulse %0d cycles in (test_mode %0d)",
                         live, err, delay, mode));

        core_reset_assert();
        clk_cycles(6);
        core_reset_release();
        clk_cycles(12);
      end
    test_mode = 1'b0;
  endtask

  // APB reset alone in mid-traffic, and during a register write
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] mask_now;
    bit          err;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(10);
    reg_write(REG_IRQMASK, 32'h1234);
    mask_now = 32'h1234;
    flip(0, model.next_seq + 2, 1, 1, 2);
    wait_output(model.next_seq + 4);

    // Reset alone, then a write in its first cycle
    @(negedge pclk);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b1, REG_IRQMASK, 32'h0567, 1'b1, data, err);
    if (err)
      fail("pslverr on the first write after the APB reset");
    mask_now = 32'h0567;
    irq_mask_shadow = mask_now[13:0];
    reg_expect(REG_IRQMASK, mask_now, "IRQ_MASK written in the first cycle after the APB reset");
    reg_expect(REG_ALARM, 32'h1, "ALARM held over the APB reset");

    // Reset alone, then a read in its first cycle
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, 1'b1, data, err);
    if (err || data !== ID_VALUE)
      fail($sformatf("first read after the APB reset gives %08h with pslverr %0d", data, err));

    // Reset during a register write, at several points of the access
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] value;
      value = 32'h0100 + 32'(delay);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = REG_IRQMASK;
      pwdata = value;
      @(negedge pclk);
      penable = 1'b1;
      repeat (delay) @(negedge pclk);
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      irq_mask_shadow = 14'h3FFF;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      apb_access(1'b0, REG_IRQMASK, 32'h0, 1'b1, data, err);
      if (err)
        fail("pslverr on the first read after an APB reset in a write");
      if (data !== mask_now && data !== value)
        fail($sformatf("IRQ_MASK reads %08h after an APB reset in a write, expected %08h or %08h",
                       data, mask_now, value));
      mask_now = data;
      reg_expect(REG_ID, ID_VALUE, "ID after an APB reset in a write");
      reg_write(REG_IRQMASK, 32'h0200 + 32'(delay));
      mask_now = 32'h0200 + 32'(delay);
      reg_expect(REG_IRQMASK, mask_now, "IRQ_MASK written after an APB reset in a write");
    end

    // An access during the APB reset waits until the bridge is out of reset, in both modes
    for (int mode = 0; mode < 2; mode++) begin
      realtime release_time;
      test_mode = mode[0];
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      release_time = 0;
      fork
        apb_access(1'b0, REG_IRQMASK, 32'h0, 1'b1, data, err);
        begin
          repeat (6) @(negedge pclk);
          release_time = $realtime;
          presetn = 1'b1;
        end
      join
      if (err || data !== mask_now)
        fail($sformatf("access held over an APB reset reads %08h with pslverr %0d", data, err));
      if (release_time == 0 || apb_ready_time < release_time)
        fail($sformatf("access completed during the APB reset (test_mode %0d)", mode));
    end
    test_mode = 1'b0;

    quiesce();
    check_registers(8'h0F);
    reg_expect(REG_IRQMASK, mask_now, "IRQ_MASK at the end");
    if (model.skipped != 0 || model.rebuilt_max != 1)
      fail("traffic disturbed by the APB resets");
  endtask

  // Every register: reset value, access type, alarms, interrupt, counters
  task automatic test_registers();
    logic [31:0] data;
    power_on_reset();

    // Reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_LIVE, 32'h0F, "LIVE");
    reg_expect(REG_STATUS, 32'h0, "STATUS", 32'h0001_0FFF);
    reg_expect(REG_ALARM, 32'h0, "ALARM");
    reg_expect(REG_IRQMASK, 32'h0, "IRQ_MASK");
    reg_expect(REG_CELLS, 32'h0, "CELL_COUNT");
    reg_expect(REG_ERRORS, 32'h0, "ERROR_COUNT");
    reg_expect(REG_REBUILT, 32'h0, "REBUILD_COUNT");
    reg_expect(REG_SKIPPED, 32'h0, "SKIP_COUNT");
    reg_expect(REG_EXCLUDE, 32'h0, "EXCLUDE_COUNT");
    reg_expect(12'h018, 32'h0, "offset 018");
    reg_expect(12'h01C, 32'h0, "offset 01C");
    reg_expect(12'h034, 32'h0, "offset 034");
    reg_expect(12'hFFC, 32'h0, "offset FFC");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Access types
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write", 32'h0001_0FFF);
    reg_write(REG_CELLS, 32'h1234_5678);
    reg_write(REG_SKIPPED, 32'hFFFF_FFFF);
    reg_expect(REG_CELLS, 32'h0, "CELL_COUNT after a write");
    reg_expect(REG_SKIPPED, 32'h0, "SKIP_COUNT after a write");
    reg_write(12'h034, 32'hFFFF_FFFF);
    reg_expect(12'h034, 32'h0, "offset 034 after a write");
    reg_write(REG_IRQMASK, 32'hFFFF_FFFF);
    reg_expect(REG_IRQMASK, 32'h3FFF, "IRQ_MASK all ones");
    reg_write(REG_IRQMASK, 32'h2A5A);
    reg_expect(REG_IRQMASK, 32'h2A5A, "IRQ_MASK pattern");
    reg_write(12'h016, 32'h0155);
    reg_expect(REG_IRQMASK, 32'h0155, "IRQ_MASK written at offset 016");
    reg_expect(12'h003, ID_VALUE, "ID read at offset 003");
    reg_write(REG_IRQMASK, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write of 0");
    reg_write(REG_LIVE, 32'hFF);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after a write of ones");
    reg_write(REG_ALARM, 32'hFFFF_FFFF);
    reg_expect(REG_ALARM, 32'h0, "ALARM after a clear");

    // Traffic
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(10);
    reg_expect(REG_STATUS, 32'h0001_0000, "STATUS while aligned", 32'h0011_0000);

    // Slice alarm and interrupt mask
    flip(2, model.next_seq + 2, 1, 0, 3);
    wait_output(model.next_seq + 4);
    pclk_cycles(8);
    if (irq !== 1'b0)
      fail("irq high with the slice alarm masked");
    reg_expect(REG_ALARM, 32'h004, "ALARM after a slice error on plane 2");
    reg_write(REG_IRQMASK, 32'h0004);
    pclk_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with the slice alarm of plane 2 unmasked");
    reg_write(REG_IRQMASK, 32'h0003);
    pclk_cycles(8);
    if (irq !== 1'b0)
      fail("irq high with only other alarms unmasked");
    reg_write(REG_IRQMASK, 32'h3FFF);
    reg_write(REG_ALARM, 32'h0);
    reg_expect(REG_ALARM, 32'h004, "ALARM after a write of zeros");
    pclk_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with every alarm unmasked");
    reg_write(REG_ALARM, 32'h004);
    reg_expect(REG_ALARM, 32'h0, "ALARM after its clear");
    pclk_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after the alarm was cleared");

    // Cell error alarm, both byte errors in word 2
    flip(0, model.next_seq + 2, 2, 1, 4);
    flip(1, model.next_seq + 2, 2, 3, 11);
    wait_output(model.next_seq + 4);
    reg_expect(REG_ALARM, 32'h1003, "ALARM after a cell error");
    pclk_cycles(8);
    if (irq !== 1'b1)
      fail("irq low after a cell error");
    reg_write(REG_ALARM, 32'h1003);
    reg_write(REG_IRQMASK, 32'h0);

    // Exclusion and rejoin by register writes, with two passes of the excluded table
    model.set_mode(1, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h0D);
    model.set_mode(1, model.next_seq, MODE_EXCLUDED);
    wait_cells(2 * ENTRIES + 8);
    reg_expect(REG_LIVE, 32'h0D, "LIVE after a write of 0 to plane 1");
    model.set_mode(1, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h0F);
    model.set_mode(1, sent_seq[1] + 2, MODE_LIVE);
    wait_cells(8);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after the rejoin of plane 1");
    quiesce();
    check_registers(8'h0F);

    // Rejoin pending while the source is silent, cancelled, then pending again
    reg_write(REG_LIVE, 32'h07);
    reg_write(REG_LIVE, 32'h0F);
    reg_expect(REG_LIVE, 32'h87, "LIVE with plane 3 waiting to rejoin");
    reg_write(REG_LIVE, 32'h07);
    reg_expect(REG_LIVE, 32'h07, "LIVE after a write of 0 cancelled the rejoin");
    traffic_on = 1'b1;
    model.set_mode(3, model.next_seq, MODE_EXCLUDED);
    wait_cells(8);
    reg_expect(REG_LIVE, 32'h07, "LIVE with the rejoin of plane 3 cancelled");
    quiesce();
    reg_write(REG_LIVE, 32'h0F);
    reg_expect(REG_LIVE, 32'h87, "LIVE with plane 3 waiting to rejoin again");
    model.set_mode(3, model.next_seq, MODE_UNSURE);
    model.set_mode(3, model.next_seq + 2, MODE_LIVE);
    traffic_on = 1'b1;
    wait_cells(8);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after plane 3 rejoined");

    // Resync skips cells
    reg_write(REG_CTRL, 32'h1);
    wait_cells(12);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a resync");
    if (model.skipped == 0)
      fail("no cell skipped by a resync");

    // Every plane excluded: the tables fill and drop
    for (int p = 0; p < PLANES; p++)
      model.set_mode(p, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h00);
    clk_cycles(64);
    begin
      longint seen;
      seen = cells_total;
      clk_cycles(4 * 56);
      if (cells_total != seen)
        fail("cells sent with no live plane");
    end
    reg_expect(REG_LIVE, 32'h00, "LIVE with every plane excluded");
    model.alarm_expect[7:4] = 4'hF;
    reg_expect(REG_ALARM, 32'h00F0, "ALARM drops with every plane excluded", 32'h00F0);
    reg_write(REG_LIVE, 32'h0F);
    for (int p = 0; p < PLANES; p++)
      model.set_mode(p, sent_seq[p] + 2, MODE_LIVE);
    wait_cells(12);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after every plane rejoined");
    wait_cells(12);
    quiesce();
    check_registers(8'h0F);

    // Counters are read-only
    reg_write(REG_CELLS, 32'h0);
    reg_write(REG_ERRORS, 32'h0);
    reg_write(REG_REBUILT, 32'h0);
    reg_write(REG_EXCLUDE, 32'h5);
    check_registers(8'h0F);

    // Every alarm unmasked, then cleared
    reg_write(REG_IRQMASK, 32'h3FFF);
    pclk_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with alarms pending and unmasked");
    reg_write(REG_ALARM, 32'h3FFF);
    reg_expect(REG_ALARM, 32'h0, "ALARM after clearing every bit");
    pclk_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after every alarm was cleared");
    reg_write(REG_IRQMASK, 32'h0);
  endtask

  // Full tables beside an idle source. Only the word 0 of a new slice evicts.
  task automatic test_table_full();
    quiesce();
    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    clk_cycles(12);

    // Nothing prunes or reads with every plane excluded. Two slices lock and the next ENTRIES
    // fill the table.
    reg_write(REG_LIVE, 32'h00);
    queue_cells(2 + ENTRIES);
    while (!source_idle())
      @(posedge clk);
    clk_cycles(32);
    reg_expect(REG_ALARM, 32'h0, "ALARM drop bits with full tables and an idle source", 32'h00F0);

    // One slice more evicts on every plane
    queue_cells(1);
    while (!source_idle())
      @(posedge clk);
    clk_cycles(8);
    model.alarm_expect[7:4] = 4'hF;
    reg_expect(REG_ALARM, 32'h00F0, "ALARM drop bits after one slice more on full tables", 32'h00F0);

    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(12);
    quiesce();
    check_registers(8'h0F);
  endtask

  // Silent plane at the end of reset, planes locking at different times, lock counting
  task automatic test_acquire();
    power_on_reset();
    silence(2);
    traffic_on = 1'b1;
    model.note_exclusion(2);
    model.set_mode(2, 0, MODE_EXCLUDED);
    wait_cells(48, 4000);
    quiesce();
    check_registers(8'h0B);
    if (model.skipped != 0)
      fail("cells counted as skipped at the first acquisition");

    resume(2);
    latency_expect(model.next_seq, 13, 13);
    traffic_on = 1'b1;
    wait_cells(16);
    quiesce();
    check_registers(8'h0B);

    // Planes start one after another, all inside the window
    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    latency_expect(0, 13, 13);
    for (int p = 1; p < PLANES; p++)
      silence(p);
    traffic_on = 1'b1;
    clk_cycles(4 * 6);
    resume(1);
    clk_cycles(4 * 8);
    resume(3);
    clk_cycles(4 * 10);
    resume(2);
    wait_cells(24);
    quiesce();
    check_registers(8'h0F);
    if (model.skipped != 0 || model.rebuilt_max != 0)
      fail("planes locking at different times cost skipped or rebuilt cells");

    // Lock counting on the plane under test, which locks last, so the first cell follows
    // the first slice it stores. The slices before the first one seen in full fail their
    // measurement. The first one is good and the second restarts the count. A marker error
    // leaves the count at zero. A new lane offset loaded by the second slice's measurement
    // counts as the first good slice under it, and that slice is not judged, so the lock
    // comes one slice sooner than after a marker error. A stray marker just before word 0
    // fails the measurement of a good slice.
    // Every judgement here comes before the next measurement, so the lock slice is exact.
    traffic_on = 1'b1;
    for (int round = 0; round < 5 * PLANES; round++) begin
      int     plane;
      int     kind;
      longint release_cycle;
      longint first;
      longint at;
      longint expected;
      plane = round % PLANES;
      kind = round / PLANES;
      wait_cells(8);
      core_reset_assert();
      for (int p = 0; p < PLANES; p++)
        set_offsets(p, 0, 0, 0);
      clk_cycles(6);
      core_reset_release();
      release_cycle = cyc;
      @(posedge clk);
      first = sent_seq[plane];
      at = sent_cycle[plane];
      while (at < release_cycle + 5) begin
        first++;
        at += 4;
      end
      flip(plane, first - 2, 0, 2, 19);
      flip(plane, first - 1, 0, 2, 19);
      latency_expect(0, 13, 13);
      expected = first + 5;
      case (kind)
        // Missing marker, extra marker
        0: flip(plane, first + 1, 0, 2, 19);
        1: flip(plane, first + 1, 2, plane, 19);

        // Lane 1 late, or early after an idle word that it skips
        2: begin
          latency_expect(0, 14, 14);
          skew_plane = plane;
          skew_offset = 1;
          skew_cycle = at + 4;
          expected = first + 4;
        end
        3: begin
          idle_before(first + 1, 1);
          skew_plane = plane;
          skew_offset = -1;
          skew_cycle = at + 4;
          expected = first + 4;
        end

        // Stray lane 2 marker on the idle word before a good slice
        default: begin
          idle_before(first + 1, 1, plane, 2);
          expected = first + 4;
        end
      endcase
      while (sent_seq[plane] < first + 1)
        @(posedge clk);
      model.alarm_expect[plane] = 1'b0;
      wait_cells(12);
      if (model.first_seq != expected)
        fail($sformatf("round %0d: first cell after the lock of plane %0d is tag %03h, expected %03h", round,
                       plane, tag_of(model.first_seq), tag_of(expected)));
    end
    quiesce();
    check_registers(8'h0F);
    for (int p = 0; p < PLANES; p++)
      set_offsets(p, 0, 0, 0);
  endtask

  // Core reset with the given lane offsets on one plane and the others aligned, or the
  // power-on reset when the run starts here
  task automatic restart_core(int plane = -1, int l1 = 0, int l2 = 0, int l3 = 0);
    if (monitor_on) begin
      quiesce();
      core_reset_assert();
    end
    for (int p = 0; p < PLANES; p++)
      set_offsets(p, 0, 0, 0);
    if (plane >= 0)
      set_offsets(plane, l1, l2, l3);
    skew_cycle = -1;
    skew_lane = 1;
    if (monitor_on) begin
      clk_cycles(6);
      core_reset_release();
    end else begin
      power_on_reset();
    end
  endtask

  // Flips the highest clear bit of tag bits 0 to 10, so the received tag reads newer
  function automatic void flip_newer(int plane, longint seq);
    tag_t tag;
    tag = tag_of(seq);
    for (int k = TAG_W - 2; k >= 0; k--)
      if (!tag[k]) begin
        flip(plane, seq, k / LANES, k % LANES, 18);
        return;
      end
  endfunction

  // A lane one cycle late reads tag bits l, 4+l and 8+l one word early, so bit l takes the
  // tag channel of the word before the slice, which is 0. With bit 8+l clear the tag parity
  // still holds and lane 1 reads no upstream error, and with bit 4+l set the tag read is at
  // least 480 newer than the one sent. For lane 1, or the soonest of lanes 1 to 3, the
  // source can run up to 512 slices before a tag that suits.
  function automatic longint slip_seq(longint from, int lane);
    longint seq;
    tag_t   tag;
    seq = from;
    tag = tag_of(seq);
    while (tag[8 + lane] || !tag[4 + lane]) begin
      seq++;
      tag = tag_of(seq);
    end
    return seq;
  endfunction

  function automatic tag_t slipped_tag(tag_t tag, int lane);
    tag_t read;
    read = tag;
    read[lane] = 1'b0;
    read[4 + lane] = tag[lane];
    read[8 + lane] = tag[4 + lane];
    return read;
  endfunction

  // First cell of a slice at or after seq, due by the deadline
  task automatic cell_by(longint seq, longint deadline, string what);
    while (!(model.have_last && model.last_seq >= seq) && cyc < deadline)
      @(posedge clk);
    if (!(model.have_last && model.last_seq >= seq))
      fail($sformatf("%s: no cell for %0d cycles after cell tag %03h", what, cyc - last_sop_cycle, model.last_tag));
  endtask

  // Only the given plane live, the others excluded by a register write
  task automatic live_alone(int plane);
    for (int p = 0; p < PLANES; p++)
      if (p != plane)
        model.set_mode(p, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h1 << plane);
    for (int p = 0; p < PLANES; p++)
      if (p != plane)
        model.set_mode(p, model.next_seq, MODE_EXCLUDED);
  endtask

  // Plane 1 alone live, one slice with tag bit 10 flipped. The received tag reads 1024
  // ahead, and it must steer neither the lookup nor the controller before it is replaced.
  task automatic test_parity_alone();
    int          plane;
    longint      bad;
    tag_t        tag;
    logic [31:0] skipped_before;
    plane = 1;
    restart_core();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(8);
    latency_expect(model.last_seq + 1, -1, -1);
    live_alone(plane);
    latency_expect(model.next_seq, 13, 13);
    wait_cells(8);
    reg_read(REG_SKIPPED, skipped_before);

    // Cell of the failed slice, at most one edge late
    bad = model.next_seq + 2;
    tag = tag_of(bad);
    while (tag[10]) begin
      bad++;
      tag = tag_of(bad);
    end
    flip_newer(plane, bad);
    latency_expect(bad, 13, 14);
    wait_generated(bad + 8);
    clk_cycles(24);
    if (!err_words.exists(bad))
      fail($sformatf("cell tag %03h, its slice on plane %0d (the only live plane) failed by tag parity, was not sent",
                     tag_of(bad), plane));
    reg_expect(REG_SKIPPED, skipped_before, "SKIP_COUNT after a tag parity failure on the only live plane");
    quiesce();
    check_registers(8'h1 << plane);
    if (model.skipped != 0)
      fail($sformatf("%0d cells skipped around a tag parity failure on the only live plane", model.skipped));
  endtask

  // Resyncs with plane 2 two cycles behind, so that its head is the last one the acquisition
  // waits for, while its slices fail their tag parity with a tag that reads newer
  task automatic test_parity_acquire();
    int plane;
    plane = 2;
    restart_core();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(8);
    latency_expect(model.next_seq, 13, 14);
    push_idle(plane, 2);
    for (int trial = 0; trial < 8; trial++) begin
      longint      first;
      logic [31:0] skipped_before;
      logic [31:0] skipped_now;
      wait_cells(6);
      reg_read(REG_SKIPPED, skipped_before);
      first = model.next_seq;
      for (int k = 0; k < 12; k++)
        flip_newer(plane, first + k);
      while (sent_seq[plane] < first)
        @(posedge clk);
      clk_cycles(trial);
      reg_write(REG_CTRL, 32'h1);
      clk_cycles(48);
      reg_read(REG_SKIPPED, skipped_now);
      if (skipped_now - skipped_before > 8) begin
        fail($sformatf("resync %0d: SKIP_COUNT rose by %0d, from %0d, with tag parity failures on plane %0d",
                       trial, skipped_now - skipped_before, skipped_before, plane));
        break;
      end
    end
    wait_cells(8);
    quiesce();
    check_registers(8'h0F);
  endtask

  // Plane 2 lags by 12 slices, is excluded, and the backlog drains. LIVE then leaves it
  // alone, so it joins with no other live plane while its newest head is older than the
  // expected tag. No cell may leave twice or out of order, and nothing is skipped.
  task automatic test_rejoin_alone();
    int          plane;
    int          lag;
    longint      skipped_model;
    logic [31:0] skipped_before;
    plane = 2;
    lag = 12;
    restart_core();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(8);

    // Lag, exclusion and drain
    latency_expect(model.next_seq, -1, -1);
    push_idle(plane, 4 * lag);
    wait_cells(lag + 8);
    model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h0F & ~(32'h1 << plane));
    model.set_mode(plane, model.next_seq, MODE_EXCLUDED);
    idle_all(4 * (lag + 4));
    clk_cycles(4 * (2 * lag + 16));

    // Plane 2 left alone
    skipped_model = model.skipped;
    reg_read(REG_SKIPPED, skipped_before);
    model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
    live_alone(plane);
    model.set_mode(plane, model.next_seq, MODE_LIVE);
    wait_cells(12);
    reg_expect(REG_LIVE, 32'h1 << plane, "LIVE after the lagging plane joined alone");
    reg_expect(REG_SKIPPED, skipped_before, "SKIP_COUNT after the lagging plane joined alone");
    if (model.skipped != skipped_model)
      fail($sformatf("%0d cells skipped after the lagging plane joined alone", model.skipped - skipped_model));
    quiesce();
    check_registers(8'h1 << plane);
  endtask

  // A lagging plane is excluded while the backlog drains, so the expected tag runs ahead of
  // it, and is then left alone. Its acquisition keeps the expected tag, and so must the
  // acquisition after a resync that comes while the plane still delivers older tags. No cell
  // may leave twice or out of order, and nothing is skipped.
  task automatic test_resync_kept();
    for (int trial = 0; trial < 6; trial++) begin
      int          plane;
      int          lag;
      int          reads;
      longint      expected;
      longint      skipped_model;
      logic [31:0] skipped_before;
      logic [31:0] status;
      plane = trial % PLANES;
      lag = 32 + 4 * trial;
      restart_core();
      latency_expect(0, 13, 13);
      traffic_on = 1'b1;
      wait_cells(8);

      // Lag and exclusion
      latency_expect(model.next_seq, -1, -1);
      push_idle(plane, 4 * lag);
      wait_cells(lag + 8);
      model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
      reg_write(REG_LIVE, 32'h0F & ~(32'h1 << plane));
      model.set_mode(plane, model.next_seq, MODE_EXCLUDED);

      // Drain through every second slice, then full rate for the lag
      repeat (lag + 8) begin
        queue_cells(1);
        idle_all(4);
      end
      clk_cycles(8 * (lag + 8) + 4 * lag);

      // Plane left alone
      skipped_model = model.skipped;
      reg_read(REG_SKIPPED, skipped_before);
      model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
      live_alone(plane);
      model.set_mode(plane, model.next_seq, MODE_LIVE);
      reads = 0;
      do begin
        reg_read(REG_STATUS, status);
        reads++;
      end while (status[16] !== 1'b1 && reads < 8);
      expected = model.last_seq + 1;
      if (status[16] !== 1'b1 || status[11:0] !== tag_of(expected))
        fail($sformatf("lag %0d: STATUS reads %08h after plane %0d joined alone, expected aligned on tag %03h",
                       lag, status, plane, tag_of(expected)));

      // Resync while the plane still sends older tags
      clk_cycles(3 * trial);
      reg_write(REG_CTRL, 32'h1);
      if (sent_seq[plane] + 2 >= expected)
        fail($sformatf("lag %0d: plane %0d sent tag %03h before the resync, too close to the expected tag %03h",
                       lag, plane, tag_of(sent_seq[plane]), tag_of(expected)));
      wait_cells(12);
      reg_expect(REG_SKIPPED, skipped_before, "SKIP_COUNT after a resync with the joined plane alone");
      if (model.skipped != skipped_model)
        fail($sformatf("lag %0d: %0d cells skipped after a resync with plane %0d alone", lag,
                       model.skipped - skipped_model, plane));
      quiesce();
      check_registers(8'h1 << plane);
    end
  endtask

  // A lane slips one cycle late, first on plane 3 during a pause of 25 slice times with a
  // resync in it, then on the only live plane at full rate. The two slices after the slip
  // have marker errors and tags that read newer than the ones sent, with the tag parity
  // intact. Those tags are in doubt, so neither may reach a lookup or a head.
  //
  // The plane loses the lock on those two slices, may judge the third under its old offsets,
  // may fail the fourth, which loads the new ones, and locks on the fifth and sixth. Its first
  // slice stored after the slip is at most first + 6, so no head is newer and at most seven
  // cells are skipped after first - 1.
  task automatic test_marker_slip();
    int          plane;
    int          lane;
    longint      first;
    longint      back;
    int          due;
    logic [31:0] skipped_before;
    logic [31:0] skipped_now;
    logic [31:0] live;

    // Plane 3 pauses ahead of the slice first
    restart_core();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(12);
    reg_read(REG_SKIPPED, skipped_before);
    first = slip_seq(model.next_seq + 2, 1);
    wait_generated(first);
    delay_plane(3, first, 4 * 25);
    while (sent_seq[3] < first - 1)
      @(posedge clk);
    back = sent_cycle[3] + 4 + 4 * 25;
    $display("plane 3 comes back at tag %03h with lane 1 late, read as tag %03h", tag_of(first),
             slipped_tag(tag_of(first), 1));

    // Lane 1 late from the middle of the pause
    skew_plane = 3;
    skew_lane = 1;
    skew_offset = 1;
    skew_cycle = back - 50;
    model.set_mode(3, first, MODE_UNSURE);
    model.alarm_expect[3] = 1'b1;
    latency_expect(first, -1, -1);

    // Resync early in the pause, after the release of first - 1
    while (cyc < back - 4 * 25 + 2)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h1);

    // A slice that plane 3 loses after the acquisition holds releases until planes 0 to 2
    // reach the lead level, at most LEAD_LEVEL - 1 slices past an expected tag of first + 7
    // or older. They received first when the pause began, so the next cell has left within
    // that many slice times, the worst latency of 16 and its four words.
    due = 4 * (7 + LEAD_LEVEL - 1) + 16 + 4;
    cell_by(first, back - 4 * 25 + due, "resync with lane 1 of plane 3 slipped");
    reg_read(REG_SKIPPED, skipped_now);
    if (skipped_now - skipped_before > 7)
      fail($sformatf("SKIP_COUNT rose by %0d over the resync with lane 1 of plane 3 slipped, expected at most 7",
                     skipped_now - skipped_before));
    wait_cells(32, 4 * 32 + 8);

    // Plane 3 may have been excluded there, and its slices rebuilt since
    reg_read(REG_LIVE, live);
    if (live[2:0] !== 3'b111)
      fail($sformatf("LIVE reads %08h after the resync with lane 1 of plane 3 slipped, planes 0 to 2 must stay live",
                     live));
    if (!live[3])
      model.note_exclusion(3);
    quiesce();
    check_registers(live[7:0]);

    // Plane 0 alone, one lane slips at full rate
    plane = 0;
    restart_core();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(8);
    latency_expect(model.last_seq + 1, -1, -1);
    live_alone(plane);
    latency_expect(model.next_seq, 13, 13);
    wait_cells(8);
    reg_read(REG_SKIPPED, skipped_before);

    // The lane whose slip can come soonest, lane 3 on a tie
    lane = 3;
    first = slip_seq(model.next_seq + 2, 3);
    for (int l = 2; l > 0; l--)
      if (slip_seq(model.next_seq + 2, l) < first) begin
        lane = l;
        first = slip_seq(model.next_seq + 2, l);
      end
    while (sent_seq[plane] < first - 1)
      @(posedge clk);
    back = sent_cycle[plane] + 4;
    skew_plane = plane;
    skew_lane = lane;
    skew_offset = 1;
    skew_cycle = back;
    $display("plane %0d alone sends tag %03h as lane %0d slips late, read as tag %03h", plane, tag_of(first), lane,
             slipped_tag(tag_of(first), lane));
    model.set_mode(plane, first, MODE_UNSURE);
    model.set_mode(plane, first + 8, MODE_LIVE);
    model.alarm_expect[plane] = 1'b1;
    latency_expect(first, -1, -1);

    // The two slices with marker errors may leave under tags replaced by the last tag plus
    // one, so the time counts to the cell after them. The cell of first + 7 arrives 28 cycles
    // after the slip and has left within the worst latency of 16 and its four words.
    due = 4 * 7 + 16 + 4;
    cell_by(first + 2, back + due, $sformatf("lane %0d of the only live plane slipped", lane));
    reg_read(REG_SKIPPED, skipped_now);
    if (skipped_now - skipped_before > 7)
      fail($sformatf("SKIP_COUNT rose by %0d after lane %0d of the only live plane slipped, expected at most 7",
                     skipped_now - skipped_before, lane));
    wait_cells(32, 4 * 32 + 8);
    quiesce();
    check_registers(8'h1 << plane);
    skew_lane = 1;
  endtask

  // Single marker errors, and a plane losing lock, also between a hit and its read
  task automatic test_lock_loss();
    logic [31:0] rebuilt_before;
    int          caught;
    rebuilt_before = '0;
    caught = 0;
    power_on_reset();
    latency_expect(0, 13, 13);
    traffic_on = 1'b1;
    wait_cells(10);

    // One marker error alone keeps the lock, on every plane after 0 to 3 idle words. Only
    // that slice fails, and a failed parity slice alone is not rebuilt. Its tag is in doubt,
    // so its cell is released one edge late, and at full rate so is every cell after it up to
    // the idle words before the next failed slice.
    for (int gap = 0; gap < 4; gap++)
      for (int plane = 0; plane < PLANES; plane++) begin
        longint      bad;
        logic [31:0] rebuilt_now;
        reg_read(REG_REBUILT, rebuilt_before);
        if (gap > 0)
          idle_all(gap);
        bad = model.next_seq;
        latency_expect(bad, 14, 14);
        case ((gap + plane) % 4)
          0: flip(plane, bad, 0, 1 + plane % 3, 19);
          1: flip(plane, bad, 1, plane, 19);
          2: flip(plane, bad, 2, 3 - plane, 19);
          default: flip(plane, bad, 3, (plane + 1) % 4, 19);
        endcase
        wait_output(bad + 2);
        reg_read(REG_REBUILT, rebuilt_now);
        if (rebuilt_now != rebuilt_before + ((plane < 3) ? 1 : 0))
          fail($sformatf("REBUILD_COUNT went from %0d to %0d over one marker error on plane %0d after %0d idle words",
                         rebuilt_before, rebuilt_now, plane, gap));
        reg_expect(REG_LIVE, 32'h0F, "LIVE after one marker error");
      end
    quiesce();
    check_registers(8'h0F);
    if (model.exclusions != 0 || model.skipped != 0 || model.errors_out != 0)
      fail("one marker error excluded a plane, skipped cells or failed a cell");
    reg_write(REG_ALARM, 32'h3FFF);

    // Two marker errors in a row on the parity plane lose its lock and flush its table. The
    // first one's cell leaves one edge late. The second one's entry is hidden in the cycle
    // of the flush, so its cell is never found on the parity plane and waits until the other
    // planes reach the lead level, WINDOW slices on, where the parity plane is excluded. The
    // backlog then leaves one edge later.
    latency_expect(model.next_seq, 13, 13);
    traffic_on = 1'b1;
    wait_cells(4);
    idle_all(1);
    begin
      longint bad;
      longint rebuilt_model;
      bad = model.next_seq;
      rebuilt_model = model.rebuilt_max;
      flip(3, bad, 0, 2, 19);
      flip(3, bad + 1, 2, 1, 19);
      model.set_mode(3, bad + 1, MODE_EXCLUDED);
      model.note_exclusion(3);
      latency_expect(bad, 14, 14);
      latency_expect(bad + 1, 13 + 4 * WINDOW + 1, 13 + 4 * WINDOW + 1);
      wait_output(bad + 8, 4 * ENTRIES + 200);
      quiesce();
      check_registers(8'h07);
      if (model.skipped != 0 || model.errors_out != 0 || model.rebuilt_max != rebuilt_model)
        fail("the loss of lock of the parity plane skipped, failed or rebuilt cells");
    end
    reg_write(REG_LIVE, 32'h0F);
    reg_expect(REG_LIVE, 32'h87, "LIVE with the parity plane waiting to rejoin");
    model.set_mode(3, model.next_seq, MODE_UNSURE);
    model.set_mode(3, model.next_seq + 2, MODE_LIVE);
    latency_expect(model.next_seq, 13, 13);
    traffic_on = 1'b1;
    wait_cells(10);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after the parity plane rejoined");
    quiesce();
    check_registers(8'h0F);

    for (int round = 0; round < 10; round++) begin
      int          lead;
      int          plane;
      logic [7:0]  live_pending;
      longint      bad;
      logic [31:0] rebuilt_now;
      longint      stalled;
      longint      late;
      longint      on_time;

      // One data plane a few cycles early, so that the loss of lock sweeps across a read
      lead = (round < 5) ? round + 2 : round;
      plane = round % 3;
      live_pending = 8'h0F ^ (8'h11 << plane);
      for (int p = 0; p < PLANES; p++)
        if (p != plane)
          push_idle(p, lead);
      latency_expect(model.next_seq, 13, 13);
      traffic_on = 1'b1;
      wait_cells(10);

      // Rebuilt cells counted from here, once the last rejoin has settled
      reg_read(REG_REBUILT, rebuilt_before);
      record_seq.delete();
      record_latency.delete();
      record_on = 1'b1;

      // Two slices in a row with marker errors, the second found at word 0 or word 3
      bad = model.next_seq + 2;
      if (round < 5) begin
        flip(plane, bad, 2, 2, 19);
        flip(plane, bad + 1, 0, 2, 19);
      end else begin
        flip(plane, bad, 0, 3, 19);
        flip(plane, bad + 1, 3, 3, 19);
      end
      model.set_mode(plane, bad - 4, MODE_UNSURE);
      latency_expect(bad - 4, -1, -1);
      model.note_exclusion(plane);
      wait_output(bad + 12);
      quiesce();
      check_registers(8'h0F & ~(8'h01 << plane));

      // Cells rebuilt before the stall that were neither bad nor excluded: a hit lost before its read
      record_on = 1'b0;
      reg_read(REG_REBUILT, rebuilt_now);
      stalled = -1;
      foreach (record_seq[i])
        if (stalled < 0 && record_latency[i] > 13)
          stalled = record_seq[i];
      late = 0;
      foreach (record_seq[i])
        if (record_seq[i] >= stalled)
          late++;
      on_time = longint'(rebuilt_now - rebuilt_before) - late - ((bad < stalled) ? 1 : 0) - ((bad + 1 < stalled) ? 1 : 0);
      if (stalled < 0 || on_time < 0 || on_time > 1)
        fail($sformatf("round %0d: %0d cells rebuilt, not explained by the stall at tag %03h", round,
                       rebuilt_now - rebuilt_before, tag_of(stalled)));
      caught += int'(on_time);

      // Rejoin, pending until the source sends again
      reg_write(REG_LIVE, 32'h0F);
      reg_expect(REG_LIVE, 32'(live_pending), "LIVE with the plane waiting to rejoin");
      model.set_mode(plane, model.next_seq, MODE_UNSURE);
      model.set_mode(plane, model.next_seq + 2, MODE_LIVE);
    end
    traffic_on = 1'b1;
    wait_cells(10);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after the last rejoin");
    quiesce();
    check_registers(8'h0F);
    if (model.errors_out != 0 || model.skipped != 0)
      fail("cell_err or skipped cells after a loss of lock on one plane");
    $display("lock lost between a hit and its read in %0d of 10 rounds", caught);
    if (caught == 0)
      fail("no round lost lock between a hit and its read");

    // Plane 0 alone loses lock. The lock count starts again from zero, so the first slice
    // stored is the third after the loss, and the reacquisition skips to the one after it.
    traffic_on = 1'b1;
    wait_cells(4);
    for (int p = 1; p < PLANES; p++)
      model.set_mode(p, model.last_seq + 1, MODE_UNSURE);
    latency_expect(model.last_seq + 1, -1, -1);
    reg_write(REG_LIVE, 32'h01);
    for (int p = 1; p < PLANES; p++)
      model.set_mode(p, model.next_seq, MODE_EXCLUDED);
    wait_cells(8);
    begin
      longint bad;
      longint first_after;
      bad = model.next_seq + 2;
      flip(0, bad, 2, 2, 19);
      flip(0, bad + 1, 0, 2, 19);
      record_seq.delete();
      record_latency.delete();
      record_on = 1'b1;
      wait_output(bad + 2);
      wait_cells(4);
      record_on = 1'b0;
      first_after = -1;
      foreach (record_seq[i])
        if (first_after < 0 && record_seq[i] > bad + 1)
          first_after = record_seq[i];
      if (first_after != bad + 5)
        fail($sformatf("first cell after the loss of lock of plane 0 alone is tag %03h, expected %03h",
                       tag_of(first_after), tag_of(bad + 5)));
    end
    for (int p = 1; p < PLANES; p++)
      model.set_mode(p, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h0F);
    for (int p = 1; p < PLANES; p++)
      model.set_mode(p, sent_seq[p] + 2, MODE_LIVE);
    wait_cells(10);
    reg_expect(REG_LIVE, 32'h0F, "LIVE after planes 1 to 3 rejoined");
    quiesce();
    check_registers(8'h0F);
  endtask

  task automatic wait_source();
    while (!source_idle())
      @(posedge clk);
    clk_cycles(24);
  endtask

  // Plane 2 with lane 1 late and excluded. After a loss of lock the second good slice must
  // lock even though the slice right behind it lacks a marker on word 0, and that slice and a
  // later byte error must raise the slice alarm.
  task automatic test_relock_late();
    int     plane;
    longint seq;
    plane = 2;
    restart_core(plane, 1, -1, 0);
    latency_expect(0, -1, -1);
    traffic_on = 1'b1;
    wait_cells(8);
    model.set_mode(plane, model.last_seq + 1, MODE_UNSURE);
    reg_write(REG_LIVE, 32'h0F & ~(32'h1 << plane));
    model.set_mode(plane, model.next_seq, MODE_EXCLUDED);
    quiesce();

    // Loss of lock
    seq = model.next_seq;
    queue_cells(2);
    flip(plane, seq, 0, 2, 19);
    flip(plane, seq + 1, 0, 3, 19);
    wait_source();
    reg_write(REG_ALARM, 32'h3FFF);

    // Relock, with a marker error right behind it
    seq = model.next_seq;
    queue_cells(3);
    flip(plane, seq + 2, 0, 3, 19);
    wait_source();
    reg_expect(REG_ALARM, 32'h1 << plane, "ALARM after a marker error right behind the relock of a plane with a late lane",
               32'h000F);
    reg_write(REG_ALARM, 32'h000F);

    // Byte error after an idle gap
    seq = model.next_seq;
    queue_cells(1);
    byte_flip(plane, seq, 1, 5, 1'b0);
    wait_source();
    reg_expect(REG_ALARM, 32'h1 << plane, "ALARM after a byte error that follows the relock of a plane with a late lane",
               32'h000F);
    quiesce();
    check_registers(8'h0F & ~(8'h1 << plane));
  endtask

  // Plane 2 alone live with lane 1 late. Lane 1 slips to aligned over an idle word, so lane 0
  // leaves its delay register when the new offsets load. The load counts as the first good
  // slice, the lock must come on the next good one, and the first slice stored after it must
  // be found.
  task automatic test_relock_slip();
    int     plane;
    longint first;
    longint first_after;
    plane = 2;
    restart_core(plane, 1, -1, 0);
    latency_expect(0, -1, -1);
    traffic_on = 1'b1;
    wait_cells(8);
    live_alone(plane);
    wait_cells(8);

    // Slices 1 and 2 after the slip lose the lock, 4 loads the offsets, 5 locks, and 6 is
    // the first stored. Rule 3c acquires past it at once, so the first cell after the loss
    // is 7.
    first = model.next_seq;
    wait_generated(first + 1);
    idle_before(first + 1, 1);
    while (sent_seq[plane] < first)
      @(posedge clk);
    // Lane 1 shows the idle word one cycle after lane 0, so it slips one cycle later
    skew_plane = plane;
    skew_offset = 0;
    skew_cycle = sent_cycle[plane] + 5;
    model.set_mode(plane, first + 1, MODE_UNSURE);
    model.set_mode(plane, first + 6, MODE_LIVE);
    model.alarm_expect[plane] = 1'b1;
    record_seq.delete();
    record_latency.delete();
    record_on = 1'b1;
    wait_output(first + 10);
    record_on = 1'b0;
    first_after = -1;
    foreach (record_seq[i])
      if (first_after < 0 && record_seq[i] > first + 2)
        first_after = record_seq[i];
    if (first_after != first + 7)
      fail($sformatf("first cell after the relock of plane %0d alone is tag %03h, expected %03h",
                     plane, tag_of(first_after), tag_of(first + 7)));
    quiesce();
    check_registers(8'h1 << plane);
  endtask

  // ===========================================================================
  // Repeated frame tag
  // ===========================================================================

  // Tag and lock events of a slice as its plane's checker will see them
  function automatic void note_tag(int plane);
    logic [11:0] tag;
    bit          parity_flip;
    bit          marker_ok;
    tag = gen_stray[plane] ? gen_tag[plane] : tag_of(gen_seq[plane]);
    parity_flip = (gen_flaw[plane] == FLAW_TAG_PARITY);
    marker_ok = (gen_flaw[plane] != FLAW_MARKER);
    foreach (flips[i])
      if (!gen_stray[plane] && flips[i].plane == plane && flips[i].seq == gen_seq[plane]) begin
        if (flips[i].bit_index == 19)
          marker_ok = 1'b0;
        if (flips[i].bit_index == 18 && flips[i].index < 3) begin
          tag[4*flips[i].index + flips[i].lane] ^= 1'b1;
          parity_flip ^= 1'b1;
        end
        if (flips[i].bit_index == 18 && flips[i].index == 3 && flips[i].lane == 0)
          parity_flip ^= 1'b1;
      end
    if (gen_stray[plane] && plane == 0)
      strays_sent++;
    if (gen_flaw[plane] != FLAW_NONE)
      model.alarm_expect[plane] = 1'b1;
    if (rst_n === 1'b1)
      model.note_tag(plane, tag, !parity_flip, marker_ok);
  endfunction

  // Stray slices on every plane ahead of a queued slice, with the tag of the slice before it
  // unless another is given
  function automatic void repeat_before(longint seq, int count, flaw_e flaw = FLAW_NONE, int tag = -1);
    for (int p = 0; p < PLANES; p++) begin
      int place;
      place = -1;
      foreach (plane_queue[p][i])
        if (place < 0 && plane_queue[p][i].kind == ITEM_SLICE && plane_queue[p][i].seq == seq)
          place = i;
      if (place < 0) begin
        fail($sformatf("slice of tag %03h is no longer queued on plane %0d", tag_of(seq), p));
        return;
      end
      for (int k = 0; k < count; k++) begin
        item_t item;
        item.kind = ITEM_STRAY;
        item.seq = seq;
        item.cycles = 4;
        item.mark_at = -1;
        item.mark_lane = 0;
        item.tag = (tag < 0) ? tag_of(seq - 1) : 12'(tag);
        item.flaw = flaw;
        plane_queue[p].insert(place + k, item);
      end
    end
  endfunction

  task automatic wait_strays(int count);
    while (strays_sent < count)
      @(posedge clk);
  endtask

  // Failed slices, seven and eight repeats, a run broken by a good slice, a tag parity
  // failure within a run, and the flag over a long run
  task automatic test_repeat_counts();
    longint seq;
    tag_t   raised;
    tag_t   other;
    reg_write(REG_ALARM, 32'h3FFF);

    // Pulses for failed slices, one plane after another, never read as a repeated tag
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq + 2;
    for (int k = 0; k < 64; k++)
      flip(k % PLANES, seq + k, 3, 1, 18);
    wait_generated(seq);
    for (int k = 0; k < 12; k++)
      reg_expect(REG_STATUS, 32'h0, "STATUS during a stream of failed slices", 32'h0F00_0000);
    wait_output(seq + 64);
    quiesce();
    check_registers(8'h0F);
    reg_write(REG_ALARM, 32'h3FFF);

    // Seven repeats raise nothing, eight raise alarm on every plane
    for (int count = 7; count <= 8; count++) begin
      traffic_on = 1'b1;
      wait_cells(4);
      seq = model.next_seq - 2;
      repeat_before(seq + 1, count);
      raised = tag_of(seq);
      wait_output(seq + 4);
      quiesce();
      check_registers(8'h0F);
      reg_expect(REG_ALARM, (count == 8) ? 32'hF : 32'h0, $sformatf("ALARM after %0d repeats", count), 32'hF);
    end
    reg_write(REG_ALARM, 32'h3FFF);

    // Five repeats, a good slice, and five repeats of its tag
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq - 2;
    repeat_before(seq + 1, 5);
    wait_generated(seq + 2);
    repeat_before(seq + 2, 5);
    wait_output(seq + 4);
    quiesce();
    check_registers(8'h0F);
    reg_expect(REG_ALARM, 32'h0, "ALARM after two runs of five repeats", 32'hF);

    // Seven repeats, a tag parity failure, one repeat. The failed slice is passed over, so the
    // flag rises. Its descriptor takes the next tag and is found for it, so that cell, already
    // queued behind the repeats, is sent with every slice failed.
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq - 2;
    strays_sent = 0;
    repeat_before(seq + 1, 7);
    repeat_before(seq + 1, 1, FLAW_TAG_PARITY);
    repeat_before(seq + 1, 8);
    for (int p = 0; p < PLANES; p++) begin
      model.set_mode(p, seq + 1, MODE_UNSURE);
      model.set_mode(p, seq + 2, MODE_LIVE);
    end
    latency_expect(seq + 1, -1, -1);
    latency_expect(seq + 2, 13, 13);
    wait_strays(11);
    reg_expect(REG_STATUS, 32'h0F00_0000, "STATUS after a repeat that follows a tag parity failure",
               32'h0F00_0000);
    wait_output(seq + 4);
    quiesce();
    check_registers(8'h0F);
    reg_write(REG_ALARM, 32'h3FFF);

    // Over a long run the flag holds, and the slice alarm bits cannot be cleared. The run
    // repeats an older tag that differs from the one of the eight repeats in bits 0 to 10, so
    // that each bit of the comparison raises the flag both ways.
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq - 2;
    other = raised ^ 12'h7FF;
    if (!tag_newer(tag_of(seq + 1), other))
      other ^= 12'h800;
    if (!tag_newer(tag_of(seq + 1), other))
      fail($sformatf("no older tag unlike %03h in bits 0 to 10", raised));
    strays_sent = 0;
    repeat_before(seq + 1, 37, FLAW_NONE, other);
    wait_strays(12);
    reg_expect(REG_STATUS, 32'h0F00_0000, "STATUS during a long run of repeats", 32'h0F00_0000);
    reg_write(REG_ALARM, 32'hF);
    reg_expect(REG_ALARM, 32'hF, "ALARM cleared during a long run of repeats", 32'hF);
    wait_output(seq + 4);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a long run of repeats", 32'h0F00_0000);
    quiesce();
    check_registers(8'h0F);
  endtask

  // Seven repeats on either side of a loss of lock on every plane raise nothing. The slice
  // that loses the lock is not counted, and the two after it lock again.
  task automatic test_repeat_lock_loss();
    longint seq;
    reg_write(REG_ALARM, 32'h3FFF);
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq - 2;
    strays_sent = 0;
    repeat_before(seq + 1, 6);
    repeat_before(seq + 1, 2, FLAW_MARKER);
    repeat_before(seq + 1, 9);

    // Clear the alarms of the two marker errors once the lock is back
    wait_strays(11);
    reg_write(REG_ALARM, 32'hF);
    wait_output(seq + 4);
    quiesce();
    check_registers(8'h0F);
    reg_expect(REG_ALARM, 32'h0, "ALARM after seven repeats on either side of a loss of lock", 32'hF);
  endtask

  // A core reset within a run of repeats starts the count again
  task automatic test_repeat_reset();
    longint seq;
    traffic_on = 1'b1;
    wait_cells(4);
    seq = model.next_seq - 2;
    strays_sent = 0;
    repeat_before(seq + 1, 18);
    wait_strays(8);
    core_reset_assert();
    clk_cycles(6);
    core_reset_release();
    wait_output(seq + 4);
    quiesce();
    check_registers(8'h0F);
    reg_expect(REG_ALARM, 32'h0, "ALARM after a core reset within a run of repeats", 32'hF);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Tags start just short of the wrap
    model = new(1, 4090);

    case (test_name)
      "workload":    test_workload();
      "lanes":       test_lanes();
      "window":      begin
        test_window();
        test_reset_lag();
      end
      "early":       test_early();
      "rejoin":      test_rejoin();
      "faults":      test_faults();
      "word_status": test_word_status();
      "core_reset":  begin
        test_core_reset();
        test_reset_pulse();
        test_repeat_reset();
      end
      "apb_reset":   test_apb_reset();
      "registers":   begin
        test_registers();
        test_table_full();
      end
      "acquire":     begin
        test_acquire();
        test_parity_alone();
        test_parity_acquire();
        test_rejoin_alone();
        test_resync_kept();
        test_marker_slip();
      end
      "lock_loss":   begin
        test_lock_loss();
        test_repeat_lock_loss();
        test_relock_late();
        test_relock_slip();
      end

      // Single cases of the acquire, lock_loss and window runs, for debugging
      "parity_alone":   test_parity_alone();
      "parity_acquire": test_parity_acquire();
      "rejoin_alone":   test_rejoin_alone();
      "resync_kept":    test_resync_kept();
      "relock_late":    test_relock_late();
      "relock_slip":    test_relock_slip();
      "marker_slip":    test_marker_slip();
      "reset_lag":      test_reset_lag();

      // The errors run also takes the word status cases, because sign-off allows twelve
      // runs and the list is full
      "errors": begin
        test_errors();
        word_status_cases();
        test_repeat_counts();
      end

      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
