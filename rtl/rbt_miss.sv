// Miss entries of every bank with their ATS tags, staging commands and fill requests.
module rbt_miss
  import rbt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rst_q,
  input  logic                              scan_en,

  // ENTRY COMPARE, one piece per bank, or the invalidation range while marking
  input  logic [BANKS-1:0][VPN_W-1:0]       cmp_vpn,
  input  logic [BANKS-1:0][PASID_W-1:0]     cmp_pasid,
  input  logic [VPN_W-1:0]                  cmp_mask,
  input  logic                              cmp_any_pasid,
  output logic [BANKS-1:0][ENTRIES-1:0]     match,
  output logic [BANKS-1:0][ENTRIES-1:0]     live,

  // ADMISSION, at most one piece per bank
  output logic [BANKS-1:0]                  free_any,
  output logic [BANKS-1:0][ENTRY_W-1:0]     free_entry,
  input  logic [BANKS-1:0]                  join_entry,
  input  logic [BANKS-1:0][ENTRIES-1:0]     join_onehot,
  input  logic [BANKS-1:0]                  alloc_entry,
  input  logic [BANKS-1:0][VPN_W-1:0]       alloc_vpn,
  input  logic [BANKS-1:0][PASID_W-1:0]     alloc_pasid,

  // REQUESTS OF LAST CYCLE'S ALLOCATIONS, from the result registers
  input  logic [1:0]                        new_valid,
  input  logic [1:0][BANK_W-1:0]            new_bank,
  input  logic [1:0][ENTRY_W-1:0]           new_entry,
  input  logic [1:0][VPN_W-1:0]             new_vpn,
  input  logic [1:0][PASID_W-1:0]           new_pasid,

  // STAGING
  input  logic                              park_done_valid,
  input  logic [BANK_W-1:0]                 park_done_bank,
  input  logic [ENTRY_W-1:0]                park_done_entry,
  input  logic [BANKS*ENTRIES-1:0]          entry_idle,
  output logic                              cmd_valid,
  output cmd_t                              cmd,
  input  logic                              cmd_ready,
  input  logic [BANK_W-1:0]                 info_bank,
  input  logic [ENTRY_W-1:0]                info_entry,
  output entry_info_t                       info,

  // ATS
  output logic                              req_valid,
  output ats_req_t                          req,
  input  logic                              req_ready,
  input  logic                              cpl_valid,
  input  ats_cpl_t                          cpl,
  output logic                              cpl_ready,

  // FILLS
  output logic [BANKS-1:0]                  fill_load,
  output logic [ENTRY_W-1:0]                fill_entry,
  output logic [VPN_W-1:0]                  fill_vpn,
  output logic [PASID_W-1:0]                fill_pasid,
  output logic [PPN_W-1:0]                  fill_ppn,
  input  logic [BANKS-1:0]                  fill_busy,
  input  logic [BANKS-1:0][ENTRY_W-1:0]     fill_busy_entry,
  output logic [BANKS-1:0]                  fill_drop,

  // INVALIDATION
  input  logic                              mark,              // compare cycle
  input  logic                              mark_apply,        // write cycle of the marks
  input  logic                              mark_keep_waiting,
  output logic                              cancel_busy,

  // EVENTS
  output logic                              ats_fault,
  output logic                              stale_completion
);

  localparam int TOTAL = BANKS * ENTRIES;
  localparam int INDEX_W = $clog2(TOTAL);
  localparam int COUNT_W = SLOT_W + 1;           // every joined piece holds a slot

  typedef enum logic [1:0] {
    ST_FREE = 2'd0,
    ST_WAITING = 2'd1,
    ST_REPLAYING = 2'd2,                         // completion taken, list replays
    ST_DRAINING = 2'd3                           // no completion to come, list cancelled
  } entry_state_t;

  // ENTRY STATE
  entry_state_t       state_q [TOTAL];
  logic [TOTAL-1:0][VPN_W-1:0] vpn_q;    // packed, so no memory is inferred from the per-entry clocks
  logic [TOTAL-1:0][PASID_W-1:0] pasid_q;
  logic [TOTAL-1:0][PPN_W-1:0] ppn_q;
  logic [COUNT_W-1:0] count_q [TOTAL];
  logic [TOTAL-1:0]   stale_q;
  logic [TOTAL-1:0]   req_pend_q;
  logic [TOTAL-1:0]   replay_pend_q;
  logic [TOTAL-1:0]   cancel_pend_q;
  logic [TOTAL-1:0]   free_pend_q;

  logic [GEN_W-1:0]   generation_q;
  logic               q_reset_seen_q;
  logic               q_reset_start;

  assign q_reset_start = rst_q && !q_reset_seen_q;

  always_ff @(posedge clk) begin
    // The q reset that a core reset brings is taken as seen, so the core
    // reset leaves the generation at 0.
    if (rst) begin
      generation_q <= '0;
      q_reset_seen_q <= 1'b1;
    end else begin
      q_reset_seen_q <= rst_q;
      if (q_reset_start) begin
        generation_q <= generation_q + 1'b1;
      end
    end
  end

  // PER-ENTRY CONDITIONS
  logic [TOTAL-1:0] live_flat;
  logic [TOTAL-1:0] allocatable;
  logic [TOTAL-1:0] equal;
  logic [TOTAL-1:0] mark_hit;
  logic [TOTAL-1:0] cmd_busy;
  logic [TOTAL-1:0] cmd_recent;
  logic [TOTAL-1:0] fill_inflight;

  logic               cmd_valid_q;
  cmd_t               cmd_q;
  logic               cmd_fired_q;
  logic [INDEX_W-1:0] cmd_fired_index_q;
  logic [INDEX_W-1:0] cmd_index;

  assign cmd_index = INDEX_W'(cmd_q.bank * ENTRIES + cmd_q.entry);

  // One comparator per entry serves the probe of its bank and the invalidation marking,
  // which never happen in the same cycle.
  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      live_flat[i] = (state_q[i] == ST_WAITING || state_q[i] == ST_REPLAYING) && !stale_q[i];
      cmd_busy[i] = cmd_valid_q && (cmd_index == INDEX_W'(i));
      cmd_recent[i] = cmd_fired_q && (cmd_fired_index_q == INDEX_W'(i));
      allocatable[i] = (state_q[i] == ST_FREE) && !free_pend_q[i] && !cmd_busy[i];
      equal[i] = (((vpn_q[i] ^ cmp_vpn[i / ENTRIES]) & cmp_mask) == '0)
                 && (cmp_any_pasid || (pasid_q[i] == cmp_pasid[i / ENTRIES]));
      mark_hit[i] = live_flat[i] && equal[i] && !(mark_keep_waiting && state_q[i] == ST_WAITING);
      fill_inflight[i] = fill_busy[i / ENTRIES] && (fill_busy_entry[i / ENTRIES] == ENTRY_W'(i % ENTRIES));
      match[i / ENTRIES][i % ENTRIES] = live_flat[i] && equal[i];
      live[i / ENTRIES][i % ENTRIES] = live_flat[i];
    end
  end

  // STALE MARKS
  // The compare is registered and written in the next cycle. Completions and frees wait
  // in both cycles, so no entry that was compared changes state in between.
  logic [TOTAL-1:0] mark_hit_q;
  logic [TOTAL-1:0] mark_set;

  always_ff @(posedge clk) begin
    mark_hit_q <= mark ? mark_hit : '0;
  end

  assign mark_set = mark_apply ? mark_hit_q : '0;

  // FREE ENTRIES
  // The two lowest allocatable entries of each bank are registered. An entry stops being
  // allocatable only by its allocation, so the pick stays good once last cycle's
  // allocation is taken out.
  logic [BANKS-1:0]              first_any_q;
  logic [BANKS-1:0][ENTRY_W-1:0] first_q;
  logic [BANKS-1:0]              second_any_q;
  logic [BANKS-1:0][ENTRY_W-1:0] second_q;
  logic [BANKS-1:0]              alloc_last_q;
  logic [BANKS-1:0][ENTRY_W-1:0] alloc_last_index_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic found_one;
      logic found_two;
      logic [ENTRY_W-1:0] one;
      logic [ENTRY_W-1:0] two;
      found_one = 1'b0;
      found_two = 1'b0;
      one = '0;
      two = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocatable[b*ENTRIES+e] && found_one && !found_two) begin
          found_two = 1'b1;
          two = ENTRY_W'(e);
        end
        if (allocatable[b*ENTRIES+e] && !found_one) begin
          found_one = 1'b1;
          one = ENTRY_W'(e);
        end
      end
      if (rst) begin
        first_any_q[b] <= 1'b0;
        second_any_q[b] <= 1'b0;
        alloc_last_q[b] <= 1'b0;
      end else begin
        first_any_q[b] <= found_one;
        second_any_q[b] <= found_two;
        alloc_last_q[b] <= alloc_entry[b];
      end
      first_q[b] <= one;
      second_q[b] <= two;
      alloc_last_index_q[b] <= free_entry[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic first_ok;
      logic second_ok;
      first_ok = first_any_q[b] && !(alloc_last_q[b] && alloc_last_index_q[b] == first_q[b]);
      second_ok = second_any_q[b] && !(alloc_last_q[b] && alloc_last_index_q[b] == second_q[b]);
      free_any[b] = first_ok || second_ok;
      free_entry[b] = first_ok ? first_q[b] : second_q[b];
    end
  end

  // SHARED READ PORT
  // One read of the entry records per cycle: the info lookup first, since staging waits
  // for it, then the key of a completion's fill, then a request sent again.
  logic [INDEX_W-1:0] port_index;
  logic [VPN_W-1:0]   port_vpn;
  logic [PASID_W-1:0] port_pasid;
  logic [PPN_W-1:0]   port_ppn;
  logic [INDEX_W-1:0] info_select_q;
  logic [INDEX_W-1:0] info_read_q;
  logic               info_touch_q;
  logic               info_differ_q;             // select and last read differ
  logic [INDEX_W-1:0] info_select_next;
  logic               info_go;
  logic               cpl_held_q;
  logic [INDEX_W-1:0] cpl_index;
  logic [INDEX_W-1:0] req_pick_q;

  assign info_go = info_differ_q || info_touch_q;
  assign info_select_next = (32'(info_bank) < BANKS) ? INDEX_W'(info_bank * ENTRIES + info_entry) : '0;

  always_comb begin
    if (info_go) begin
      port_index = info_select_q;
    end else if (cpl_held_q) begin
      port_index = cpl_index;
    end else begin
      port_index = req_pick_q;
    end
  end

  assign port_vpn = vpn_q[port_index];
  assign port_pasid = pasid_q[port_index];
  assign port_ppn = ppn_q[port_index];

  // ENTRY INFO
  // The select is registered, the record is read in the next cycle, so info follows the
  // select two cycles later and stays while the select stays. A write of the selected
  // record reads it again.
  logic info_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_select_q <= '0;
      info_read_q <= '1;
      info_touch_q <= 1'b0;
      info_differ_q <= 1'b1;
    end else begin
      info_select_q <= info_select_next;
      if (info_go) begin
        info_read_q <= info_select_q;
        info_differ_q <= info_select_next != info_select_q;
      end else begin
        info_differ_q <= info_select_next != info_read_q;
      end
      info_touch_q <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (alloc_entry[b] && INDEX_W'(b * ENTRIES + 32'(free_entry[b])) == info_select_q) begin
          info_touch_q <= 1'b1;
        end
      end
      if (fill_load != '0 && cpl_index == info_select_q) begin
        info_touch_q <= 1'b1;
      end
    end
  end

  rbt_clock_gate u_info_gate (
    .clk       (clk),
    .en        (info_go),
    .test_en   (scan_en),
    .clk_gated (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info.ppn <= port_ppn;
    info.vpn <= port_vpn;
    info.pasid <= port_pasid;
  end

  // COMPLETION, held one cycle before it is decoded
  // It waits while the entries are marked, so a stale marking is always seen. Its entry
  // and bank are decoded and its generation compared as it is taken. The generation only
  // moves under a q reset, which discards a held completion within two cycles.
  ats_cpl_t           cpl_q;
  logic [TOTAL-1:0]   cpl_onehot_q;
  logic [BANKS-1:0]   cpl_bank_onehot_q;
  logic               cpl_current_q;
  logic               cpl_process;
  logic [BANK_W-1:0]  cpl_bank;
  logic [ENTRY_W-1:0] cpl_entry;
  logic               cpl_bank_ok;
  logic               cpl_waiting;
  logic               cpl_stale;
  logic               cpl_keep;
  logic               cpl_good;
  logic               cpl_fault;
  logic               cpl_discard;

  assign cpl_entry = cpl_q.tag[ENTRY_W-1:0];
  assign cpl_bank = cpl_q.tag[ENTRY_W +: BANK_W];
  assign cpl_bank_ok = 32'(cpl_bank) < BANKS;
  assign cpl_index = cpl_bank_ok ? INDEX_W'(cpl_bank * ENTRIES + cpl_entry) : '0;

  always_comb begin
    cpl_waiting = 1'b0;
    cpl_stale = 1'b0;
    for (int i = 0; i < TOTAL; i++) begin
      cpl_waiting = cpl_waiting | (cpl_onehot_q[i] && state_q[i] == ST_WAITING);
      cpl_stale = cpl_stale | (cpl_onehot_q[i] && stale_q[i]);
    end
    cpl_waiting = cpl_waiting && cpl_current_q && !rst_q;
  end

  assign cpl_keep = cpl_waiting && !cpl_stale;
  assign cpl_process = cpl_held_q && !mark && !mark_apply
                       && (!cpl_keep || cpl_q.fault || (((cpl_bank_onehot_q & fill_busy) == '0) && !info_go));
  assign cpl_ready = !rst && !rst_q && !cpl_held_q;
  assign cpl_good = cpl_process && cpl_keep && !cpl_q.fault;
  assign cpl_fault = cpl_process && cpl_keep && cpl_q.fault;
  assign cpl_discard = cpl_process && !cpl_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_held_q <= 1'b0;
    end else if (cpl_valid && cpl_ready) begin
      cpl_held_q <= 1'b1;
    end else if (cpl_process) begin
      cpl_held_q <= 1'b0;
    end
  end

  logic cpl_clk;

  rbt_clock_gate u_cpl_gate (
    .clk       (clk),
    .en        (cpl_valid && cpl_ready),
    .test_en   (scan_en),
    .clk_gated (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    logic [BANK_W-1:0] bank;
    bank = cpl.tag[ENTRY_W +: BANK_W];
    cpl_q <= cpl;
    cpl_current_q <= (32'(bank) < BANKS) && (cpl.tag[ATS_TAG_W-1 -: GEN_W] == generation_q);
    for (int b = 0; b < BANKS; b++) begin
      cpl_bank_onehot_q[b] <= bank == BANK_W'(b);
    end
    for (int i = 0; i < TOTAL; i++) begin
      cpl_onehot_q[i] <= (32'(bank) < BANKS) && (INDEX_W'(bank * ENTRIES + cpl.tag[ENTRY_W-1:0]) == INDEX_W'(i));
    end
  end

  assign ats_fault = cpl_fault;
  assign stale_completion = cpl_discard;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_load[b] = cpl_good && cpl_bank_onehot_q[b];
      fill_drop[b] = stale_q[b*ENTRIES + 32'(fill_busy_entry[b])];
    end
  end

  assign fill_entry = cpl_entry;
  assign fill_vpn = port_vpn;
  assign fill_pasid = port_pasid;
  assign fill_ppn = cpl_q.ppn;

  // REQUESTS
  // A new entry's request is formed from the result register of its piece. One that
  // cannot leave at once, and every request after a q reset, waits in its entry and is
  // read through the port later.
  logic [TOTAL-1:0]   req_want;
  logic               req_pick_valid_q;
  logic               req_valid_q;
  logic               req_free;
  logic               new_go;
  logic               new_second;
  logic               again_go;
  logic               req_load;
  logic [TOTAL-1:0]   new_wait;
  logic               req_clk;
  ats_req_t           req_next;

  always_comb begin
    for (int i = 0; i < TOTAL; i++) begin
      req_want[i] = req_pend_q[i] && state_q[i] == ST_WAITING;
    end
  end

  always_ff @(posedge clk) begin
    logic found;
    logic [INDEX_W-1:0] pick;
    found = 1'b0;
    pick = '0;
    for (int i = TOTAL - 1; i >= 0; i--) begin
      if (req_want[i]) begin
        found = 1'b1;
        pick = INDEX_W'(i);
      end
    end
    if (rst) begin
      req_pick_valid_q <= 1'b0;
    end else begin
      req_pick_valid_q <= found;
    end
    req_pick_q <= pick;
  end

  assign req_valid = req_valid_q && !rst_q;
  assign req_free = !rst_q && (!req_valid_q || req_ready);
  assign new_go = req_free && (new_valid != 2'b00);
  assign new_second = !new_valid[0];
  assign again_go = req_free && !new_go && req_pick_valid_q && req_want[req_pick_q] && !info_go && !cpl_held_q;
  assign req_load = new_go || again_go;

  always_comb begin
    new_wait = '0;
    for (int k = 0; k < 2; k++) begin
      if (new_valid[k] && !(new_go && new_second == 1'(k))) begin
        new_wait[32'(new_bank[k]) * ENTRIES + 32'(new_entry[k])] = 1'b1;
      end
    end
  end

  always_comb begin
    if (new_go) begin
      req_next.tag = {generation_q, new_bank[new_second], new_entry[new_second]};
      req_next.vpn = new_vpn[new_second];
      req_next.pasid = new_pasid[new_second];
    end else begin
      req_next.tag = {generation_q, BANK_W'(req_pick_q / ENTRIES), ENTRY_W'(req_pick_q % ENTRIES)};
      req_next.vpn = port_vpn;
      req_next.pasid = port_pasid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      req_valid_q <= 1'b0;
    end else if (req_load) begin
      req_valid_q <= 1'b1;
    end else if (req_ready) begin
      req_valid_q <= 1'b0;
    end
  end

  rbt_clock_gate u_req_gate (
    .clk       (clk),
    .en        (req_load),
    .test_en   (scan_en),
    .clk_gated (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req <= req_next;
  end

  // COMMAND ARBITER
  logic [TOTAL-1:0]   cmd_want;
  logic               cmd_any;
  logic [INDEX_W-1:0] cmd_pick;
  logic               cmd_load;
  logic               cmd_fire;

  always_comb begin
    cmd_any = 1'b0;
    cmd_pick = '0;
    for (int i = TOTAL - 1; i >= 0; i--) begin
      cmd_want[i] = replay_pend_q[i] || cancel_pend_q[i] || free_pend_q[i];
      if (cmd_want[i]) begin
        cmd_any = 1'b1;
        cmd_pick = INDEX_W'(i);
      end
    end
  end

  assign cmd_fire = cmd_valid_q && cmd_ready;
  assign cmd_load = cmd_any && (!cmd_valid_q || cmd_ready);
  assign cmd_valid = cmd_valid_q;
  assign cmd = cmd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
      cmd_fired_q <= 1'b0;
    end else begin
      if (cmd_load) begin
        cmd_valid_q <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid_q <= 1'b0;
      end
      cmd_fired_q <= cmd_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fire) begin
      cmd_fired_index_q <= cmd_index;
    end
    if (cmd_load) begin
      cmd_q.bank <= BANK_W'(cmd_pick / ENTRIES);
      cmd_q.entry <= ENTRY_W'(cmd_pick % ENTRIES);
      if (replay_pend_q[cmd_pick]) begin
        cmd_q.op <= CMD_REPLAY;
      end else if (cancel_pend_q[cmd_pick]) begin
        cmd_q.op <= CMD_CANCEL;
      end else begin
        cmd_q.op <= CMD_FREE;
      end
    end
  end

  assign cancel_busy = (|cancel_pend_q) || (cmd_valid_q && cmd_q.op == CMD_CANCEL);

  // ENTRY UPDATE
  for (genvar i = 0; i < TOTAL; i++) begin : g_entry
    localparam int B = i / ENTRIES;
    localparam int E = i % ENTRIES;

    logic allocate;
    logic joined;
    logic parked;
    logic completed;
    logic freeable;
    logic again_taken;
    logic cmd_taken;
    logic key_clk;
    logic ppn_clk;
    logic [COUNT_W-1:0] count_up;
    logic [COUNT_W-1:0] count_down;

    assign count_up = count_q[i] + 1'b1;
    assign count_down = count_q[i] - 1'b1;

    assign allocate = alloc_entry[B] && free_entry[B] == ENTRY_W'(E);
    assign joined = join_entry[B] && join_onehot[B][E];
    assign parked = park_done_valid && park_done_bank == BANK_W'(B) && park_done_entry == ENTRY_W'(E);
    assign completed = cpl_process && cpl_onehot_q[i];
    assign again_taken = again_go && req_pick_q == INDEX_W'(i);
    assign cmd_taken = cmd_load && cmd_pick == INDEX_W'(i);

    // Freeing waits for every command and fill of the entry, and skips a cycle in which an
    // invalidation or q reset could still add a cancel.
    assign freeable = (state_q[i] == ST_REPLAYING || state_q[i] == ST_DRAINING)
                      && count_q[i] == '0 && entry_idle[i]
                      && !replay_pend_q[i] && !cancel_pend_q[i] && !free_pend_q[i]
                      && !cmd_busy[i] && !cmd_recent[i] && !fill_inflight[i]
                      && !joined && !mark && !mark_apply && !q_reset_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[i] <= ST_FREE;
        stale_q[i] <= 1'b0;
        req_pend_q[i] <= 1'b0;
        replay_pend_q[i] <= 1'b0;
        cancel_pend_q[i] <= 1'b0;
        free_pend_q[i] <= 1'b0;
        count_q[i] <= '0;
      end else begin
        // pieces joined and not yet parked, the late admission only picks
        if (allocate || joined) begin
          count_q[i] <= parked ? count_q[i] : count_up;
        end else begin
          count_q[i] <= parked ? count_down : count_q[i];
        end

        if (again_taken) begin
          req_pend_q[i] <= 1'b0;
        end
        if (new_wait[i]) begin
          req_pend_q[i] <= 1'b1;
        end
        if (cmd_taken) begin
          if (replay_pend_q[i]) begin
            replay_pend_q[i] <= 1'b0;
          end else if (cancel_pend_q[i]) begin
            cancel_pend_q[i] <= 1'b0;
          end else begin
            free_pend_q[i] <= 1'b0;
          end
        end

        // allocation at admission, the request follows from the result register
        if (allocate) begin
          state_q[i] <= ST_WAITING;
          stale_q[i] <= 1'b0;
          req_pend_q[i] <= 1'b0;
        end

        // completion
        if (completed && cpl_waiting) begin
          if (cpl_stale || cpl_q.fault) begin
            state_q[i] <= ST_DRAINING;
          end else begin
            state_q[i] <= ST_REPLAYING;
            replay_pend_q[i] <= 1'b1;
          end
          if (cpl_q.fault && !cpl_stale) begin
            cancel_pend_q[i] <= 1'b1;
          end
        end

        // invalidation marking
        if (mark_set[i]) begin
          stale_q[i] <= 1'b1;
          cancel_pend_q[i] <= 1'b1;
          replay_pend_q[i] <= 1'b0;
          if (state_q[i] == ST_REPLAYING) begin
            state_q[i] <= ST_DRAINING;
          end
        end

        // q reset: waiting entries ask again, the others lose their translation
        if (q_reset_start) begin
          case (state_q[i])
            ST_WAITING: begin
              if (stale_q[i] || mark_set[i]) begin
                state_q[i] <= ST_DRAINING;
              end else begin
                req_pend_q[i] <= 1'b1;
              end
            end
            ST_REPLAYING: begin
              stale_q[i] <= 1'b1;
              state_q[i] <= ST_DRAINING;
              if (!stale_q[i]) begin
                cancel_pend_q[i] <= 1'b1;
                replay_pend_q[i] <= 1'b0;
              end
            end
            ST_DRAINING: begin
              stale_q[i] <= 1'b1;
            end
            default: begin
            end
          endcase
        end

        if (freeable) begin
          state_q[i] <= ST_FREE;
          stale_q[i] <= 1'b0;
          free_pend_q[i] <= 1'b1;
        end
      end
    end

    // ENTRY RECORD
    rbt_clock_gate u_key_gate (
      .clk       (clk),
      .en        (allocate),
      .test_en   (scan_en),
      .clk_gated (key_clk)
    );

    always_ff @(posedge key_clk) begin
      vpn_q[i] <= alloc_vpn[B];
      pasid_q[i] <= alloc_pasid[B];
    end

    rbt_clock_gate u_ppn_gate (
      .clk       (clk),
      .en        (completed && cpl_good),
      .test_en   (scan_en),
      .clk_gated (ppn_clk)
    );

    always_ff @(posedge ppn_clk) begin
      ppn_q[i] <= cpl_q.ppn;
    end
  end

endmodule
