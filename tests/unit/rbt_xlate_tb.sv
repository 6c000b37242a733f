// Unit testbench of the translation core with models of its neighbours.
module rbt_xlate_tb;
  import rbt_pkg::*;

  localparam int MAXP = 60000;
  localparam int MAXW = 40000;
  localparam int TOTAL = BANKS * ENTRIES;
  localparam int NEVER = 32'h7fff_ffff;

  // STATES OF A PIECE
  localparam int P_MADE = 0;
  localparam int P_ADMITTED = 1;
  localparam int P_SENT = 2;
  localparam int P_CANCELLED = 3;
  localparam int P_DROPPED = 4;

  // STAGING ENTRY MODES
  localparam int E_IDLE = 0;
  localparam int E_INFO = 1;
  localparam int E_REPLAY = 2;
  localparam int E_CANCELLED = 3;

  // CLOCK AND DUT SIGNALS
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                     rst;
  logic                     rst_q;
  logic [1:0]               piece_valid;
  piece_t                   piece0;
  piece_t                   piece1;
  logic [1:0]               piece_take;
  logic                     verdict_valid;
  verdict_t                 verdict;
  logic                     verdict_ready;
  logic                     admit_valid;
  logic                     admit_drop;
  logic [1:0]               result_valid;
  result_t                  result0;
  result_t                  result1;
  logic                     result_room;
  logic                     cmd_valid;
  cmd_t                     cmd;
  logic                     cmd_ready;
  logic                     park_done_valid;
  logic [BANK_W-1:0]        park_done_bank;
  logic [ENTRY_W-1:0]       park_done_entry;
  logic [TOTAL-1:0]         entry_idle;
  logic [1:0]               slot_release;
  logic [BANK_W-1:0]        info_bank;
  logic [ENTRY_W-1:0]       info_entry;
  entry_info_t              info;
  logic                     req_valid;
  ats_req_t                 req;
  logic                     req_ready;
  logic                     cpl_valid;
  ats_cpl_t                 cpl;
  logic                     cpl_ready;
  logic                     inv_valid;
  inv_t                     inv;
  logic                     inv_ready;
  logic                     inv_done;
  logic                     epoch;
  logic [1:0]               holds_epoch;
  event_t                   events;

  rbt_xlate u_dut (
    .clk             (clk),
    .rst             (rst),
    .rst_q           (rst_q),
    .scan_en         (1'b0),
    .piece_valid     (piece_valid),
    .piece0          (piece0),
    .piece1          (piece1),
    .piece_take      (piece_take),
    .verdict_valid   (verdict_valid),
    .verdict         (verdict),
    .verdict_ready   (verdict_ready),
    .admit_valid     (admit_valid),
    .admit_drop      (admit_drop),
    .result_valid    (result_valid),
    .result0         (result0),
    .result1         (result1),
    .result_room     (result_room),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_ready       (cmd_ready),
    .park_done_valid (park_done_valid),
    .park_done_bank  (park_done_bank),
    .park_done_entry (park_done_entry),
    .entry_idle      (entry_idle),
    .slot_release    (slot_release),
    .info_bank       (info_bank),
    .info_entry      (info_entry),
    .info            (info),
    .req_valid       (req_valid),
    .req             (req),
    .req_ready       (req_ready),
    .cpl_valid       (cpl_valid),
    .cpl             (cpl),
    .cpl_ready       (cpl_ready),
    .inv_valid       (inv_valid),
    .inv             (inv),
    .inv_ready       (inv_ready),
    .inv_done        (inv_done),
    .epoch           (epoch),
    .holds_epoch     (holds_epoch),
    .events          (events)
  );

  // BOOKKEEPING
  int now = 0;
  int errors;
  int n_pieces;
  int n_writes;

  logic [VPN_W-1:0]   p_vpn [MAXP];
  logic [PASID_W-1:0] p_pasid [MAXP];
  logic [11:0]        p_offset [MAXP];
  logic [12:0]        p_len [MAXP];
  logic               p_last [MAXP];
  int                 p_write [MAXP];
  int                 p_state [MAXP];
  logic               p_hit [MAXP];
  logic [PPN_W-1:0]   p_ppn [MAXP];
  int                 p_bank [MAXP];
  int                 p_entry [MAXP];
  logic               p_epoch [MAXP];
  int                 p_take [MAXP];
  int                 p_sent [MAXP];
  int                 w_first [MAXW];
  int                 w_count [MAXW];
  logic               w_fault [MAXW];
  int                 w_admit [MAXW];

  int write_pending [$];
  int piece_queue [$];
  int verdict_queue [$];
  int verdict_time [MAXW];
  int admit_expect [$];
  int result_expect [$];
  int arrive_queue [$];
  int arrive_time [MAXP];
  int n_unfinished;
  int last_sent [logic [VPN_W+PASID_W-1:0]];

  // KNOBS
  int writes_per_cycle = 1;
  int verdict_delay = 2;
  int bus_delay_min = 4;
  int bus_delay_max = 12;
  int replay_delay = 0;
  int cmd_ready_pct = 100;
  int req_ready_pct = 100;
  int room_pct = 100;
  int cpl_delay_min = 5;
  int cpl_delay_max = 30;
  int cpl_hold_until = 0;
  bit cpl_manual = 0;
  bit ats_zombie = 0;

  // COUNTS
  int ev_hit;
  int ev_miss;
  int ev_region_fault;
  int ev_ats_fault;
  int ev_stale;
  int n_requests;
  int n_sent;
  int n_cancelled;
  int n_cmd_cancel;
  int n_cmd_replay;
  int n_cmd_free;
  int watch_requests;
  int cancels_at_done;
  logic [VPN_W-1:0] watch_vpn;
  int expect_generation;

  // TRANSLATIONS
  typedef struct {
    logic [VPN_W-1:0]   first;
    logic [VPN_W-1:0]   last;
    logic [PASID_W-1:0] pasid;
    logic               any;
  } range_t;

  range_t remaps [$];

  function automatic bit in_range(range_t r, logic [VPN_W-1:0] vpn, logic [PASID_W-1:0] pasid);
    return vpn >= r.first && vpn <= r.last && (r.any || pasid == r.pasid);
  endfunction

  function automatic logic [PPN_W-1:0] mapping(logic [VPN_W-1:0] vpn, logic [PASID_W-1:0] pasid);
    int version;
    version = 0;
    foreach (remaps[i]) begin
      if (in_range(remaps[i], vpn, pasid)) begin
        version++;
      end
    end
    return {pasid[11:0], vpn[27:0]} ^ (PPN_W'(version) * 40'h9e_3779_b97);
  endfunction

  bit               healed;
  logic [VPN_W-1:0] healed_vpn;

  function automatic bit faulty(logic [VPN_W-1:0] vpn);
    return vpn[VPN_W-1] && !(healed && vpn == healed_vpn);
  endfunction

  function automatic int bank_of(logic [VPN_W-1:0] vpn);
    return int'(vpn % VPN_W'(BANKS));
  endfunction

  // ACTIVE INVALIDATION, as the formatter sees it
  bit     inv_active;
  range_t inv_range;
  logic   inv_epoch;

  // ERRORS
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0d: %s", now, text);
    end
  endfunction

  // WRITES
  task automatic write(logic [56:0] va, int len, logic [PASID_W-1:0] pasid, bit fault);
    int w;
    int first_len;
    w = n_writes;
    n_writes++;
    w_fault[w] = fault;
    w_first[w] = n_pieces;
    w_admit[w] = -1;
    first_len = 4096 - int'(va[11:0]);
    if (first_len >= len) begin
      first_len = len;
    end
    p_vpn[n_pieces] = va[56:12];
    p_pasid[n_pieces] = pasid;
    p_offset[n_pieces] = va[11:0];
    p_len[n_pieces] = 13'(first_len);
    p_last[n_pieces] = first_len == len;
    n_pieces++;
    if (first_len != len) begin
      p_vpn[n_pieces] = va[56:12] + 1'b1;
      p_pasid[n_pieces] = pasid;
      p_offset[n_pieces] = '0;
      p_len[n_pieces] = 13'(len - first_len);
      p_last[n_pieces] = 1'b1;
      n_pieces++;
    end
    w_count[w] = n_pieces - w_first[w];
    for (int p = w_first[w]; p < n_pieces; p++) begin
      p_write[p] = w;
      p_state[p] = P_MADE;
      p_take[p] = -1;
      p_sent[p] = -1;
    end
    write_pending.push_back(w);
  endtask

  function automatic piece_t piece_of(int p);
    piece_t x;
    x.vpn = p_vpn[p];
    x.pasid = p_pasid[p];
    x.offset = p_offset[p];
    x.len = p_len[p];
    x.last = p_last[p];
    return x;
  endfunction

  function automatic int slots_of(int p);
    return (int'(p_offset[p][5:0]) + int'(p_len[p]) + 63) / 64;
  endfunction

  // PIECE LEAVES OR IS CANCELLED
  int release_pending;

  function automatic void finish_piece(int p, bit sent, logic [PPN_W-1:0] ppn, logic piece_epoch, bit parked);
    logic [VPN_W+PASID_W-1:0] key;
    if (p_state[p] != P_ADMITTED) begin
      fail($sformatf("piece %0d finished twice (state %0d)", p, p_state[p]));
      return;
    end
    n_unfinished--;
    if (parked) begin
      release_pending += slots_of(p);
    end
    if (sent && inv_active && piece_epoch == inv_epoch && in_range(inv_range, p_vpn[p], p_pasid[p])) begin
      sent = 0;
    end
    if (sent) begin
      key = {p_pasid[p], p_vpn[p]};
      if (last_sent.exists(key) && last_sent[key] > p) begin
        fail($sformatf("piece %0d of vpn %h sent after younger piece %0d", p, p_vpn[p], last_sent[key]));
      end
      last_sent[key] = p;
      if (ppn != mapping(p_vpn[p], p_pasid[p])) begin
        fail($sformatf("piece %0d vpn %h sent with ppn %h, expected %h", p, p_vpn[p], ppn, mapping(p_vpn[p], p_pasid[p])));
      end
      p_state[p] = P_SENT;
      p_sent[p] = now;
      n_sent++;
    end else begin
      p_state[p] = P_CANCELLED;
      n_cancelled++;
    end
  endfunction

  // SPLIT AND REGION MODELS
  always @(posedge clk) begin
    if (rst) begin
      piece_queue.delete();
      verdict_queue.delete();
      piece_valid <= '0;
      verdict_valid <= 1'b0;
    end else begin
      if (piece_take[1] && !piece_take[0]) begin
        fail("piece_take[1] without piece_take[0]");
      end
      for (int k = 0; k < 2; k++) begin
        if (piece_take[k]) begin
          if (piece_queue.size() == 0 || !piece_valid[k]) begin
            fail("take of an absent piece");
          end else begin
            p_take[piece_queue[0]] = now;
            void'(piece_queue.pop_front());
          end
        end
      end
      if (verdict_ready && verdict_valid) begin
        void'(verdict_queue.pop_front());
      end
      for (int n = 0; n < writes_per_cycle && write_pending.size() != 0; n++) begin
        int w;
        w = write_pending.pop_front();
        for (int p = w_first[w]; p < w_first[w] + w_count[w]; p++) begin
          piece_queue.push_back(p);
          if (!w_fault[w]) begin
            result_expect.push_back(p);
          end
        end
        verdict_queue.push_back(w);
        verdict_time[w] = now + verdict_delay;
        admit_expect.push_back(w);
      end
      piece_valid[0] <= piece_queue.size() >= 1;
      piece_valid[1] <= piece_queue.size() >= 2;
      if (piece_queue.size() >= 1) begin
        piece0 <= piece_of(piece_queue[0]);
      end
      if (piece_queue.size() >= 2) begin
        piece1 <= piece_of(piece_queue[1]);
      end
      verdict_valid <= verdict_queue.size() != 0 && verdict_time[verdict_queue[0]] <= now + 1;
      if (verdict_queue.size() != 0) begin
        verdict.fault <= w_fault[verdict_queue[0]];
        verdict.cause <= w_fault[verdict_queue[0]] ? CAUSE_BOUNDS : CAUSE_NONE;
      end
    end
  end

  // RESULTS AND ADMISSION
  function automatic void take_result(result_t r);
    int p;
    if (result_expect.size() == 0) begin
      fail("result without a piece");
      return;
    end
    p = result_expect.pop_front();
    if (r.piece != piece_of(p)) begin
      fail($sformatf("result piece mismatch for piece %0d", p));
    end
    if (int'(r.bank) != bank_of(p_vpn[p])) begin
      fail($sformatf("piece %0d in bank %0d, expected %0d", p, r.bank, bank_of(p_vpn[p])));
    end
    p_state[p] = P_ADMITTED;
    p_hit[p] = r.hit;
    p_ppn[p] = r.ppn;
    p_bank[p] = int'(r.bank);
    p_entry[p] = int'(r.entry);
    p_epoch[p] = r.epoch;
    n_unfinished++;
    arrive_queue.push_back(p);
    arrive_time[p] = now + $urandom_range(bus_delay_max, bus_delay_min);
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (result_valid[1] && !result_valid[0]) begin
        fail("result_valid[1] without result_valid[0]");
      end
      if (result_valid[0]) begin
        take_result(result0);
      end
      if (result_valid[1]) begin
        take_result(result1);
      end
      if (admit_valid) begin
        int w;
        w = admit_expect.pop_front();
        w_admit[w] = now;
        if (admit_drop != w_fault[w]) begin
          fail($sformatf("write %0d admitted with drop %0d", w, admit_drop));
        end
        for (int p = w_first[w]; p < w_first[w] + w_count[w]; p++) begin
          if (w_fault[w]) begin
            p_state[p] = P_DROPPED;
          end else if (p_state[p] != P_ADMITTED) begin
            fail($sformatf("write %0d admitted before the result of piece %0d", w, p));
          end
        end
      end
      ev_hit += int'(events.hit);
      ev_miss += int'(events.miss);
      ev_region_fault += int'(events.region_fault);
      ev_ats_fault += int'(events.ats_fault);
      ev_stale += int'(events.stale_completion);
      if (events.write || events.ats_request || events.invalidation || events.bad_message
          || events.cancel_stage || events.cancel_fmt || events.host_drop || events.host_write) begin
        fail("event outside the translation core");
      end
    end
  end

  // STAGING MODEL
  // Entry lists are rings of piece numbers; an array of queues misbehaved in the
  // simulator at bank counts that are not powers of two.
  localparam int RING = 1024;
  int ring [TOTAL][RING];
  int ring_head [TOTAL];
  int ring_size [TOTAL];

  function automatic void list_push(int e, int p);
    ring[e][(ring_head[e] + ring_size[e]) % RING] = p;
    ring_size[e]++;
  endfunction

  function automatic int list_pop(int e);
    int p;
    p = ring[e][ring_head[e]];
    ring_head[e] = (ring_head[e] + 1) % RING;
    ring_size[e]--;
    return p;
  endfunction

  int emode [TOTAL];
  logic [PPN_W-1:0] replay_ppn [TOTAL];
  int replay_time [TOTAL];
  int info_queue [$];
  int info_index;
  int info_wait;
  int replay_next;

  always @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < TOTAL; e++) begin
        ring_head[e] = 0;
        ring_size[e] = 0;
        emode[e] = E_IDLE;
      end
      info_queue.delete();
      info_wait = 0;
      replay_next = 0;
      release_pending = 0;
      park_done_valid <= 1'b0;
      entry_idle <= '1;
      slot_release <= '0;
      result_room <= 1'b1;
      cmd_ready <= 1'b1;
    end else begin
      // commands
      if (cmd_valid && cmd_ready) begin
        int e;
        e = int'(cmd.bank) * ENTRIES + int'(cmd.entry);
        case (cmd.op)
          CMD_REPLAY: begin
            n_cmd_replay++;
            if (emode[e] != E_IDLE) begin
              fail($sformatf("replay of entry %0d in mode %0d", e, emode[e]));
            end
            emode[e] = E_INFO;
            info_queue.push_back(e);
            replay_time[e] = now + replay_delay;
          end
          CMD_CANCEL: begin
            n_cmd_cancel++;
            while (ring_size[e] != 0) begin
              finish_piece(list_pop(e), 0, '0, 1'b0, 1);
            end
            emode[e] = E_CANCELLED;
          end
          CMD_FREE: begin
            n_cmd_free++;
            if (ring_size[e] != 0) begin
              fail($sformatf("free of entry %0d with %0d parked pieces", e, ring_size[e]));
            end
            emode[e] = E_IDLE;
          end
          default: begin
            fail("unknown command");
          end
        endcase
      end

      // entry info for replays, sampled in the second cycle after the select changes
      if (info_wait == 3) begin
        if (ring_size[info_index] != 0) begin
          int p;
          p = ring[info_index][ring_head[info_index]];
          if (info.vpn != p_vpn[p] || info.pasid != p_pasid[p]) begin
            fail($sformatf("entry %0d info vpn %h, expected %h", info_index, info.vpn, p_vpn[p]));
          end
        end
        replay_ppn[info_index] = info.ppn;
        if (emode[info_index] == E_INFO) begin
          emode[info_index] = E_REPLAY;
        end
        info_wait = 0;
      end else if (info_wait != 0) begin
        info_wait++;
      end
      if (info_wait == 0 && info_queue.size() != 0) begin
        info_index = info_queue.pop_front();
        info_bank <= BANK_W'(info_index / ENTRIES);
        info_entry <= ENTRY_W'(info_index % ENTRIES);
        info_wait = 1;
      end

      // arrivals: a hit leaves, a miss parks
      park_done_valid <= 1'b0;
      if (arrive_queue.size() != 0 && arrive_time[arrive_queue[0]] <= now) begin
        int p;
        int e;
        p = arrive_queue.pop_front();
        if (p_hit[p]) begin
          finish_piece(p, 1, p_ppn[p], p_epoch[p], 0);
        end else begin
          e = p_bank[p] * ENTRIES + p_entry[p];
          if (emode[e] == E_CANCELLED) begin
            finish_piece(p, 0, '0, 1'b0, 1);
          end else begin
            list_push(e, p);
          end
          park_done_valid <= 1'b1;
          park_done_bank <= BANK_W'(p_bank[p]);
          park_done_entry <= ENTRY_W'(p_entry[p]);
        end
      end

      // one replayed piece per cycle
      for (int k = 0; k < TOTAL; k++) begin
        int e;
        e = (replay_next + k) % TOTAL;
        if (emode[e] == E_REPLAY && ring_size[e] != 0 && replay_time[e] <= now) begin
          finish_piece(list_pop(e), 1, replay_ppn[e], epoch, 1);
          replay_next = (e + 1) % TOTAL;
          break;
        end
      end

      for (int e = 0; e < TOTAL; e++) begin
        entry_idle[e] <= ring_size[e] == 0 && emode[e] != E_INFO;
      end

      if (release_pending >= 3) begin
        slot_release <= 2'd3;
        release_pending -= 3;
      end else begin
        slot_release <= 2'(release_pending);
        release_pending = 0;
      end
      result_room <= $urandom_range(99, 0) < room_pct;
      cmd_ready <= $urandom_range(99, 0) < cmd_ready_pct;
    end
  end

  // ATS CONTROLLER MODEL
  typedef struct {
    logic [ATS_TAG_W-1:0] tag;
    logic [VPN_W-1:0]     vpn;
    logic [PASID_W-1:0]   pasid;
    int                   due;
  } ats_pending_t;

  ats_pending_t ats_pending [$];
  int resend_expect [$];

  always @(posedge clk) begin
    if (rst) begin
      ats_pending.delete();
      req_ready <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        ats_pending_t x;
        int e;
        n_requests++;
        if (req.vpn == watch_vpn) begin
          watch_requests++;
        end
        if (int'(req.tag[ATS_TAG_W-1 -: GEN_W]) != (expect_generation % 16)) begin
          fail($sformatf("request with generation %0d, expected %0d", req.tag[ATS_TAG_W-1 -: GEN_W], expect_generation % 16));
        end
        if (int'(req.tag[ENTRY_W +: BANK_W]) != bank_of(req.vpn)) begin
          fail("request tag names the wrong bank");
        end
        e = int'(req.tag[ENTRY_W +: BANK_W]) * ENTRIES + int'(req.tag[ENTRY_W-1:0]);
        foreach (resend_expect[i]) begin
          if (resend_expect[i] == e) begin
            resend_expect.delete(i);
            break;
          end
        end
        x.tag = req.tag;
        x.vpn = req.vpn;
        x.pasid = req.pasid;
        x.due = cpl_manual ? NEVER : now + $urandom_range(cpl_delay_max, cpl_delay_min);
        ats_pending.push_back(x);
      end
      if (cpl_valid && cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      if (!cpl_valid || cpl_ready) begin
        int pick;
        pick = -1;
        foreach (ats_pending[i]) begin
          if (ats_pending[i].due <= now && now >= cpl_hold_until && (pick < 0 || ats_pending[i].due < ats_pending[pick].due)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          cpl_valid <= 1'b1;
          cpl.tag <= ats_pending[pick].tag;
          cpl.fault <= faulty(ats_pending[pick].vpn);
          cpl.ppn <= faulty(ats_pending[pick].vpn) ? '0 : mapping(ats_pending[pick].vpn, ats_pending[pick].pasid);
          ats_pending.delete(pick);
        end
      end
      req_ready <= $urandom_range(99, 0) < req_ready_pct;
    end
  end

  // release the held completion of a page at a given cycle
  function automatic void release_page(logic [VPN_W-1:0] vpn, int due);
    foreach (ats_pending[i]) begin
      if (ats_pending[i].vpn == vpn) begin
        ats_pending[i].due = due;
      end
    end
  endfunction

  function automatic void release_all(int due);
    foreach (ats_pending[i]) begin
      ats_pending[i].due = due;
    end
  endfunction

  // CYCLE COUNTER
  always @(posedge clk) begin
    now <= now + 1;
  end

  // LOOKUP RATE
  // Hit lookups are counted where the lanes complete them, at the bank compare.
  bit rate_on = 0;
  int rate_cycles;
  int rate_lookups;
  int rate_results;
  int rate_offered;
  int rate_spread [3];
  int rate_first_short;

  always @(posedge clk) begin
    if (rate_on) begin
      int lookups;
      lookups = $countones(u_dut.bank_result_valid & u_dut.bank_result_hit);
      if (lookups < 2 && rate_first_short < 0) begin
        rate_first_short = rate_cycles;
      end
      rate_cycles++;
      rate_lookups += lookups;
      rate_results += $countones(result_valid);
      rate_offered += int'(piece_valid == 2'b11);
      rate_spread[lookups > 2 ? 2 : lookups]++;
    end
  end

  // TEST STEPS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit entries_free();
    for (int i = 0; i < TOTAL; i++) begin
      if (u_dut.u_miss.state_q[i] != 2'd0 || u_dut.u_miss.free_pend_q[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit quiet();
    return write_pending.size() == 0 && piece_queue.size() == 0 && admit_expect.size() == 0
           && arrive_queue.size() == 0 && n_unfinished == 0 && ats_pending.size() == 0
           && !cpl_valid && !cmd_valid && !req_valid && entries_free() && release_pending == 0
           && u_dut.slot_count_q == 10'(SLOTS);
  endfunction

  task automatic drain(string name, int limit);
    int start;
    start = now;
    while (!quiet()) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("%s: no drain after %0d cycles (writes %0d, pieces %0d, unfinished %0d, ats %0d, slots %0d)",
                       name, limit, write_pending.size() + admit_expect.size(), arrive_queue.size(),
                       n_unfinished, ats_pending.size(), u_dut.slot_count_q));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic invalidate(logic [VPN_W-1:0] first, logic [VPN_W-1:0] last, logic [PASID_W-1:0] pasid,
                            bit any, bit keep_waiting, bit remap);
    int start;
    range_t r;
    r.first = first;
    r.last = last;
    r.pasid = pasid;
    r.any = any;
    if (remap) begin
      remaps.push_back(r);
    end
    inv_range = r;
    inv_epoch = epoch;
    inv_active = 1;
    @(posedge clk);
    inv_valid <= 1'b1;
    inv.vpn_first <= first;
    inv.vpn_last <= last;
    inv.pasid <= pasid;
    inv.any_pasid <= any;
    inv.keep_waiting <= keep_waiting;
    inv.epoch <= epoch;
    start = now;
    do begin
      @(posedge clk);
    end while (!inv_ready);
    inv_valid <= 1'b0;
    while (!inv_done) begin
      @(posedge clk);
      if (now - start > 3000) begin
        fail("no inv_done");
        break;
      end
    end
    cancels_at_done = n_cmd_cancel;
    epoch <= ~epoch;
    @(posedge clk);
    // the old epoch drains from the core and from the pieces on their way to the formatter
    start = now;
    forever begin
      bit old;
      old = holds_epoch[inv_epoch];
      foreach (arrive_queue[i]) begin
        if (p_hit[arrive_queue[i]] && p_epoch[arrive_queue[i]] == inv_epoch) begin
          old = 1;
        end
      end
      if (!old) begin
        break;
      end
      @(posedge clk);
      if (now - start > 5000) begin
        fail("old epoch never drains");
        break;
      end
    end
    inv_active = 0;
  endtask

  task automatic q_reset(int length);
    int waiting [$];
    waiting.delete();
    for (int i = 0; i < TOTAL; i++) begin
      if (u_dut.u_miss.state_q[i] == 2'd1 && !u_dut.u_miss.stale_q[i]) begin
        waiting.push_back(i);
      end
    end
    // rst_q is driven between edges, so that flops and clock gates see it at the same edge
    @(negedge clk);
    rst_q <= 1'b1;
    expect_generation++;
    if (!ats_zombie) begin
      ats_pending.delete();
    end
    cycles(length);
    resend_expect = waiting;
    @(negedge clk);
    rst_q <= 1'b0;
    cycles(2);
    invalidate('0, '1, '0, 1, 1, 0);
  endtask

  function automatic logic [56:0] va_of(logic [VPN_W-1:0] vpn, int offset);
    return {vpn, 12'(offset)};
  endfunction

  // page of a given bank, one set per index
  function automatic logic [VPN_W-1:0] page(int bank, int index, int high);
    logic [VPN_W-1:0] v;
    v = VPN_W'(index) * VPN_W'(BANKS) + VPN_W'(bank % BANKS);
    v[40 +: 4] = 4'(high);
    return v;
  endfunction

  // TESTS
  int n_fill_hits;

  task automatic test_hits();
    logic [VPN_W-1:0] v;
    $display("test: misses, fills and hits");
    for (int i = 0; i < 24; i++) begin
      v = page(i % BANKS, i, 1);
      write(va_of(v, $urandom_range(4095, 0) & 12'hfc0), $urandom_range(512, 1), 20'h11, 0);
    end
    drain("first misses", 3000);
    ev_hit = 0;
    for (int i = 0; i < 24; i++) begin
      v = page(i % BANKS, i, 1);
      write(va_of(v, 64 * (i % 32)), 64, 20'h11, 0);
    end
    drain("hits", 3000);
    if (ev_hit != 24) begin
      fail($sformatf("expected 24 hits after the fills, got %0d", ev_hit));
    end
    // one lookup of each of 64 pages per set reuses the ways, 4 per set
    for (int i = 0; i < 40; i++) begin
      v = page(i % BANKS, 64 * (i / BANKS) + 3, 2);
      write(va_of(v, 0), 128, 20'h12, 0);
    end
    drain("set pressure", 4000);
    // page-crossing writes, two pieces per cycle at the lanes
    for (int i = 0; i < 200; i++) begin
      v = page($urandom_range(BANKS - 1, 0), $urandom_range(20, 0), 1);
      write(va_of(v, 4096 - 64 * $urandom_range(8, 1)), $urandom_range(1024, 600), 20'h11, 0);
    end
    drain("crossing", 8000);
    // a faulted write between good ones
    write(va_of(page(1, 2, 1), 0), 64, 20'h11, 0);
    write(va_of(page(2, 2, 1), 4000), 300, 20'h11, 1);
    write(va_of(page(3, 2, 1), 0), 64, 20'h11, 0);
    drain("region fault", 2000);
    if (ev_region_fault != 1) begin
      fail($sformatf("expected one region fault, got %0d", ev_region_fault));
    end
  endtask

  task automatic test_joins();
    logic [VPN_W-1:0] v;
    $display("test: joins to one request");
    v = page(5, 9, 3);
    watch_vpn = v;
    watch_requests = 0;
    cpl_manual = 1;
    for (int i = 0; i < 12; i++) begin
      write(va_of(v, 256 * i), 256, 20'h21, 0);
    end
    cycles(200);
    if (watch_requests != 1) begin
      fail($sformatf("expected one request for 12 writes of one page, got %0d", watch_requests));
    end
    release_page(v, now + 5);
    cpl_manual = 0;
    drain("joins", 3000);
  endtask

  // DR-2: the completion arrives from 2 cycles before to 70 after the joining lookup
  int sweep_min;
  int sweep_max;

  task automatic test_join_sweep();
    logic [VPN_W-1:0] v;
    int pb;
    int release_at;
    $display("test: completion around a joining lookup");
    sweep_min = 1000;
    sweep_max = -1000;
    for (int size = 0; size < 2; size++) begin
      for (int d = -4; d <= 70; d++) begin
        v = page((d + 80) % BANKS, 200 + d, 4 + size);
        cpl_manual = 1;
        bus_delay_min = 2 + (d % 7) * 6;
        bus_delay_max = bus_delay_min + 3;
        write(va_of(v, 0), size == 0 ? 256 : 4096, 20'h31, 0);
        cycles(20);
        pb = n_pieces;
        write(va_of(v, size == 0 ? 512 : 0), size == 0 ? 256 : 4096, 20'h31, 0);
        // the piece is in the piece queue after the next edge and read one cycle later
        release_at = now + 2 + d;
        release_page(v, release_at);
        cycles(3);
        if (p_take[pb] >= 0) begin
          if (release_at - p_take[pb] < sweep_min) begin
            sweep_min = release_at - p_take[pb];
          end
          if (release_at - p_take[pb] > sweep_max) begin
            sweep_max = release_at - p_take[pb];
          end
        end
        cpl_manual = 0;
        drain("join sweep", 3000);
        if (p_state[pb] != P_SENT || p_state[pb - 1] != P_SENT) begin
          fail($sformatf("join sweep %0d: pieces not sent", d));
        end
      end
    end
    bus_delay_min = 4;
    bus_delay_max = 12;
    $display("  completion from %0d to %0d cycles after the joining lookup", sweep_min, sweep_max);
  endtask

  // DR-1 shapes with completions held for 2,000 cycles
  task automatic test_exhaustion();
    logic [VPN_W-1:0] v;
    logic [VPN_W-1:0] hot;
    int w_blocked;
    $display("test: entry and slot exhaustion");
    // a cached page ahead of bank 3
    hot = page(2, 40, 6);
    write(va_of(hot, 0), 64, 20'h41, 0);
    drain("hot page", 2000);
    cpl_hold_until = now + 2000;
    // eight pages waiting in bank 3
    for (int i = 0; i < ENTRIES; i++) begin
      write(va_of(page(3, 50 + i, 6), 0), 64, 20'h41, 0);
    end
    // 1 KiB at page offset 0xE00: piece 1 hits, piece 2 needs a ninth entry of bank 3
    w_blocked = n_writes;
    write(va_of(hot, 12'he00), 1024, 20'h41, 0);
    write(va_of(hot, 0), 64, 20'h41, 0);
    cycles(1500);
    if (w_admit[w_blocked] >= 0) begin
      fail("write admitted without a free entry");
    end
    drain("entry exhaustion", 4000);
    if (w_admit[w_blocked] < cpl_hold_until) begin
      fail("blocked write admitted before the completions");
    end

    // seven 4 KiB misses hold 455 slots, the eighth and a hit behind it wait
    write(va_of(hot, 0), 64, 20'h41, 0);
    drain("hot again", 2000);
    cpl_hold_until = now + 2000;
    for (int i = 0; i < 7; i++) begin
      write(va_of(page(i % BANKS, 60 + 2 * i, 7), 32), 4096, 20'h42, 0);
    end
    w_blocked = n_writes;
    write(va_of(page(7, 80, 7), 32), 4096, 20'h42, 0);
    write(va_of(hot, 0), 4096, 20'h41, 0);
    cycles(1500);
    if (w_admit[w_blocked] >= 0) begin
      fail("write admitted without its slots");
    end
    if (u_dut.slot_count_q != 10'(SLOTS - 7 * 65)) begin
      fail($sformatf("slot count %0d, expected %0d", u_dut.slot_count_q, SLOTS - 7 * 65));
    end
    drain("slot exhaustion", 5000);
    cpl_hold_until = 0;
  endtask

  task automatic test_invalidation();
    logic [VPN_W-1:0] v;
    int p;
    int p2;
    int cancels;
    $display("test: invalidation of waiting, replaying and cached pages");
    // waiting entry: cancelled, its completion is discarded
    v = page(4, 70, 8);
    cpl_manual = 1;
    p = n_pieces;
    write(va_of(v, 0), 512, 20'h51, 0);
    write(va_of(v, 1024), 512, 20'h51, 0);
    cycles(60);
    ev_stale = 0;
    cancels = n_cmd_cancel;
    cmd_ready_pct = 0;
    fork
      invalidate(v, v, 20'h51, 0, 0, 1);
      begin
        cycles(40);
        cmd_ready_pct = 100;
      end
    join
    if (cancels_at_done != cancels + 1) begin
      fail("inv_done before the cancel of the waiting entry was taken");
    end
    // looked up after the walk while the stale entry still waits: a new request
    p2 = n_pieces;
    write(va_of(v, 2048), 256, 20'h51, 0);
    cycles(30);
    release_page(v, now + 3);
    cpl_manual = 0;
    drain("waiting invalidated", 2000);
    if (p_state[p2] != P_SENT) begin
      fail("piece looked up after the invalidation joined the stale entry");
    end
    if (ev_stale != 1) begin
      fail($sformatf("expected one stale completion, got %0d", ev_stale));
    end
    if (p_state[p] != P_CANCELLED || p_state[p + 1] != P_CANCELLED) begin
      fail("pieces of the invalidated waiting entry were not cancelled");
    end
    p = n_pieces;
    write(va_of(v, 0), 64, 20'h51, 0);
    drain("after waiting invalidation", 2000);
    if (p_state[p] != P_SENT) begin
      fail("page after the invalidation was not sent");
    end

    // replaying entry: the replay is slow, the invalidation cancels the rest
    v = page(6, 71, 8);
    replay_delay = 200;
    p = n_pieces;
    for (int i = 0; i < 4; i++) begin
      write(va_of(v, 1024 * i), 1024, 20'h52, 0);
    end
    cycles(100);
    cancels = n_cmd_cancel;
    invalidate(v, v, 20'h52, 0, 0, 1);
    if (n_cmd_cancel != cancels + 1) begin
      fail("no cancel for the replaying entry");
    end
    replay_delay = 0;
    drain("replaying invalidated", 2000);
    for (int i = 0; i < 4; i++) begin
      if (p_state[p + i] != P_CANCELLED) begin
        fail("piece of the replaying entry not cancelled");
      end
    end
    p = n_pieces;
    write(va_of(v, 0), 64, 20'h52, 0);
    drain("after replaying invalidation", 2000);
    if (p_hit[p]) begin
      fail("cache still hits after the invalidation of a replaying page");
    end

    // cached pages: one page, then an aligned range of 16 pages in every PASID
    v = page(1, 72, 8);
    write(va_of(v, 0), 64, 20'h53, 0);
    drain("fill", 2000);
    p = n_pieces;
    write(va_of(v, 64), 64, 20'h53, 0);
    drain("hit before", 2000);
    if (!p_hit[p]) begin
      fail("no hit before the invalidation");
    end
    invalidate(v, v, 20'h53, 0, 0, 1);
    p = n_pieces;
    write(va_of(v, 128), 64, 20'h53, 0);
    drain("after cached invalidation", 2000);
    if (p_hit[p]) begin
      fail("hit after the invalidation of a cached page");
    end
    // Every page is dropped first, so that the 32 pages find free ways. Otherwise a set
    // left full by earlier tests evicts one of them, depending on the victim pointer.
    invalidate('0, '1, '0, 1, 0, 0);
    for (int i = 0; i < 32; i++) begin
      write(va_of(VPN_W'(45'h0a0_0000 + i), 0), 64, 20'h54 + 20'(i % 2), 0);
    end
    drain("range fill", 3000);
    invalidate(45'h0a0_0000, 45'h0a0_000f, '0, 1, 0, 1);
    p = n_pieces;
    for (int i = 0; i < 32; i++) begin
      write(va_of(VPN_W'(45'h0a0_0000 + i), 64), 64, 20'h54 + 20'(i % 2), 0);
    end
    drain("range after", 3000);
    for (int i = 0; i < 32; i++) begin
      if (p_hit[p + i] != (i >= 16)) begin
        fail($sformatf("page %0d of the range: hit %0d", i, p_hit[p + i]));
      end
    end

    // invalidation in the middle of traffic to the same pages
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          for (int i = 0; i < 120; i++) begin
            write(va_of(VPN_W'(45'h0b0_0000 + $urandom_range(15, 0)), 64 * $urandom_range(63, 0)),
                  $urandom_range(2048, 1), 20'h55, 0);
            cycles($urandom_range(3, 0));
          end
        end
        begin
          cycles(30 + 20 * k);
          if (k % 2 == 0) begin
            v = VPN_W'(45'h0b0_0000 + $urandom_range(15, 0));
            invalidate(v, v, 20'h55, 0, 0, 1);
          end else begin
            invalidate(45'h0b0_0000, 45'h0b0_0007, 20'h55, 0, 0, 1);
          end
        end
      join
      drain("traffic with invalidation", 6000);
    end
  endtask

  // the completion of a waiting page lands from before the invalidation to after its marking
  task automatic test_inv_sweep();
    logic [VPN_W-1:0] v;
    logic [VPN_W-1:0] base;
    int p;
    $display("test: completion around the stale marking");
    for (int full = 0; full < 2; full++) begin
      for (int k = -4; k < 14; k++) begin
        v = page((k + 8) % BANKS, 144 + k + 20 * full, 10);
        cpl_manual = 1;
        write(va_of(v, 0), 64, 20'h56, 0);
        cycles(30);
        if (k < 0) begin
          release_page(v, now);
          cycles(-k);
        end else begin
          release_page(v, now + k);
        end
        cpl_manual = 0;
        if (full == 1) begin
          base = v & ~VPN_W'(15);
          invalidate(base, base | VPN_W'(15), '0, 1, 0, 1);
        end else begin
          invalidate(v, v, 20'h56, 0, 0, 1);
        end
        drain("marking sweep", 3000);
        p = n_pieces;
        write(va_of(v, 64), 64, 20'h56, 0);
        drain("after marking sweep", 3000);
        if (p_hit[p]) begin
          fail($sformatf("hit on a page invalidated around its completion (step %0d)", k));
        end
      end
    end
  endtask

  // a hit that waits in the core while its page is invalidated is looked up again as a
  // miss, and the drain does not wait for it
  task automatic test_held_hit();
    logic [VPN_W-1:0] v;
    int p;
    $display("test: hit held across an invalidation");
    v = page(3, 130, 10);
    write(va_of(v, 0), 64, 20'h57, 0);
    drain("held hit fill", 2000);
    room_pct = 0;
    cycles(3);
    p = n_pieces;
    write(va_of(v, 64), 64, 20'h57, 0);
    cycles(10);
    fork
      begin
        invalidate(v, v, 20'h57, 0, 0, 1);
        if (room_pct == 100) begin
          fail("drain waited for a hit held at admission");
        end
      end
      begin
        cycles(150);
        room_pct = 100;
      end
    join
    drain("held hit", 2000);
    if (p_state[p] != P_SENT || p_hit[p]) begin
      fail("hit held across the invalidation of its page was not sent as a miss");
    end
  endtask

  // F4: a crossing write waits for an entry of a full bank while its other piece hits.
  // Completions are held until the acknowledge, which must not wait for that write. The
  // second round ends two walks while it waits, the third a q reset.
  task automatic test_held_crossing();
    logic [VPN_W-1:0] hot;
    int p;
    int w;
    int start;
    int took;
    $display("test: crossing write held at admission across an invalidation");
    for (int round = 0; round < 3; round++) begin
      hot = page(2, 110 + 4 * round, 11);
      write(va_of(hot, 0), 64, 20'h45, 0);
      drain("crossing fill", 2000);
      cpl_manual = 1;
      for (int i = 0; i < ENTRIES; i++) begin
        write(va_of(page(3, 120 + 10 * round + i, 11), 0), 64, 20'h45, 0);
      end
      p = n_pieces;
      w = n_writes;
      write(va_of(hot, 12'he00), 1024, 20'h45, 0);
      write(va_of(hot, 12'h100), 64, 20'h45, 0);
      cycles(60);
      if (w_admit[w] >= 0 || p_take[p] < 0 || p_take[p + 2] < 0) begin
        fail("crossing write not held at admission with its pieces looked up");
      end
      watch_vpn = hot;
      watch_requests = 0;
      start = now;
      if (round == 2) begin
        q_reset(20);
      end else begin
        invalidate(hot, hot, 20'h45, 0, 0, 1);
        if (round == 1) begin
          invalidate(hot + 8, hot + 8, 20'h45, 0, 0, 1);
        end
      end
      took = now - start;
      if (took > (round == 2 ? 300 : 200)) begin
        fail($sformatf("round %0d: invalidation drained after %0d cycles", round, took));
      end
      if (w_admit[w] >= 0) begin
        fail("crossing write admitted before any completion");
      end
      cycles(30);
      release_all(now + 2);
      cpl_manual = 0;
      drain("held crossing", 4000);
      if (p_state[p] != P_SENT || p_hit[p] || p_state[p + 1] != P_SENT || p_state[p + 2] != P_SENT) begin
        fail($sformatf("round %0d: held pieces not sent as misses (states %0d %0d %0d)", round, p_state[p],
                       p_state[p + 1], p_state[p + 2]));
      end
      if (watch_requests != 1) begin
        fail($sformatf("round %0d: %0d requests for the invalidated page", round, watch_requests));
      end
    end
  endtask

  task automatic test_fault();
    logic [VPN_W-1:0] v;
    int p;
    int p2;
    $display("test: fault completion");
    v = page(2, 90, 8);
    v[VPN_W-1] = 1'b1;
    ev_ats_fault = 0;
    cpl_manual = 1;
    p = n_pieces;
    for (int i = 0; i < 3; i++) begin
      write(va_of(v, 1024 * i), 1024, 20'h61, 0);
    end
    cycles(40);
    cmd_ready_pct = 0;
    release_page(v, now + 2);
    cpl_manual = 0;
    while (ev_ats_fault == 0) begin
      @(posedge clk);
    end
    healed = 1;
    healed_vpn = v;
    p2 = n_pieces;
    write(va_of(v, 3072), 512, 20'h61, 0);
    cycles(40);
    cmd_ready_pct = 100;
    drain("fault", 3000);
    healed = 0;
    if (ev_ats_fault != 1) begin
      fail($sformatf("expected one fault completion, got %0d", ev_ats_fault));
    end
    if (p_state[p2] != P_SENT) begin
      fail("piece looked up after the fault completion was dropped");
    end
    for (int i = 0; i < 3; i++) begin
      if (p_state[p + i] != P_CANCELLED) begin
        fail("piece of a faulted page was not dropped");
      end
    end
  endtask

  task automatic test_stale();
    logic [VPN_W-1:0] v;
    int e;
    $display("test: stale completions");
    v = page(5, 95, 8);
    cpl_manual = 1;
    write(va_of(v, 0), 64, 20'h71, 0);
    cycles(40);
    ev_stale = 0;
    e = -1;
    foreach (ats_pending[i]) begin
      if (ats_pending[i].vpn == v) begin
        e = i;
      end
    end
    // wrong generation, then an entry that is free
    if (e >= 0) begin
      ats_pending_t x;
      x = ats_pending[e];
      x.tag[ATS_TAG_W-1 -: GEN_W] = x.tag[ATS_TAG_W-1 -: GEN_W] + 1'b1;
      x.due = now + 1;
      ats_pending.push_back(x);
      x = ats_pending[e];
      x.tag[ENTRY_W-1:0] = x.tag[ENTRY_W-1:0] + 1'b1;
      x.due = now + 4;
      ats_pending.push_back(x);
    end
    cycles(20);
    if (ev_stale != 2) begin
      fail($sformatf("expected two stale completions, got %0d", ev_stale));
    end
    release_page(v, now + 1);
    cpl_manual = 0;
    drain("stale", 2000);
  endtask

  task automatic test_q_reset();
    logic [VPN_W-1:0] cached;
    int p;
    int first_replay;
    $display("test: q reset with outstanding requests");
    cached = page(0, 100, 9);
    write(va_of(cached, 0), 64, 20'h81, 0);
    drain("cached before reset", 2000);
    // four waiting pages and one replaying
    replay_delay = 300;
    first_replay = n_pieces;
    write(va_of(page(7, 101, 9), 0), 2048, 20'h81, 0);
    cycles(80);
    cpl_manual = 1;
    p = n_pieces;
    for (int i = 0; i < 4; i++) begin
      write(va_of(page(i + 1, 102 + i, 9), 0), 256, 20'h81, 0);
    end
    cycles(40);
    ats_zombie = 1;
    q_reset(20);
    replay_delay = 0;
    // the old controller still answers; those completions carry the old generation
    release_all(now + 2);
    cycles(60);
    if (resend_expect.size() != 0) begin
      fail($sformatf("%0d waiting entries did not request again", resend_expect.size()));
    end
    ats_zombie = 0;
    cpl_manual = 0;
    release_all(now + 2);
    drain("q reset", 4000);
    if (p_state[first_replay] != P_CANCELLED) begin
      fail("replaying piece survived the q reset");
    end
    for (int i = 0; i < 4; i++) begin
      if (p_state[p + i] != P_SENT) begin
        fail("waiting piece lost by the q reset");
      end
    end
    p = n_pieces;
    write(va_of(cached, 64), 64, 20'h81, 0);
    drain("after q reset", 2000);
    if (p_hit[p]) begin
      fail("hit on a page cached before the q reset");
    end
  endtask

  task automatic test_random();
    logic [VPN_W-1:0] v;
    int hits;
    int misses;
    $display("test: random traffic");
    hits = ev_hit;
    misses = ev_miss;
    cmd_ready_pct = 70;
    req_ready_pct = 60;
    room_pct = 80;
    cpl_delay_min = 2;
    cpl_delay_max = 120;
    for (int round = 0; round < 8; round++) begin
      fork
        begin
          for (int i = 0; i < 400; i++) begin
            // six pages for each of four sets in every bank, so fills evict
            v = VPN_W'(45'h0c0_0000 + $urandom_range(7, 0) + 8 * $urandom_range(3, 0) + 512 * $urandom_range(5, 0));
            if ($urandom_range(30, 0) == 0) begin
              v[VPN_W-1] = 1'b1;
            end
            verdict_delay = $urandom_range(5, 0);
            write(va_of(v, $urandom_range(4095, 0)), $urandom_range(4096, 1), 20'h90 + 20'($urandom_range(1, 0)),
                  $urandom_range(40, 0) == 0);
            cycles($urandom_range(2, 0));
          end
        end
        begin
          cycles($urandom_range(400, 50));
          v = VPN_W'(45'h0c0_0000 + $urandom_range(7, 0) + 8 * $urandom_range(3, 0) + 512 * $urandom_range(5, 0));
          invalidate(v, v, 20'h90, round % 2, 0, 1);
        end
      join
      drain("random", 20000);
    end
    cmd_ready_pct = 100;
    req_ready_pct = 100;
    room_pct = 100;
    verdict_delay = 2;
    $display("  %0d hit and %0d missed pieces", ev_hit - hits, ev_miss - misses);
    if (ev_hit - hits < 500 || ev_miss - misses < 500) begin
      fail("random traffic gave too few hits or misses");
    end
  endtask

  // Two pieces are offered in every cycle for 1,000 cycles, with the result queue always
  // open. Shape 0 is page-crossing writes whose pieces alternate between banks 0 and 1 and
  // banks 2 and 3. Shape 1 is page-crossing writes at random cached pages and splits.
  // Shape 2 is one-piece writes at random cached pages, two writes entering per cycle, and
  // shape 3 the same with the two pieces offered together always in different banks.
  localparam int RATE_WINDOW = 1000;

  task automatic rate_run(int shape, logic [VPN_W-1:0] base, output int lookups, output int results);
    int p;
    int misses;
    int start;
    logic [VPN_W-1:0] v;
    p = n_pieces;
    writes_per_cycle = shape >= 2 ? 2 : 1;
    for (int k = 0; k < 1400; k++) begin
      if (shape == 0) begin
        write(va_of(base + VPN_W'(2 * (k % 32)), 4096 - 32), 64, 20'ha1, 0);
      end else if (shape == 1) begin
        v = base + VPN_W'($urandom_range(62, 0));
        write(va_of(v, 4096 - $urandom_range(63, 1)), 64, 20'ha1, 0);
      end else if (shape == 2) begin
        v = base + VPN_W'($urandom_range(63, 0));
        write(va_of(v, 64 * $urandom_range(63, 0)), 64, 20'ha1, 0);
      end else begin
        write(va_of(base + VPN_W'(k % 64), 64 * (k % 63)), 64, 20'ha1, 0);
      end
    end
    start = now;
    while (!(|(u_dut.bank_result_valid & u_dut.bank_result_hit))) begin
      @(posedge clk);
      if (now - start > 100) begin
        fail("rate: no lookup completed");
        break;
      end
    end
    cycles(8);
    rate_cycles = 0;
    rate_lookups = 0;
    rate_results = 0;
    rate_offered = 0;
    rate_spread = '{0, 0, 0};
    rate_first_short = -1;
    rate_on = 1;
    cycles(RATE_WINDOW);
    rate_on = 0;
    writes_per_cycle = 1;
    drain("rate", 12000);
    misses = 0;
    for (int i = p; i < n_pieces; i++) begin
      if (p_state[i] != P_SENT || !p_hit[i]) begin
        misses++;
      end
    end
    if (misses != 0) begin
      fail($sformatf("rate shape %0d: %0d pieces not sent as hits", shape, misses));
    end
    if (rate_offered != RATE_WINDOW) begin
      fail($sformatf("rate shape %0d: two pieces offered in only %0d of %0d cycles", shape, rate_offered, RATE_WINDOW));
    end
    lookups = rate_lookups;
    results = rate_results;
    $display("  shape %0d: %0d hit lookups and %0d results in %0d cycles (%0d.%03d per cycle), cycles with 2, 1, 0 lookups: %0d %0d %0d",
             shape, rate_lookups, rate_results, rate_cycles, rate_lookups / rate_cycles,
             (rate_lookups % rate_cycles) * 1000 / rate_cycles, rate_spread[2], rate_spread[1], rate_spread[0]);
  endtask

  task automatic test_rate();
    logic [VPN_W-1:0] base;
    int lookups;
    int results;
    $display("test: lookup rate with the result queue open");
    room_pct = 100;
    cmd_ready_pct = 100;
    req_ready_pct = 100;
    verdict_delay = 2;
    invalidate('0, '1, '0, 1, 0, 0);
    // 64 pages, 16 in each bank and two in each of eight sets
    base = page(0, 400, 13);
    for (int i = 0; i < 64; i++) begin
      write(va_of(base + VPN_W'(i), 0), 64, 20'ha1, 0);
    end
    drain("rate fill", 3000);

    rate_run(0, base, lookups, results);
    if (lookups != 2 * RATE_WINDOW || results != 2 * RATE_WINDOW) begin
      fail($sformatf("two pieces per cycle in different banks: %0d lookups and %0d results in %0d cycles, first short cycle %0d",
                     lookups, results, RATE_WINDOW, rate_first_short));
    end
    rate_run(1, base, lookups, results);
    rate_run(2, base, lookups, results);
    rate_run(3, base, lookups, results);
  endtask

  // MAIN
  initial begin
    errors = 0;
    n_unfinished = 0;
    n_pieces = 0;
    n_writes = 0;
    expect_generation = 0;
    inv_active = 0;
    healed = 0;
    rst = 1'b1;
    rst_q = 1'b0;
    inv_valid = 1'b0;
    inv = '0;
    epoch = 1'b0;
    info_bank = '0;
    info_entry = '0;
    park_done_bank = '0;
    park_done_entry = '0;
    cpl = '0;
    cycles(8);
    rst <= 1'b0;
    cycles(4);

    test_hits();
    test_joins();
    test_join_sweep();
    test_exhaustion();
    if (n_cancelled != 0 || n_cmd_cancel != 0) begin
      fail($sformatf("%0d pieces cancelled without an invalidation or fault", n_cancelled));
    end
    test_invalidation();
    test_inv_sweep();
    test_held_hit();
    test_held_crossing();
    test_fault();
    test_stale();
    test_q_reset();
    test_random();
    test_rate();

    $display("pieces %0d sent %0d cancelled %0d, requests %0d, replays %0d, cancels %0d, frees %0d, cycles %0d",
             n_pieces, n_sent, n_cancelled, n_requests, n_cmd_replay, n_cmd_cancel, n_cmd_free, now);
    begin
      int least;
      least = NEVER;
      for (int w = 0; w < n_writes; w++) begin
        if (w_admit[w] >= 0 && p_take[w_first[w]] >= 0 && w_admit[w] - p_take[w_first[w]] < least) begin
          least = w_admit[w] - p_take[w_first[w]];
        end
      end
      $display("least cycles from take to admit_valid: %0d", least);
    end
    if (errors == 0) begin
      $display("PASS rbt_xlate_tb");
    end else begin
      $display("FAIL rbt_xlate_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #4000000;
    $display("FAIL rbt_xlate_tb: watchdog");
    $finish;
  end

endmodule
