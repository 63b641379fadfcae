// -----------------------------------------------------------------------------
// dsk_desc_table.sv
// Slice descriptors with one-cycle tag lookup
// -----------------------------------------------------------------------------

module dsk_desc_table
  import dsk_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [TAG_W-1:0]  lkp_tag,
  input  logic              lkp_vld,
  input  logic              flush,
  input  logic              framed,
  input  logic [1:0]        word_index,
  input  logic              locked,
  input  logic              lock_lost,
  input  logic [TAG_W-1:0]  desc_tag,
  input  logic              desc_err,
  input  logic              tag_doubt,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic              free_entries,
  output logic              lkp_hit,
  output logic [TAG_W-1:0]  head_tag,
  output logic              head_vld,
  output logic              lead,
  output logic              drop,
  output logic              match_valid,
  output logic [SLOT_W-1:0] match_slot,
  output logic              match_err
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int GROUP   = 8;
  localparam int GROUPS  = (ENTRIES + GROUP - 1) / GROUP;

  // Oldest set bit in age order, as a one-hot vector. The entries are
  // searched in groups of eight so that the priority stays shallow and no
  // select net fans out to every entry.
  function automatic logic [ENTRIES-1:0] oldest_set(input logic [ENTRIES-1:0] bits,
                                                    input logic [ENTRIES-1:0] upper);
    logic [ENTRIES-1:0]  first_upper;
    logic [ENTRIES-1:0]  first_any;
    logic [GROUPS-1:0]   seen_upper;
    logic [GROUPS-1:0]   seen_any;
    logic [2*GROUPS-1:0] group_first;
    logic [2*GROUPS-1:0] group_below;
    logic [ENTRIES-1:0]  result;
    seen_upper = '0;
    seen_any   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_upper[i]      = bits[i] & upper[i] & ~seen_upper[i/GROUP];
      first_any[i]        = bits[i] & ~seen_any[i/GROUP];
      seen_upper[i/GROUP] = seen_upper[i/GROUP] | (bits[i] & upper[i]);
      seen_any[i/GROUP]   = seen_any[i/GROUP] | bits[i];
    end
    group_below = {seen_any, seen_upper} << 1;
    for (int span = 1; span < 2*GROUPS; span = span * 2) begin
      group_below = group_below | (group_below << span);
    end
    group_first = {seen_any, seen_upper} & ~group_below;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = (group_first[i/GROUP] & first_upper[i]) | (group_first[GROUPS + i/GROUP] & first_any[i]);
    end
    return result;
  endfunction

  // Lookup input registers
  logic [TAG_W-1:0] lookup_tag;
  logic             lookup_vld;
  logic             flush_req;

  always_ff @(posedge clk) begin
    lookup_tag <= lkp_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_vld <= 1'b0;
      flush_req  <= 1'b0;
    end else begin
      lookup_vld <= lkp_vld;
      flush_req  <= flush;
    end
  end

  // Slice events, word 0 evicts, word 2 writes, word 3 finalizes
  logic store;
  logic evict;
  logic write;
  logic finalize;
  logic clear_all;

  assign store     = framed & locked;
  assign evict     = store & (word_index == 2'd0);
  assign write     = store & (word_index == 2'd2);
  assign finalize  = store & (word_index == 2'd3);
  assign clear_all = flush_req | lock_lost;

  // Write position as a thermometer, set from the oldest entry upwards
  logic [ENTRIES-1:0] from_pos;
  logic [ENTRIES-1:0] at_pos;
  logic [ENTRIES-1:0] newest;

  assign at_pos = from_pos & ~(from_pos << 1);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      newest[i] = at_pos[(i+1) % ENTRIES];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_pos <= '1;
    end else if (write) begin
      from_pos <= at_pos[ENTRIES-1] ? '1 : from_pos << 1;
    end
  end

  // Entry fields on gated clocks, written at word 2 and again at word 3
  logic [ENTRIES-1:0]             valid;
  logic [ENTRIES-1:0][TAG_W-1:0]  tag;
  logic [ENTRIES-1:0][SLOT_W-1:0] slot;
  logic [ENTRIES-1:0]             err;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              entry_clk;
    logic [TAG_W-1:0]  entry_tag;
    logic [SLOT_W-1:0] entry_slot;
    logic              entry_err;

    dsk_clkgate u_gate (
      .clk       (clk),
      .enable    ((write & at_pos[i]) | (finalize & newest[i])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag  <= desc_tag;
      entry_slot <= write_slot;
      entry_err  <= desc_err;
    end

    assign tag[i]  = entry_tag;
    assign slot[i] = entry_slot;
    assign err[i]  = entry_err;
  end

  // An entry still holds its received tag in the cycle that checks word 3. A
  // tag in doubt, from a tag parity failure or a marker error, is hidden from
  // the lookup and the head until it is replaced on the next edge, so that it
  // never hits or steers the controller.
  logic [ENTRIES-1:0] hidden;
  logic [ENTRIES-1:0] known;

  assign hidden = {ENTRIES{finalize & tag_doubt}} & newest;
  assign known  = valid & ~hidden;

  // Tag lookup, oldest match first
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_first;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = known[i] & (tag[i] == lookup_tag);
    end
  end

  always_ff @(posedge clk) begin
    match_first <= oldest_set(match, from_pos);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lkp_hit <= 1'b0;
    end else begin
      lkp_hit <= lookup_vld & (|match);
    end
  end

  // Matched entry for the read. An entry evicted on this edge counts as gone,
  // because with ENTRIES equal to SLOTS its slot is the one being rewritten.
  always_comb begin
    match_valid = |(match_first & valid & ~({ENTRIES{evict}} & at_pos));
    match_err   = |(match_first & err);
    match_slot  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_slot = match_slot | (slot[i] & {SLOT_W{match_first[i]}});
    end
  end

  // Pruning of entries older than the lookup tag
  logic [ENTRIES-1:0] prune;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      prune[i] = lookup_vld & tag_newer(lookup_tag, tag[i]) & ~(finalize & newest[i]);
    end
  end

  // Entries freed by a read, from the write position up to the match. The
  // entries at or below the match are formed from group flags that are kept
  // as wires, because synthesis otherwise merged the 64 prefix ORs into one
  // ripple 33 cells deep (valid[2] at -0.42 ns at global route).
  (* keep *) logic [GROUPS-1:0] match_group;
  (* keep *) logic [GROUPS-1:0] match_above;
  logic [ENTRIES-1:0]           to_match;
  logic [ENTRIES-1:0]           free;
  logic                         wrapped;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      match_group[g] = |match_first[g*GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      match_above[g] = |(match_group >> (g + 1));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      to_match[i] = match_above[i/GROUP];
      for (int j = i; j < (i/GROUP + 1) * GROUP; j++) begin
        to_match[i] = to_match[i] | match_first[j];
      end
    end
  end

  assign wrapped = ~|(match_first & from_pos);
  assign free    = wrapped ? (from_pos | to_match) : (from_pos & to_match);

  // Valid flags, flush first, then the write, then every clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (clear_all) begin
          valid[i] <= 1'b0;
        end else if (write && at_pos[i]) begin
          valid[i] <= 1'b1;
        end else if ((evict && at_pos[i]) || prune[i] || (free_entries && free[i])) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // Eviction of the oldest entry, reported a cycle later
  logic evicted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evicted <= 1'b0;
      drop    <= 1'b0;
    end else begin
      evicted <= evict & (|(valid & at_pos));
      drop    <= evicted;
    end
  end

  // Occupancy for lead
  logic [COUNT_W-1:0] occupied;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupied = occupied + COUNT_W'(valid[i]);
    end
  end

  // Oldest valid entry for head. A hidden entry is the newest, so it is the
  // oldest only when it is the sole valid entry, and the head then holds.
  logic [ENTRIES-1:0] oldest;
  logic [TAG_W-1:0]   oldest_tag;

  assign oldest = oldest_set(valid, from_pos);

  always_comb begin
    oldest_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_tag = oldest_tag | (tag[i] & {TAG_W{oldest[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead     <= 1'b0;
      head_vld <= 1'b0;
      head_tag <= '0;
    end else begin
      lead     <= occupied >= COUNT_W'(LEAD_LEVEL);
      head_vld <= |known;
      if (|known) begin
        head_tag <= oldest_tag;
      end
    end
  end

  // Reference lookup in age order for the result check
  logic               checking;
  logic               check_hit;
  logic [ENTRIES-1:0] check_first;
  logic               expect_hit;
  logic [ENTRIES-1:0] expect_first;

  always_comb begin
    int start;
    int entry;
    start       = 0;
    check_hit   = 1'b0;
    check_first = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (at_pos[i]) begin
        start = i;
      end
    end
    for (int age = ENTRIES - 1; age >= 0; age--) begin
      entry = (start + age) % ENTRIES;
      if (lookup_vld && known[entry] && tag[entry] == lookup_tag) begin
        check_hit   = 1'b1;
        check_first = '0;
        check_first[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking     <= 1'b0;
      expect_hit   <= 1'b0;
      expect_first <= '0;
    end else begin
      checking     <= 1'b1;
      expect_hit   <= check_hit;
      expect_first <= check_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (lkp_hit == expect_hit && (!lkp_hit || match_first == expect_first))
        else $error("lookup result differs from the descriptors one cycle earlier");
    end
  end

endmodule
