// Translation core: lookup lanes, admission, miss entries, cache banks and invalidation walk.
module rbt_xlate
  import rbt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_q,
  input  logic                     scan_en,

  // PIECES AND VERDICTS
  input  logic [1:0]               piece_valid,
  input  piece_t                   piece0,
  input  piece_t                   piece1,
  output logic [1:0]               piece_take,
  input  logic                     verdict_valid,
  input  verdict_t                 verdict,
  output logic                     verdict_ready,
  output logic                     admit_valid,
  output logic                     admit_drop,

  // STAGING
  output logic [1:0]               result_valid,
  output result_t                  result0,
  output result_t                  result1,
  input  logic                     result_room,
  output logic                     cmd_valid,
  output cmd_t                     cmd,
  input  logic                     cmd_ready,
  input  logic                     park_done_valid,
  input  logic [BANK_W-1:0]        park_done_bank,
  input  logic [ENTRY_W-1:0]       park_done_entry,
  input  logic [BANKS*ENTRIES-1:0] entry_idle,
  input  logic [1:0]               slot_release,
  input  logic [BANK_W-1:0]        info_bank,
  input  logic [ENTRY_W-1:0]       info_entry,
  output entry_info_t              info,

  // ATS
  output logic                     req_valid,
  output ats_req_t                 req,
  input  logic                     req_ready,
  input  logic                     cpl_valid,
  input  ats_cpl_t                 cpl,
  output logic                     cpl_ready,
  input  logic                     inv_valid,
  input  inv_t                     inv,
  output logic                     inv_ready,
  output logic                     inv_done,
  input  logic                     epoch,
  output logic [1:0]               holds_epoch,

  output event_t                   events
);

  localparam int QUEUE = 3;                      // pieces of one bank from take to admission
  localparam int ORDER = 16;                     // banks of the pieces behind the head write
  localparam int ORDER_W = 4;
  localparam int NEED_W = 7;                     // slots of one piece, at most 65
  localparam int LOW_W = 3;

  // Power-of-two bank counts take the low VPN bits. Other counts add the residues of
  // the VPN bits, which stays a few adder levels deep instead of a divider.
  function automatic logic [BANK_W-1:0] bank_of(input logic [VPN_W-1:0] vpn);
    logic [8:0] sum;
    int weight;
    if ((BANKS & (BANKS - 1)) == 0) begin
      return BANK_W'(vpn & VPN_W'(BANKS - 1));
    end
    sum = '0;
    weight = 1;
    for (int k = 0; k < VPN_W; k++) begin
      if (vpn[k]) begin
        sum = sum + 9'(weight);
      end
      weight = (weight * 2) % BANKS;
    end
    return BANK_W'(sum % 9'(BANKS));
  endfunction

  function automatic logic [NEED_W-1:0] slots_of(input piece_t piece);
    logic [13:0] bytes;
    bytes = 14'(piece.offset[5:0]) + 14'(piece.len) + 14'd63;
    return NEED_W'(bytes >> 6);
  endfunction

  // Bits at and above the highest bit in which the range ends differ. The ranges that the
  // ATS side sends are aligned to their size, so this mask selects them exactly.
  function automatic logic [VPN_W-1:0] range_mask(input logic [VPN_W-1:0] first, input logic [VPN_W-1:0] last);
    logic [VPN_W-1:0] mask;
    logic seen;
    seen = 1'b0;
    for (int k = VPN_W - 1; k >= 0; k--) begin
      seen = seen | (first[k] ^ last[k]);
      mask[k] = !seen;
    end
    return mask;
  endfunction

  // BANK SIGNALS
  logic [BANKS-1:0]              bank_lookup_ready;
  logic [BANKS-1:0]              bank_lookup_offer;  // opens the bank's macro clocks
  logic [BANKS-1:0]              bank_lookup_valid;
  piece_t                        bank_piece [BANKS];
  logic [BANKS-1:0][NEED_W-1:0]  bank_need;
  logic [BANKS-1:0]              bank_result_valid;
  logic [BANKS-1:0]              bank_result_hit;
  logic [BANKS-1:0][PPN_W-1:0]   bank_result_ppn;
  logic [BANKS-1:0]              fill_load;
  logic [ENTRY_W-1:0]            fill_entry;
  logic [VPN_W-1:0]              fill_vpn;
  logic [PASID_W-1:0]            fill_pasid;
  logic [PPN_W-1:0]              fill_ppn;
  logic [BANKS-1:0]              fill_drop;
  logic [BANKS-1:0]              fill_busy;
  logic [BANKS-1:0][ENTRY_W-1:0] fill_busy_entry;
  logic [BANKS-1:0]              walk_read;
  logic                          fill_hold;
  logic                          clear_all;

  // QUEUE SIGNALS
  logic [BANKS-1:0]              queue_full;
  logic [BANKS-1:0]              queue_pop;
  logic [BANKS-1:0]              head_done;
  piece_t                        head_piece [BANKS];
  logic [BANKS-1:0]              head_hit;
  logic [BANKS-1:0][PPN_W-1:0]   head_ppn;
  logic [BANKS-1:0]              head_epoch;
  logic [BANKS-1:0]              probe_next;
  logic [BANKS-1:0][VPN_W-1:0]   probe_vpn;
  logic [BANKS-1:0][PASID_W-1:0] probe_pasid;
  logic [BANKS-1:0][NEED_W-1:0]  probe_need;
  logic [BANKS-1:0]              probe_same;
  logic                          walk_end;

  // MISS ENTRY SIGNALS
  logic [BANKS-1:0][VPN_W-1:0]   cmp_vpn;
  logic [BANKS-1:0][PASID_W-1:0] cmp_pasid;
  logic [VPN_W-1:0]              cmp_mask;
  logic                          cmp_any;
  logic [BANKS-1:0][ENTRIES-1:0] entry_match;
  logic [BANKS-1:0][ENTRIES-1:0] entry_live;
  logic [BANKS-1:0]              free_any;
  logic [BANKS-1:0][ENTRY_W-1:0] free_entry;
  logic [BANKS-1:0]              join_entry;
  logic [BANKS-1:0][ENTRIES-1:0] join_onehot;
  logic [BANKS-1:0]              alloc_entry;
  logic [BANKS-1:0][VPN_W-1:0]   alloc_vpn;
  logic [BANKS-1:0][PASID_W-1:0] alloc_pasid;
  logic [1:0]                    new_valid_q;
  logic [1:0][BANK_W-1:0]        new_bank;
  logic [1:0][ENTRY_W-1:0]       new_entry;
  logic [1:0][VPN_W-1:0]         new_vpn;
  logic [1:0][PASID_W-1:0]       new_pasid;

  // WALK STATE
  typedef enum logic [2:0] {
    WALK_IDLE = 3'd0,
    WALK_MARK = 3'd1,                            // entries compared with the range
    WALK_APPLY = 3'd2,                           // stale marks written
    WALK_RUN = 3'd3,
    WALK_LAST = 3'd4,                            // compare of the last walk read
    WALK_CANCEL = 3'd5                           // waiting for every cancel to be taken
  } walk_state_t;

  walk_state_t        walk_state_q;
  logic [VPN_W-1:0]   walk_vpn_q;
  logic [VPN_W-1:0]   walk_mask_q;
  logic [PASID_W-1:0] walk_pasid_q;
  logic               walk_any_q;
  logic               walk_keep_q;
  logic               walk_single_q;
  logic [BANK_W-1:0]  walk_bank_q;
  logic [SET_W-1:0]   walk_set_q;
  logic [BANKS-1:0]   walk_cover;
  logic               marking;                 // copies of the two marking states
  logic               applying;
  logic               cancel_busy;
  logic               q_reset_seen_q;
  logic               inv_take;

  // ORDER OF THE WAITING PIECES
  // The banks of the pieces behind the head write, oldest first. Their data waits in the
  // queue of each bank, so the head write always holds the oldest piece of its banks.
  logic [BANK_W-1:0]  order_bank_q [ORDER];
  logic [ORDER-1:0]   order_last_q;
  logic [ORDER_W-1:0] order_head_q;
  logic [ORDER_W-1:0] order_tail_q;
  logic [ORDER_W:0]   order_count_q;
  logic               order_room_one_q;
  logic               order_room_two_q;

  // TAKE FROM THE PIECE QUEUE
  // The take depends only on flops of the banks and queues and on the low bits of the VPN.
  logic [BANK_W-1:0] take_bank0;
  logic [BANK_W-1:0] take_bank1;
  logic [BANKS-1:0]  bank_open;
  logic              take0;
  logic              take1;

  assign take_bank0 = bank_of(piece0.vpn);
  assign take_bank1 = bank_of(piece1.vpn);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = bank_lookup_ready[b] && !queue_full[b];
    end
  end

  assign take0 = !rst && piece_valid[0] && bank_open[take_bank0] && order_room_one_q;
  assign take1 = take0 && piece_valid[1] && bank_open[take_bank1] && (take_bank1 != take_bank0)
                 && order_room_two_q;
  assign piece_take = {take1, take0};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_lookup_offer[b] = (piece_valid[0] && take_bank0 == BANK_W'(b)) || (piece_valid[1] && take_bank1 == BANK_W'(b));
      bank_lookup_valid[b] = (take0 && take_bank0 == BANK_W'(b)) || (take1 && take_bank1 == BANK_W'(b));
      if (take_bank0 == BANK_W'(b)) begin
        bank_piece[b] = piece0;
        bank_need[b] = slots_of(piece0);
      end else begin
        bank_piece[b] = piece1;
        bank_need[b] = slots_of(piece1);
      end
    end
  end

  // HEAD WRITE
  // The entry match of the next write is computed while the head write waits and is
  // registered when the head moves on. An allocation of the head write in that cycle is
  // not yet in the entries, so it is added for a piece of the same page in the same bank.
  // The head pieces are also kept one-hot by bank, and their entry matches by bank, so
  // that admission decides per bank without selecting by the bank number.
  logic                          head_valid_q;
  logic                          head_two_q;
  logic [1:0][BANK_W-1:0]        head_bank_q;
  logic [1:0][BANKS-1:0]         head_lane_q;    // zero for an unused second piece
  logic [BANKS-1:0][ENTRIES-1:0] head_match_q;
  logic [1:0][NEED_W-1:0]        head_need_q;
  logic [NEED_W:0]               head_need_sum_q;
  logic [BANKS-1:0]              bank_used;

  logic [BANK_W-1:0]             next_bank [2];
  logic                          next_two;
  logic                          next_ready;
  logic                          head_load;
  logic [BANKS-1:0][ENTRIES-1:0] next_match;
  logic [1:0][NEED_W-1:0]        next_need;
  logic [ORDER_W-1:0]            order_second;

  assign order_second = order_head_q + 1'b1;
  assign next_bank[0] = order_bank_q[order_head_q];
  assign next_bank[1] = order_bank_q[order_second];
  assign next_two = !order_last_q[order_head_q];
  assign next_ready = (order_count_q != '0) && (!next_two || order_count_q >= (ORDER_W+1)'(2));

  assign bank_used = head_lane_q[0] | head_lane_q[1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      probe_next[b] = head_valid_q && bank_used[b];
      if (marking) begin
        cmp_vpn[b] = walk_vpn_q;
        cmp_pasid[b] = walk_pasid_q;
      end else begin
        cmp_vpn[b] = probe_vpn[b];
        cmp_pasid[b] = probe_pasid[b];
      end
    end
  end

  assign cmp_mask = marking ? walk_mask_q : '1;
  assign cmp_any = marking && walk_any_q;

  // ADMISSION
  // A hit whose page still has a live entry joins it, so that it cannot overtake the
  // parked pieces of that page.
  logic [SLOT_W:0]               slot_count_q;
  logic                          verdict_held_q;
  logic                          verdict_fault_q;
  logic                          verdict_present;
  logic                          head_drop;
  logic                          head_present;
  logic [BANKS-1:0]              bank_hit;
  logic [BANKS-1:0]              bank_match;
  logic [BANKS-1:0]              bank_miss;
  logic [BANKS-1:0]              bank_alloc;
  logic [BANKS-1:0]              bank_room;
  logic [BANKS-1:0][ENTRY_W-1:0] bank_entry;
  logic [1:0]                    piece_miss;
  logic [1:0]                    piece_alloc;
  logic [1:0][ENTRY_W-1:0]       piece_entry;
  logic [1:0]                    piece_fits;
  logic                          sum_fits;
  logic                          slots_ok;
  logic                          admit;
  logic                          admit_keep;
  logic                          admit_take;

  assign verdict_present = verdict_held_q || verdict_valid;
  assign head_drop = verdict_held_q ? verdict_fault_q : verdict.fault;
  assign head_present = head_valid_q && ((head_done | ~bank_used) == '1);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ENTRY_W-1:0] joined;
      join_onehot[b] = head_match_q[b] & entry_live[b];
      joined = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (join_onehot[b][e]) begin
          joined = joined | ENTRY_W'(e);
        end
      end
      bank_hit[b] = head_hit[b];
      bank_match[b] = |join_onehot[b];
      bank_miss[b] = !bank_hit[b] || bank_match[b];
      bank_alloc[b] = !bank_hit[b] && !bank_match[b];
      bank_room[b] = !bank_used[b] || !bank_alloc[b] || free_any[b];
      bank_entry[b] = bank_match[b] ? joined : free_entry[b];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      piece_miss[k] = |(head_lane_q[k] & bank_miss);
      piece_alloc[k] = |(head_lane_q[k] & bank_alloc);
      piece_entry[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (head_lane_q[k][b]) begin
          piece_entry[k] = piece_entry[k] | bank_entry[b];
        end
      end
    end
  end

  // The three slot compares start from flops, and the misses only pick one.
  assign piece_fits[0] = slot_count_q >= (SLOT_W+1)'(head_need_q[0]);
  assign piece_fits[1] = slot_count_q >= (SLOT_W+1)'(head_need_q[1]);
  assign sum_fits = slot_count_q >= (SLOT_W+1)'(head_need_sum_q);

  always_comb begin
    case (piece_miss)
      2'b01: slots_ok = piece_fits[0];
      2'b10: slots_ok = piece_fits[1];
      2'b11: slots_ok = sum_fits;
      default: slots_ok = 1'b1;
    endcase
  end

  assign admit_keep = result_room && ((bank_room) == '1) && slots_ok;
  assign admit = !rst && head_present && verdict_present && (head_drop || admit_keep);
  assign admit_take = admit && !head_drop;
  assign verdict_ready = !rst && !verdict_held_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_pop[b] = admit && bank_used[b];
      join_entry[b] = admit_take && bank_used[b] && bank_match[b];
      alloc_entry[b] = admit_take && bank_used[b] && bank_alloc[b];
      alloc_vpn[b] = head_piece[b].vpn;
      alloc_pasid[b] = head_piece[b].pasid;
    end
  end

  // VERDICT HOLD
  // A verdict that arrives before its write can be admitted is kept here, so that
  // verdict_ready comes from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_held_q <= 1'b0;
    end else if (verdict_held_q) begin
      verdict_held_q <= !admit;
    end else begin
      verdict_held_q <= verdict_valid && !admit;
    end
    if (!verdict_held_q) begin
      verdict_fault_q <= verdict.fault;
    end
  end

  // HEAD UPDATE
  assign head_load = (!head_valid_q || admit) && next_ready && !marking;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_match[b] = entry_match[b];
      if (alloc_entry[b] && probe_next[b] && probe_same[b]) begin
        next_match[b][free_entry[b]] = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      next_need[k] = probe_need[next_bank[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= 1'b1;
    end else if (admit) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_two_q <= next_two;
      head_bank_q[0] <= next_bank[0];
      head_bank_q[1] <= next_bank[1];
      for (int b = 0; b < BANKS; b++) begin
        head_lane_q[0][b] <= next_bank[0] == BANK_W'(b);
        head_lane_q[1][b] <= next_two && next_bank[1] == BANK_W'(b);
      end
      head_match_q <= next_match;
      head_need_q <= next_need;
      head_need_sum_q <= (NEED_W+1)'(next_need[0]) + (NEED_W+1)'(next_two ? next_need[1] : '0);
    end
  end

  // ORDER UPDATE
  // The count after the takes is formed first, and the late head load only picks.
  logic [ORDER_W:0] order_taken;
  logic [ORDER_W:0] order_left;
  logic [ORDER_W:0] order_count_next;

  assign order_taken = order_count_q + (ORDER_W+1)'(take0) + (ORDER_W+1)'(take1);
  assign order_left = order_taken - (next_two ? (ORDER_W+1)'(2) : (ORDER_W+1)'(1));
  assign order_count_next = head_load ? order_left : order_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head_q <= '0;
      order_tail_q <= '0;
      order_count_q <= '0;
      order_room_one_q <= 1'b0;
      order_room_two_q <= 1'b0;
    end else begin
      if (head_load) begin
        order_head_q <= next_two ? ORDER_W'(order_head_q + 2'd2) : order_second;
      end
      order_tail_q <= order_tail_q + ORDER_W'(take0) + ORDER_W'(take1);
      order_count_q <= order_count_next;
      if (head_load) begin
        order_room_one_q <= order_left <= (ORDER_W+1)'(ORDER - 1);
        order_room_two_q <= order_left <= (ORDER_W+1)'(ORDER - 2);
      end else begin
        order_room_one_q <= order_taken <= (ORDER_W+1)'(ORDER - 1);
        order_room_two_q <= order_taken <= (ORDER_W+1)'(ORDER - 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      order_bank_q[order_tail_q] <= take_bank0;
      order_last_q[order_tail_q] <= piece0.last;
    end
    if (take1) begin
      order_bank_q[ORDER_W'(order_tail_q + 1'b1)] <= take_bank1;
      order_last_q[ORDER_W'(order_tail_q + 1'b1)] <= piece1.last;
    end
  end

  // SLOT RESERVATION
  // Every outcome of the admission is formed from flops, and the admission picks one.
  logic [SLOT_W:0] slot_base;
  logic [SLOT_W:0] slot_after_first;
  logic [SLOT_W:0] slot_after_second;
  logic [SLOT_W:0] slot_after_both;

  assign slot_base = slot_count_q + (SLOT_W+1)'(slot_release);
  assign slot_after_first = slot_base - (SLOT_W+1)'(head_need_q[0]);
  assign slot_after_second = slot_base - (SLOT_W+1)'(head_need_q[1]);
  assign slot_after_both = slot_base - (SLOT_W+1)'(head_need_sum_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count_q <= (SLOT_W+1)'(SLOTS);
    end else if (admit_take) begin
      case (piece_miss)
        2'b01: slot_count_q <= slot_after_first;
        2'b10: slot_count_q <= slot_after_second;
        2'b11: slot_count_q <= slot_after_both;
        default: slot_count_q <= slot_base;
      endcase
    end else begin
      slot_count_q <= slot_base;
    end
  end

  // RESULTS AND ADMISSION OUTPUTS
  result_t result_next [2];
  logic    result_clk;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [PPN_W-1:0] ppn;
      ppn = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (head_lane_q[k][b]) begin
          ppn = ppn | head_ppn[b];
        end
      end
      result_next[k].hit = !piece_miss[k];
      result_next[k].ppn = piece_miss[k] ? '0 : ppn;
      result_next[k].bank = head_bank_q[k];
      result_next[k].entry = piece_miss[k] ? piece_entry[k] : '0;
      result_next[k].epoch = head_epoch[head_bank_q[k]];
      result_next[k].piece = head_piece[head_bank_q[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_valid <= 1'b0;
      admit_drop <= 1'b0;
      result_valid <= '0;
      new_valid_q <= '0;
    end else begin
      admit_valid <= admit;
      admit_drop <= admit && head_drop;
      result_valid <= admit_take ? {head_two_q, 1'b1} : 2'b00;
      new_valid_q <= admit_take ? piece_alloc : 2'b00;
    end
  end

  rbt_clock_gate u_result_gate (
    .clk       (clk),
    .en        (admit_take),
    .test_en   (scan_en),
    .clk_gated (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result0 <= result_next[0];
    result1 <= result_next[1];
  end

  assign new_bank[0] = result0.bank;
  assign new_bank[1] = result1.bank;
  assign new_entry[0] = result0.entry;
  assign new_entry[1] = result1.entry;
  assign new_vpn[0] = result0.piece.vpn;
  assign new_vpn[1] = result1.piece.vpn;
  assign new_pasid[0] = result0.piece.pasid;
  assign new_pasid[1] = result1.piece.pasid;

  // EPOCHS HELD
  // Only the result registers count. Pieces that wait for admission are not counted, so
  // that the drain never waits for a miss entry. Instead every waiting piece is marked
  // when a walk ends or a q reset starts, and a marked hit is admitted as a miss. The
  // flag is registered, which the settle cycle of the ATS side allows for.
  logic [1:0] holds_now;

  assign walk_end = inv_done || rst_q;

  always_comb begin
    holds_now = '0;
    if (result_valid[0]) begin
      holds_now[result0.epoch] = 1'b1;
    end
    if (result_valid[1]) begin
      holds_now[result1.epoch] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holds_epoch <= '0;
    end else begin
      holds_epoch <= holds_now;
    end
  end

  // INVALIDATION WALK
  // A q reset abandons the walk without inv_done, since the ATS side drops that
  // invalidation and sends one of every page afterwards.
  assign inv_ready = !rst && !rst_q && (walk_state_q == WALK_IDLE);
  assign inv_take = inv_valid && inv_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      walk_cover[b] = !walk_single_q || (walk_bank_q == BANK_W'(b));
      walk_read[b] = (walk_state_q == WALK_RUN) && walk_cover[b];
    end
  end

  // Fills hold from the cycle an invalidation is taken until its walk is over, so a fill
  // write never meets a walk read of its set.
  assign fill_hold = inv_take || marking || applying || (walk_state_q == WALK_RUN);

  // The entries are compared with the range in the marking cycle and marked stale in the
  // next one. The two states also have flops of their own, because they select the
  // compare inputs of every entry.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      walk_state_q <= WALK_IDLE;
      inv_done <= 1'b0;
      marking <= 1'b0;
      applying <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      marking <= inv_take;
      applying <= marking;
      case (walk_state_q)
        WALK_IDLE: begin
          if (inv_take) begin
            walk_state_q <= WALK_MARK;
          end
        end
        WALK_MARK: begin
          walk_state_q <= WALK_APPLY;
        end
        WALK_APPLY: begin
          walk_state_q <= WALK_RUN;
        end
        WALK_RUN: begin
          if (walk_single_q || walk_set_q == SET_W'(SETS - 1)) begin
            walk_state_q <= WALK_LAST;
          end
        end
        WALK_LAST: begin
          walk_state_q <= WALK_CANCEL;
        end
        default: begin
          if (!cancel_busy) begin
            walk_state_q <= WALK_IDLE;
            inv_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inv_take) begin
      walk_vpn_q <= inv.vpn_first;
      walk_mask_q <= range_mask(inv.vpn_first, inv.vpn_last);
      walk_pasid_q <= inv.pasid;
      walk_any_q <= inv.any_pasid;
      walk_keep_q <= inv.keep_waiting;
      walk_single_q <= inv.vpn_first == inv.vpn_last;
      walk_bank_q <= bank_of(inv.vpn_first);
      if (inv.vpn_first == inv.vpn_last) begin
        walk_set_q <= inv.vpn_first[SET_W+LOW_W-1:LOW_W];
      end else begin
        walk_set_q <= '0;
      end
    end else if ((walk_state_q == WALK_RUN) && !walk_single_q) begin
      walk_set_q <= walk_set_q + 1'b1;
    end
  end

  // A q reset also drops every translation at once, so that no hit is served from a
  // cache that lost an accepted invalidation.
  always_ff @(posedge clk) begin
    if (rst) begin
      q_reset_seen_q <= 1'b0;
    end else begin
      q_reset_seen_q <= rst_q;
    end
  end

  assign clear_all = rst_q && !q_reset_seen_q;

  // CACHE BANKS AND THEIR QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rbt_cache_bank u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .clear_all       (clear_all),
      .lookup_ready    (bank_lookup_ready[b]),
      .lookup_offer    (bank_lookup_offer[b]),
      .lookup_valid    (bank_lookup_valid[b]),
      .lookup_vpn      (bank_piece[b].vpn),
      .lookup_pasid    (bank_piece[b].pasid),
      .result_valid    (bank_result_valid[b]),
      .result_hit      (bank_result_hit[b]),
      .result_ppn      (bank_result_ppn[b]),
      .fill_load       (fill_load[b]),
      .fill_entry      (fill_entry),
      .fill_vpn        (fill_vpn),
      .fill_pasid      (fill_pasid),
      .fill_ppn        (fill_ppn),
      .fill_drop       (fill_drop[b]),
      .fill_hold       (fill_hold),
      .fill_busy       (fill_busy[b]),
      .fill_busy_entry (fill_busy_entry[b]),
      .walk_read       (walk_read[b]),
      .walk_set        (walk_set_q),
      .walk_vpn        (walk_vpn_q),
      .walk_mask       (walk_mask_q),
      .walk_pasid      (walk_pasid_q),
      .walk_any_pasid  (walk_any_q)
    );

    rbt_xlate_queue #(
      .DEPTH  (QUEUE),
      .NEED_W (NEED_W)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .epoch        (epoch),
      .walk_end     (walk_end),
      .full         (queue_full[b]),
      .push         (bank_lookup_valid[b]),
      .push_piece   (bank_piece[b]),
      .push_need    (bank_need[b]),
      .result_valid (bank_result_valid[b]),
      .result_hit   (bank_result_hit[b]),
      .result_ppn   (bank_result_ppn[b]),
      .pop          (queue_pop[b]),
      .head_done    (head_done[b]),
      .head_piece   (head_piece[b]),
      .head_hit     (head_hit[b]),
      .head_ppn     (head_ppn[b]),
      .head_epoch   (head_epoch[b]),
      .probe_next   (probe_next[b]),
      .probe_vpn    (probe_vpn[b]),
      .probe_pasid  (probe_pasid[b]),
      .probe_need   (probe_need[b]),
      .probe_same   (probe_same[b])
    );
  end

  // MISS ENTRIES
  logic ev_ats_fault;
  logic ev_stale_completion;

  rbt_miss u_miss (
    .clk               (clk),
    .rst               (rst),
    .rst_q             (rst_q),
    .scan_en           (scan_en),
    .cmp_vpn           (cmp_vpn),
    .cmp_pasid         (cmp_pasid),
    .cmp_mask          (cmp_mask),
    .cmp_any_pasid     (cmp_any),
    .match             (entry_match),
    .live              (entry_live),
    .free_any          (free_any),
    .free_entry        (free_entry),
    .join_entry        (join_entry),
    .join_onehot       (join_onehot),
    .alloc_entry       (alloc_entry),
    .alloc_vpn         (alloc_vpn),
    .alloc_pasid       (alloc_pasid),
    .new_valid         (new_valid_q),
    .new_bank          (new_bank),
    .new_entry         (new_entry),
    .new_vpn           (new_vpn),
    .new_pasid         (new_pasid),
    .park_done_valid   (park_done_valid),
    .park_done_bank    (park_done_bank),
    .park_done_entry   (park_done_entry),
    .entry_idle        (entry_idle),
    .cmd_valid         (cmd_valid),
    .cmd               (cmd),
    .cmd_ready         (cmd_ready),
    .info_bank         (info_bank),
    .info_entry        (info_entry),
    .info              (info),
    .req_valid         (req_valid),
    .req               (req),
    .req_ready         (req_ready),
    .cpl_valid         (cpl_valid),
    .cpl               (cpl),
    .cpl_ready         (cpl_ready),
    .fill_load         (fill_load),
    .fill_entry        (fill_entry),
    .fill_vpn          (fill_vpn),
    .fill_pasid        (fill_pasid),
    .fill_ppn          (fill_ppn),
    .fill_busy         (fill_busy),
    .fill_busy_entry   (fill_busy_entry),
    .fill_drop         (fill_drop),
    .mark              (marking),
    .mark_apply        (applying),
    .mark_keep_waiting (walk_keep_q),
    .cancel_busy       (cancel_busy),
    .ats_fault         (ev_ats_fault),
    .stale_completion  (ev_stale_completion)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= '0;
      events.region_fault <= admit && head_drop;
      events.hit <= admit_take ? (2'(!piece_miss[0]) + 2'(head_two_q && !piece_miss[1])) : 2'd0;
      events.miss <= admit_take ? (2'(piece_miss[0]) + 2'(head_two_q && piece_miss[1])) : 2'd0;
      events.ats_fault <= ev_ats_fault;
      events.stale_completion <= ev_stale_completion;
    end
  end

endmodule
