// -----------------------------------------------------------------------------
// dsk_align_ctrl.sv
// Alignment controller: expected tag, release and exclusion
// -----------------------------------------------------------------------------

module dsk_align_ctrl
  import dsk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [PLANES-1:0]   lkp_hit,
  input  logic [PLANES-1:0]   head_vld,
  input  logic [PLANES-1:0]   lead,
  input  logic [TAG_W-1:0]    head_tag0,
  input  logic [TAG_W-1:0]    head_tag1,
  input  logic [TAG_W-1:0]    head_tag2,
  input  logic [TAG_W-1:0]    head_tag3,

  output logic [TAG_W-1:0]    lkp_tag,
  output logic                lkp_vld,
  output logic [PLANES-1:0]   flush,
  output logic [PLANES-1:0]   rd_req,

  input  logic                resync,
  input  logic                live_wr,
  input  logic [PLANES-1:0]   live_wdata,
  output logic [PLANES-1:0]   live,
  output logic [PLANES-1:0]   rejoin,
  output logic [PLANES-1:0]   excluded,
  output logic [TAG_W-1:0]    skipped,
  output logic                acquiring
);

  // True when the planes in more outnumber the planes in fewer
  function automatic logic outnumber(input logic [PLANES-1:0] more, input logic [PLANES-1:0] fewer);
    logic [2:0] count_more;
    logic [2:0] count_fewer;
    count_more  = 3'(more[0]) + 3'(more[1]) + 3'(more[2]) + 3'(more[3]);
    count_fewer = 3'(fewer[0]) + 3'(fewer[1]) + 3'(fewer[2]) + 3'(fewer[3]);
    return count_more > count_fewer;
  endfunction

  logic [TAG_W-1:0] head_tag [PLANES];

  assign head_tag[0] = head_tag0;
  assign head_tag[1] = head_tag1;
  assign head_tag[2] = head_tag2;
  assign head_tag[3] = head_tag3;

  // ---------------------------------------------------------------------------
  // Spacing counter
  // ---------------------------------------------------------------------------

  // Plane outputs are used only on the fourth edge after a change of lkp_tag,
  // lkp_vld or a live plane's flush, because lead and head_tag are registered
  // three edges after that change.
  logic [1:0] since;
  logic       settled;
  logic       change;

  assign settled = &since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= '0;
    end else if (change) begin
      since <= '0;
    end else if (!settled) begin
      since <= since + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag compares
  // ---------------------------------------------------------------------------

  logic [PLANES-1:0] head_newer;
  logic [PLANES-1:0] newest;
  logic [TAG_W-1:0]  newest_next;
  logic [TAG_W-1:0]  head_next [PLANES];

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      head_newer[p] = tag_newer(head_tag[p], lkp_tag);
      head_next[p]  = head_tag[p] + 1'b1;
    end
  end

  // The newest live head wins every pairwise compare, and a tie goes to the
  // lower plane, so at most one plane is selected
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      newest[p] = live[p];
      for (int q = 0; q < PLANES; q++) begin
        if (q < p) begin
          newest[p] = newest[p] & (~live[q] | tag_newer(head_tag[p], head_tag[q]));
        end else if (q > p) begin
          newest[p] = newest[p] & (~live[q] | ~tag_newer(head_tag[q], head_tag[p]));
        end
      end
    end
  end

  always_comb begin
    newest_next = '0;
    for (int p = 0; p < PLANES; p++) begin
      newest_next = newest_next | (head_next[p] & {TAG_W{newest[p]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic [PLANES-1:0] hits;
  logic [PLANES-1:0] misses;
  logic [PLANES-1:0] with_head;
  logic [PLANES-1:0] without_head;
  logic              any_live;
  logic              any_lead;
  logic              run;
  logic              idle;
  logic              release_cell;
  logic              acquire_take;
  logic              acquire_lead;
  logic              run_window;
  logic              run_lost;
  logic              run_empty;
  logic              take;
  logic              window_flip;
  logic              lead_flip;
  logic              run_drop;
  logic [PLANES-1:0] exclude;

  assign hits         = live & lkp_hit;
  assign misses       = live & ~lkp_hit;
  assign with_head    = live & head_vld;
  assign without_head = live & ~head_vld;
  assign any_live     = |live;
  assign any_lead     = |(live & lead);

  assign run  = settled & lkp_vld & ~resync;
  assign idle = settled & ~lkp_vld & ~resync & any_live;

  // Release path from the partitions' hit registers, kept to a few levels
  assign release_cell = run & any_live & ~|misses;

  assign acquire_take = idle & ~|without_head;
  assign acquire_lead = idle & |without_head & any_lead;
  assign run_window   = run & |misses & any_lead;
  assign run_empty    = run & ~any_live;

  // Every live head is newer than the expected tag, so it was lost on every
  // plane. Every live plane has a head, so the tag is taken again at once as
  // acquisition would take it four edges later. This keeps the releases on
  // their steady edge instead of four cycles late until the next idle slice.
  assign run_lost = run & |misses & ~any_lead & ~|(live & ~(head_vld & head_newer));

  assign take = acquire_take | run_lost;

  // Majority rule, ties keep the planes that hit or hold a head
  assign window_flip = outnumber(misses, hits);
  assign lead_flip   = outnumber(without_head, with_head);
  assign run_drop    = run_window & window_flip | run_empty;

  always_comb begin
    exclude = '0;
    if (acquire_lead) begin
      exclude = lead_flip ? with_head : without_head;
    end else if (run_window) begin
      exclude = window_flip ? hits : misses;
    end
  end

  // ---------------------------------------------------------------------------
  // Rejoin
  // ---------------------------------------------------------------------------

  // A rejoining plane is flushed and waits four edges before its head is used.
  // While aligned it joins on any edge, beside a release or not, and is not
  // part of a release on the edge it joins. It never joins with lead high,
  // because a full table would put its oldest slot under the next write. When
  // no plane is live it joins at once and is flushed again, so that
  // acquisition starts from fresh descriptors and not from a table that
  // filled while it waited unpruned.
  logic [1:0]        rejoin_wait [PLANES];
  logic [PLANES-1:0] rejoin_ready;
  logic [PLANES-1:0] rejoin_start;
  logic [PLANES-1:0] rejoin_cancel;
  logic [PLANES-1:0] join_run;
  logic [PLANES-1:0] join_alone;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      rejoin_ready[p] = rejoin[p] & (&rejoin_wait[p]);
    end
  end

  assign rejoin_start  = {PLANES{live_wr}} & live_wdata & ~live & ~rejoin;
  assign rejoin_cancel = {PLANES{live_wr}} & ~live_wdata;
  assign join_run      = {PLANES{lkp_vld & ~resync}} & rejoin_ready & ~rejoin_cancel & head_vld & ~head_newer & ~lead;
  assign join_alone    = {PLANES{~any_live}} & rejoin_ready & ~rejoin_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejoin <= '0;
    end else begin
      rejoin <= (rejoin | rejoin_start) & ~rejoin_cancel & ~join_run & ~join_alone;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        rejoin_wait[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (rejoin_start[p]) begin
          rejoin_wait[p] <= '0;
        end else if (rejoin_wait[p] != 2'd3) begin
          rejoin_wait[p] <= rejoin_wait[p] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State and plane outputs
  // ---------------------------------------------------------------------------

  assign change = release_cell | take | resync | run_drop | (|join_alone);

  // Currency of the expected tag. A plane delivers at most one slice in four
  // cycles, so the tags can move on by at most 1,024 in 4,096 cycles, which
  // keeps the modular compare below unambiguous. Cycles in which a live plane
  // holds descriptors do not count, because its heads then pin the tags that
  // the next acquisition compares, and a decision follows within LEAD_LEVEL
  // of its slices.
  logic [TAG_W-1:0] tag_age;
  logic             current;

  assign current = ~&tag_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_age <= '1;
    end else if (release_cell | take) begin
      tag_age <= '0;
    end else if (current && !(|(live & head_vld))) begin
      tag_age <= tag_age + 1'b1;
    end
  end

  // A plane that joined since the last release or take of a new expected tag
  // missed the releases before it and can still hold tags that were sent. An
  // acquisition with such a plane keeps a current expected tag that is newer
  // than its heads, so that no cell leaves twice. Only a release or a take that
  // moves the expected tag ends this. A take that keeps the tag does not,
  // because the plane can still deliver tags below it, and neither does a
  // resync, because it flushes only the tables and not the plane's lag.
  logic joined;
  logic keep_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= 1'b0;
    end else begin
      joined <= (joined & ~(take & ~keep_tag) & ~release_cell) | (|join_alone) | (|join_run);
    end
  end

  // Each head is compared on its own, beside the search for the newest, to
  // keep the compare off the lookup result path. The expected tag is newer
  // than a head plus one when the tag before it is newer than the head.
  logic [TAG_W-1:0]  lkp_before;
  logic [PLANES-1:0] head_behind;

  assign lkp_before = lkp_tag - 1'b1;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      head_behind[p] = tag_newer(lkp_before, head_tag[p]);
    end
  end

  assign keep_tag = joined & current & |(newest & head_behind);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lkp_tag <= '0;
      lkp_vld <= 1'b0;
      rd_req  <= '0;
      flush   <= '0;
    end else begin
      if (release_cell) begin
        lkp_tag <= lkp_tag + 1'b1;
      end else if (take && !keep_tag) begin
        lkp_tag <= newest_next;
      end

      if (resync | run_drop | (|join_alone)) begin
        lkp_vld <= 1'b0;
      end else if (acquire_take) begin
        lkp_vld <= 1'b1;
      end

      rd_req <= live & {PLANES{release_cell}};
      flush  <= live & {PLANES{resync}} | rejoin_start | join_alone;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '1;
    end else begin
      live <= live & ~exclude & ~rejoin_cancel | join_run | join_alone;
    end
  end

  // ---------------------------------------------------------------------------
  // Status for the registers
  // ---------------------------------------------------------------------------

  logic             skip_due;
  logic [TAG_W-1:0] skip_from;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excluded <= '0;
      skip_due <= 1'b0;
    end else begin
      excluded <= exclude;
      skip_due <= take & current;
    end
  end

  // skip_from trails lkp_tag by one cycle, and lkp_tag holds for four edges
  // after it is taken, so the distance is computed in the next cycle
  always_ff @(posedge clk) begin
    skip_from <= lkp_tag;
  end

  assign skipped   = (lkp_tag - skip_from) & {TAG_W{skip_due}};
  assign acquiring = ~lkp_vld & any_live;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Releases at least four cycles apart. rd_req is low in reset and for three
  // edges after it, so the history needs no reset.
  logic [2:0] released;

  always_ff @(posedge clk) begin
    released <= {released[1:0], |rd_req};
  end

  always_ff @(posedge clk) begin
    if (rst_n && |rd_req) begin
      assert (released == 3'b000)
        else $error("releases closer than four cycles");
    end
  end

endmodule
