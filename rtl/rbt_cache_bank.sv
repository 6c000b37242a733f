// One bank of the translation cache with its tag and data macros and valid bits.
module rbt_cache_bank
  import rbt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                clear_all,         // q reset: every way invalid

  // LOOKUP
  output logic                lookup_ready,      // from flops, for the take decision
  input  logic                lookup_offer,      // a piece of this bank waits to be taken
  input  logic                lookup_valid,
  input  logic [VPN_W-1:0]    lookup_vpn,
  input  logic [PASID_W-1:0]  lookup_pasid,
  output logic                result_valid,      // compare of the lookup read last cycle
  output logic                result_hit,
  output logic [PPN_W-1:0]    result_ppn,

  // FILL
  input  logic                fill_load,
  input  logic [ENTRY_W-1:0]  fill_entry,
  input  logic [VPN_W-1:0]    fill_vpn,
  input  logic [PASID_W-1:0]  fill_pasid,
  input  logic [PPN_W-1:0]    fill_ppn,
  input  logic                fill_drop,         // entry of the held fill is stale
  input  logic                fill_hold,         // invalidation taken, marking or walking
  output logic                fill_busy,
  output logic [ENTRY_W-1:0]  fill_busy_entry,

  // WALK
  input  logic                walk_read,
  input  logic [SET_W-1:0]    walk_set,
  input  logic [VPN_W-1:0]    walk_vpn,
  input  logic [VPN_W-1:0]    walk_mask,
  input  logic [PASID_W-1:0]  walk_pasid,
  input  logic                walk_any_pasid
);

  localparam int LOW_W = 3;                          // VPN bits below the set index
  localparam int HIGH_W = VPN_W - SET_W - LOW_W;
  localparam int TAG_W = HIGH_W + LOW_W + PASID_W;   // 59
  localparam int WORD_W = 64;

  // VALID BITS AND VICTIM POINTER
  logic [WAYS-1:0] valid_q [SETS];
  logic [1:0]      victim_ptr_q;

  // READ CYCLE
  logic              read_lookup_q;
  logic              read_walk_q;
  logic [SET_W-1:0]  read_set_q;
  logic [TAG_W-1:0]  lookup_tag_q;
  logic [WAYS-1:0]   read_valid;

  // HELD FILL
  logic               fill_busy_q;
  logic               fill_read_q;
  logic               fill_merge_q;
  logic               fill_write_q;
  logic [ENTRY_W-1:0] fill_entry_q;
  logic [SET_W-1:0]   fill_set_q;
  logic [TAG_W-1:0]   fill_tag_q;
  logic [PPN_W-1:0]   fill_ppn_q;
  logic [WAYS-1:0]    fill_victim_q;
  logic               fill_by_ptr_q;

  // WALK CLEAR, applied one cycle after its compare
  logic               clear_pending_q;
  logic [SET_W-1:0]   clear_set_q;
  logic [WAYS-1:0]    clear_ways_q;

  // MACROS
  logic              ram_ce;
  logic              ram_we;
  logic              data_ce;
  logic [SET_W-1:0]  ram_addr;
  logic [255:0]      tag_wdata;
  logic [255:0]      tag_rdata;
  logic [255:0]      data_wdata;
  logic [255:0]      data_rdata;

  // OPERATION SELECT
  // One macro operation per cycle. A fill reads, merges and writes in three cycles and
  // takes no lookup in any of them. A lookup in the merge cycle would miss on the old
  // word after its entry may already be freed, and so request the page a second time.
  // The fill read is decided a cycle ahead, so the lookup slot is known from flops. A
  // fill read is never decided while an invalidation is taken, marked or walked, and the
  // walk starts three cycles after the take, so the fill write always lands before the
  // first walk read.
  logic op_walk;
  logic op_lookup;
  logic fill_read_next;
  logic fill_active;

  assign fill_active = fill_read_q || fill_merge_q || fill_write_q;
  assign op_walk = walk_read && !fill_write_q;
  assign lookup_ready = !fill_active && !walk_read;
  assign op_lookup = lookup_valid && lookup_ready;
  assign fill_read_next = fill_busy_q && !fill_active && !fill_hold && !fill_drop;

  always_comb begin
    ram_addr = lookup_vpn[SET_W+LOW_W-1:LOW_W];
    if (fill_read_q || fill_write_q) begin
      ram_addr = fill_set_q;
    end else if (op_walk) begin
      ram_addr = walk_set;
    end
  end

  assign ram_we = fill_write_q;
  assign ram_ce = (fill_write_q && !fill_drop) || op_walk || fill_read_q || op_lookup;
  assign data_ce = (fill_write_q && !fill_drop) || fill_read_q || op_lookup;

  // The macros' clock gates open for a piece offered to the bank, taken or
  // not, and for every fill and walk cycle. The take itself depends on every
  // bank's state, so it is left out of the enables to keep them to flops and
  // a few gates.
  logic tag_clk_en;
  logic data_clk_en;

  assign tag_clk_en = lookup_offer || fill_read_q || fill_write_q || walk_read;
  assign data_clk_en = lookup_offer || fill_read_q || fill_write_q;

  rbt_sram_64x256 u_tag_ram (
    .clk     (clk),
    .clk_en  (tag_clk_en),
    .test_en (scan_en),
    .ce      (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  rbt_sram_64x256 u_data_ram (
    .clk     (clk),
    .clk_en  (data_clk_en),
    .test_en (scan_en),
    .ce      (data_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  // READ CYCLE REGISTERS
  logic lookup_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_lookup_q <= 1'b0;
      read_walk_q <= 1'b0;
    end else begin
      read_lookup_q <= op_lookup;
      read_walk_q <= op_walk;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q <= ram_addr;
  end

  rbt_clock_gate u_lookup_gate (
    .clk       (clk),
    .en        (op_lookup),
    .test_en   (scan_en),
    .clk_gated (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag_q <= {lookup_vpn[VPN_W-1:SET_W+LOW_W], lookup_vpn[LOW_W-1:0], lookup_pasid};
  end

  // A walk clear still on its way to the valid bits is taken out of the read here.
  always_comb begin
    read_valid = valid_q[read_set_q];
    if (clear_pending_q && clear_set_q == read_set_q) begin
      read_valid = read_valid & ~clear_ways_q;
    end
  end

  // TAG COMPARE AND WAY SELECT
  // Kept to an equality, an AND with the valid bit and a one-hot AND-OR, because the
  // macro outputs arrive late in the cycle. The result goes straight to the queue register.
  logic [WAYS-1:0]  way_hit;
  logic [PPN_W-1:0] way_ppn;

  always_comb begin
    way_ppn = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = read_valid[w] && (tag_rdata[w*WORD_W +: TAG_W] == lookup_tag_q);
      way_ppn = way_ppn | ({PPN_W{way_hit[w]}} & data_rdata[w*WORD_W +: PPN_W]);
    end
  end

  assign result_valid = read_lookup_q;
  assign result_hit = |way_hit;
  assign result_ppn = way_ppn;

  // WALK MATCH
  logic [WAYS-1:0] walk_clear;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [TAG_W-1:0] tag;
      logic [VPN_W-1:0] vpn;
      tag = tag_rdata[w*WORD_W +: TAG_W];
      vpn = {tag[TAG_W-1:LOW_W+PASID_W], read_set_q, tag[LOW_W+PASID_W-1:PASID_W]};
      walk_clear[w] = read_walk_q && read_valid[w]
                      && (((vpn ^ walk_vpn) & walk_mask) == '0)
                      && (walk_any_pasid || (tag[PASID_W-1:0] == walk_pasid));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      clear_pending_q <= 1'b0;
    end else begin
      clear_pending_q <= read_walk_q;
    end
    clear_set_q <= read_set_q;
    clear_ways_q <= walk_clear;
  end

  // FILL
  // The macros have no write mask, so the fill writes back the three other ways from its
  // own read. The merged word is registered in the cycle after the read, which keeps the
  // macro outputs and the victim choice off the macro inputs. Nothing else writes the
  // macros and no walk runs during a fill, so the copy and the victim stay current.
  // Word bits above the tag and the PPN are zero.
  logic [WAYS-1:0]        victim;
  logic                   victim_by_ptr;
  logic [WAYS-1:0]        fill_valid;
  logic [WAYS*TAG_W-1:0]  merge_tag;
  logic [WAYS*PPN_W-1:0]  merge_ppn;
  logic [WAYS*TAG_W-1:0]  write_tag_q;
  logic [WAYS*PPN_W-1:0]  write_ppn_q;
  logic                   merge_clk;

  assign fill_valid = valid_q[fill_set_q];

  // A page that is already valid in the set is replaced in its own way, so no page is
  // ever valid in two ways and a hit takes the PPN of one way.
  logic [WAYS-1:0] fill_same;
  logic [WAYS-1:0] free_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_same[w] = fill_valid[w] && (tag_rdata[w*WORD_W +: TAG_W] == fill_tag_q);
    end
  end

  always_comb begin
    free_way = '0;
    victim_by_ptr = 1'b1;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!fill_valid[w]) begin
        free_way = '0;
        free_way[w] = 1'b1;
        victim_by_ptr = 1'b0;
      end
    end
    if (victim_by_ptr) begin
      free_way[victim_ptr_q] = 1'b1;
    end
    victim = free_way;
    if (fill_same != '0) begin
      victim = fill_same;
      victim_by_ptr = 1'b0;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        merge_tag[w*TAG_W +: TAG_W] = fill_tag_q;
        merge_ppn[w*PPN_W +: PPN_W] = fill_ppn_q;
      end else begin
        merge_tag[w*TAG_W +: TAG_W] = tag_rdata[w*WORD_W +: TAG_W];
        merge_ppn[w*PPN_W +: PPN_W] = data_rdata[w*WORD_W +: PPN_W];
      end
    end
  end

  rbt_clock_gate u_merge_gate (
    .clk       (clk),
    .en        (fill_merge_q),
    .test_en   (scan_en),
    .clk_gated (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    write_tag_q <= merge_tag;
    write_ppn_q <= merge_ppn;
    fill_victim_q <= victim;
    fill_by_ptr_q <= victim_by_ptr;
  end

  always_comb begin
    tag_wdata = '0;
    data_wdata = '0;
    for (int w = 0; w < WAYS; w++) begin
      tag_wdata[w*WORD_W +: TAG_W] = write_tag_q[w*TAG_W +: TAG_W];
      data_wdata[w*WORD_W +: PPN_W] = write_ppn_q[w*PPN_W +: PPN_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_busy_q <= 1'b0;
      fill_read_q <= 1'b0;
      fill_merge_q <= 1'b0;
      fill_write_q <= 1'b0;
    end else begin
      if (fill_load) begin
        fill_busy_q <= 1'b1;
      end else if (fill_write_q || (fill_busy_q && !fill_active && fill_drop)) begin
        fill_busy_q <= 1'b0;
      end
      fill_read_q <= fill_read_next;
      fill_merge_q <= fill_read_q;
      fill_write_q <= fill_merge_q;
    end
  end

  // FILL REGISTERS
  logic fill_clk;

  rbt_clock_gate u_fill_gate (
    .clk       (clk),
    .en        (fill_load),
    .test_en   (scan_en),
    .clk_gated (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry_q <= fill_entry;
    fill_set_q <= fill_vpn[SET_W+LOW_W-1:LOW_W];
    fill_tag_q <= {fill_vpn[VPN_W-1:SET_W+LOW_W], fill_vpn[LOW_W-1:0], fill_pasid};
    fill_ppn_q <= fill_ppn;
  end

  assign fill_busy = fill_busy_q;
  assign fill_busy_entry = fill_entry_q;

  // VALID UPDATE
  // A fill write sets its victim in its own set, a walk clear takes ways out of the set
  // that it compared. Both are decoded per set, so they may fall in one cycle. The gate
  // opens for every fill write, dropped or not, which keeps fill_drop off its enable.
  logic fill_set_valid;
  logic valid_clk;

  assign fill_set_valid = fill_write_q && !fill_drop;

  rbt_clock_gate u_valid_gate (
    .clk       (clk),
    .en        (rst || clear_all || clear_pending_q || fill_write_q),
    .test_en   (scan_en),
    .clk_gated (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst || clear_all) begin
      for (int s = 0; s < SETS; s++) begin
        valid_q[s] <= '0;
      end
      victim_ptr_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        logic [WAYS-1:0] next;
        next = valid_q[s];
        if (clear_pending_q && clear_set_q == SET_W'(s)) begin
          next = next & ~clear_ways_q;
        end
        if (fill_set_valid && fill_set_q == SET_W'(s)) begin
          next = next | fill_victim_q;
        end
        valid_q[s] <= next;
      end
      if (fill_set_valid && fill_by_ptr_q) begin
        victim_ptr_q <= victim_ptr_q + 2'd1;
      end
    end
  end

endmodule
