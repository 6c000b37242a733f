`timescale 1ns/1ps
package rbt_ref_pkg;

  localparam int NBANKS = rbt_pkg::BANKS;
  localparam longint FAR = 64'h3FFF_FFFF_FFFF_FFFF;

  // RUN STATE
  longint cyc;                                   // index of the last clk_core rising edge
  bit failed;
  string fail_msg;
  string test_name;
  bit verbose;
  bit checks_on;                                 // set once the first reset has acted
  int scan_test;                                 // 1 while scan mode is entered or left, 2 while it is watched
  realtime core_rise_time;                       // time of the last clk_core rising edge
  longint last_h_edge_seen;
  longint last_q_edge_seen;

  function automatic void fail(string msg);
    $display("ERROR %s at core edge %0d: %s", test_name, cyc, msg);
    if (!failed) begin
      failed = 1;
      fail_msg = msg;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  // RANDOM
  longint unsigned rng;

  function automatic void seed_random(int seed);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (rng == 0) rng = 1;
  endfunction

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int range(int lo, int hi);
    int unsigned span;
    if (hi <= lo) return lo;
    span = hi - lo + 1;
    return lo + int'(rand32() % span);
  endfunction

  function automatic bit chance(int pct);
    return int'(rand32() % 100) < pct;
  endfunction

  // PAYLOAD
  function automatic logic [7:0] data_byte(int unsigned seed, int unsigned i);
    int unsigned x;
    x = seed ^ (i * 32'h9E37_79B9);
    x ^= x >> 16;
    x *= 32'h85EB_CA6B;
    x ^= x >> 13;
    x *= 32'hC2B2_AE35;
    x ^= x >> 16;
    return x[7:0];
  endfunction

  // REGION TABLE
  logic [127:0] region_row [1024];

  localparam int V_PASS = 0;
  localparam int V_FORMAT = 1;
  localparam int V_KEY = 2;
  localparam int V_ROW = 3;
  localparam int V_TAG = 4;
  localparam int V_PASID = 5;
  localparam int V_RIGHTS = 6;
  localparam int V_BOUNDS = 7;

  function automatic logic [127:0] make_row(logic [56:0] base, logic [31:0] length, logic [19:0] pasid,
                                            logic [15:0] tag, bit wr, bit rd, bit valid);
    logic [127:0] row;
    row = '0;
    row[56:0] = base;
    row[88:57] = length;
    row[108:89] = pasid;
    row[124:109] = tag;
    row[125] = wr;
    row[126] = rd;
    row[127] = valid;
    return row;
  endfunction

  function automatic logic [31:0] make_key(logic [15:0] tag, logic [9:0] index);
    return {6'b0, tag, index};
  endfunction

  function automatic int region_verdict(logic [31:0] key, logic [63:0] va, int len, logic [19:0] pasid);
    logic [127:0] row;
    logic [58:0] va_end;
    logic [58:0] row_end;
    if (len < 1 || len > 4096) return V_FORMAT;
    if (va[63:57] != {7{va[56]}}) return V_FORMAT;
    if (key[31:26] != 0) return V_KEY;
    row = region_row[key[9:0]];
    if (!row[127]) return V_ROW;
    if (row[124:109] != key[25:10]) return V_TAG;
    if (row[108:89] != pasid) return V_PASID;
    if (!row[125]) return V_RIGHTS;
    va_end = {2'b0, va[56:0]} + 59'(len);
    row_end = {2'b0, row[56:0]} + {27'b0, row[88:57]};
    if (va[56:0] < row[56:0] || va_end > row_end) return V_BOUNDS;
    return V_PASS;
  endfunction

  // PAGE TABLE OF THE ATS CONTROLLER
  typedef bit [64:0] page_t;                     // {pasid, vpn}

  typedef struct {
    logic [39:0] ppn;
    bit fault;
  } pte_t;

  pte_t ptab [page_t];
  page_t ppn_page [logic [39:0]];
  longint ppn_sop_limit [logic [39:0]];          // retired: no write may start after this edge
  longint ppn_rx_limit [logic [39:0]];           // retired: no piece received after this edge may use it
  int ppn_retired_by [logic [39:0]];             // invalidation that retired it, -1 for a q reset, -2 for a core reset
  logic [39:0] remap_to [page_t];                // PPN that the next change of a page's mapping gives
  int ppn_writes [logic [39:0]];                 // host writes seen per PPN

  function automatic page_t page_of(logic [19:0] pasid, logic [44:0] vpn);
    return {pasid, vpn};
  endfunction

  function automatic string page_name(page_t page);
    return $sformatf("pasid %05h vpn %012h", page[64:45], page[44:0]);
  endfunction

  function automatic logic [39:0] fresh_ppn();
    logic [39:0] ppn;
    int unsigned hi;
    do begin
      hi = rand32();
      ppn = {hi[7:0], rand32()};
    end while (ppn == 0 || ppn_page.exists(ppn));
    return ppn;
  endfunction

  function automatic logic [39:0] page_ppn(page_t page);
    pte_t entry;
    if (!ptab.exists(page)) begin
      entry.ppn = fresh_ppn();
      entry.fault = 0;
      ptab[page] = entry;
      ppn_page[entry.ppn] = page;
    end
    return ptab[page].ppn;
  endfunction

  function automatic void set_fault(page_t page, bit fault);
    void'(page_ppn(page));
    ptab[page].fault = fault;
  endfunction

  function automatic void unretire(logic [39:0] ppn);
    ppn_sop_limit.delete(ppn);
    ppn_rx_limit.delete(ppn);
    ppn_retired_by.delete(ppn);
  endfunction

  function automatic void remap(page_t page, int by);
    logic [39:0] old;
    logic [39:0] ppn;
    old = page_ppn(page);
    ppn_sop_limit[old] = FAR;
    ppn_rx_limit[old] = FAR;
    ppn_retired_by[old] = by;
    ppn = fresh_ppn();
    if (remap_to.exists(page)) begin
      if (remap_to[page] != old) begin
        ppn = remap_to[page];
        unretire(ppn);
      end
      remap_to.delete(page);
    end
    ptab[page].ppn = ppn;
    ppn_page[ppn] = page;
  endfunction

  // Give a quiet page a chosen PPN; the PPN it had may no longer be used.
  function automatic void map_page(page_t page, logic [39:0] ppn);
    logic [39:0] old;
    old = page_ppn(page);
    // two steps, because a read of a missing key adds it in Verilator
    if (ppn_page.exists(ppn)) begin
      if (ppn_page[ppn] != page) begin
        fail($sformatf("bench: PPN %010h already belongs to %s", ppn, page_name(ppn_page[ppn])));
        return;
      end
    end
    if (old != ppn) begin
      ppn_sop_limit[old] = cyc;
      ppn_rx_limit[old] = cyc;
      ppn_retired_by[old] = -3;
    end
    unretire(ppn);
    ptab[page].ppn = ppn;
    ppn_page[ppn] = page;
  endfunction

  // Retire every PPN at once, for a core reset: nothing received after it may use one.
  function automatic void remap_all_now(int by);
    page_t keys [$];
    foreach (ptab[key]) keys.push_back(key);
    foreach (keys[k]) begin
      remap(keys[k], by);
    end
    foreach (ppn_retired_by[ppn]) begin
      if (ppn_retired_by[ppn] == by) begin
        ppn_sop_limit[ppn] = cyc;
        ppn_rx_limit[ppn] = cyc;
      end
    end
  endfunction

  // EXPECTED COUNTERS, since the last core reset
  int e_writes;
  int e_region_faults;
  int e_pieces;
  int e_requests;
  int e_ats_faults_min;
  int e_ats_faults_max;
  int e_stale_min;
  int e_stale_max;
  int e_invalidations;
  int e_bad;
  int e_host_writes;
  int e_host_cut;
  int e_skipped;
  int e_h_resets;
  int e_cancel_sources;

  function automatic void clear_expected();
    e_writes = 0;
    e_region_faults = 0;
    e_pieces = 0;
    e_requests = 0;
    e_ats_faults_min = 0;
    e_ats_faults_max = 0;
    e_stale_min = 0;
    e_stale_max = 0;
    e_invalidations = 0;
    e_bad = 0;
    e_host_writes = 0;
    e_host_cut = 0;
    e_skipped = 0;
    e_h_resets = 0;
    e_cancel_sources = 0;
  endfunction

  // WRITES AND PIECES
  typedef struct {
    logic [31:0] key;
    logic [63:0] va;
    int len;
    logic [19:0] pasid;
    int unsigned seed;
    int beats;
    longint rx_edge;
    int verdict;
    int npieces;
    int piece0;
    bit received;
    int beat_period;                             // offer beats only at edges that are multiples of it
    int first_gap;                               // cycles without rx_valid after the first beat
    longint last_edge;                           // edge that took the last beat
  } write_t;

  localparam int P_PENDING = 0;
  localparam int P_SENT = 1;
  localparam int P_CANCELLED = 2;
  localparam int P_LOST = 3;

  typedef struct {
    int write_id;
    int index;
    page_t page;
    int offset;
    int len;
    int byte0;
    longint rx_edge;
    int state;
    bit may_cancel;
    bit must_send;
    bit must_drop;
    longint visible_edge;
    longint sop_edge;
    logic [39:0] ppn;
  } piece_t;

  write_t writes [$];
  piece_t pieces [$];
  int pending [$];
  bit page_seen [page_t];

  function automatic int new_write(logic [31:0] key, logic [63:0] va, int len, logic [19:0] pasid);
    write_t w;
    w.key = key;
    w.va = va;
    w.len = len;
    w.pasid = pasid;
    w.seed = rand32();
    w.beats = (len <= 0) ? 1 : (len + 63) / 64;
    w.rx_edge = -1;
    w.verdict = -1;
    w.npieces = 0;
    w.piece0 = -1;
    w.received = 0;
    w.beat_period = 0;
    w.first_gap = 0;
    w.last_edge = -1;
    writes.push_back(w);
    return writes.size() - 1;
  endfunction

  function automatic logic [511:0] beat_data(int id, int beat);
    logic [511:0] data;
    int unsigned i;
    for (int lane = 0; lane < 64; lane++) begin
      i = beat * 64 + lane;
      if (int'(i) < writes[id].len) data[lane*8 +: 8] = data_byte(writes[id].seed, i);
      else data[lane*8 +: 8] = data_byte(writes[id].seed ^ 32'h5A5A_0F0F, i);
    end
    return data;
  endfunction

  // CANCELLATION WINDOWS
  longint q_cancel_until;                        // pieces received up to here may be cancelled by a q reset
  longint h_cancel_until;                        // and by an h reset

  typedef struct {
    int itag;
    logic [44:0] first;
    logic [44:0] last;
    logic [19:0] pasid;
    bit any;
    int size;
    int state;
    longint lost;
    longint pushed;
    longint accepted;
    longint acked;
  } inv_t;

  localparam int I_QUEUED = 0;
  localparam int I_TAKEN = 1;
  localparam int I_ACKED = 2;
  localparam int I_LOST = 3;

  inv_t invs [$];

  function automatic bit inv_covers(int n, page_t page);
    if (page[44:0] < invs[n].first || page[44:0] > invs[n].last) return 0;
    return invs[n].any || page[64:45] == invs[n].pasid;
  endfunction

  function automatic bit inv_active_covers(page_t page);
    return inv_active_index(page) >= 0;
  endfunction

  function automatic int inv_active_index(page_t page);
    foreach (invs[n])
      if ((invs[n].state == I_QUEUED || invs[n].state == I_TAKEN) && inv_covers(n, page)) return n;
    return -1;
  endfunction

  function automatic void write_received(int id, longint edge_index);
    piece_t p;
    logic [56:0] va;
    int first_len;
    writes[id].rx_edge = edge_index;
    writes[id].received = 1;
    writes[id].verdict = region_verdict(writes[id].key, writes[id].va, writes[id].len, writes[id].pasid);
    e_writes++;
    if (writes[id].verdict != V_PASS) begin
      e_region_faults++;
      if (verbose) note($sformatf("write %0d dropped by the region check (verdict %0d)", id, writes[id].verdict));
      return;
    end
    va = writes[id].va[56:0];
    first_len = 4096 - int'(va[11:0]);
    if (first_len > writes[id].len) first_len = writes[id].len;
    writes[id].piece0 = pieces.size();
    for (int k = 0; k < 2; k++) begin
      if (k == 1 && first_len >= writes[id].len) break;
      p.write_id = id;
      p.index = k;
      p.page = page_of(writes[id].pasid, va[56:12] + 45'(k));
      p.offset = (k == 0) ? int'(va[11:0]) : 0;
      p.len = (k == 0) ? first_len : writes[id].len - first_len;
      p.byte0 = (k == 0) ? 0 : first_len;
      p.rx_edge = edge_index;
      p.state = P_PENDING;
      p.may_cancel = 0;
      p.must_send = 0;
      p.must_drop = 0;
      p.visible_edge = -1;
      p.sop_edge = -1;
      p.ppn = 0;
      if (edge_index <= q_cancel_until || edge_index <= h_cancel_until) p.may_cancel = 1;
      if (inv_active_covers(p.page)) p.may_cancel = 1;
      if (ptab.exists(p.page) && ptab[p.page].fault) p.may_cancel = 1;
      page_seen[p.page] = 1;
      pending.push_back(pieces.size());
      pieces.push_back(p);
      writes[id].npieces++;
      e_pieces++;
    end
  endfunction

  function automatic void mark_all_pending_cancellable();
    foreach (pending[k]) pieces[pending[k]].may_cancel = 1;
  endfunction

  function automatic void mark_page_pending(page_t page, bit may_cancel, bit must_send, bit must_drop);
    foreach (pending[k]) begin
      if (pieces[pending[k]].page == page) begin
        if (may_cancel) pieces[pending[k]].may_cancel = 1;
        if (must_send) pieces[pending[k]].must_send = 1;
        if (must_drop) begin
          pieces[pending[k]].must_drop = 1;
          pieces[pending[k]].may_cancel = 1;
        end
      end
    end
  endfunction

  function automatic void mark_write(int id, bit must_send, bit must_drop);
    if (!writes[id].received || writes[id].verdict != V_PASS) return;
    for (int k = 0; k < writes[id].npieces; k++) begin
      if (must_send) pieces[writes[id].piece0 + k].must_send = 1;
      if (must_drop) begin
        pieces[writes[id].piece0 + k].must_drop = 1;
        pieces[writes[id].piece0 + k].may_cancel = 1;
      end
    end
  endfunction

  function automatic int pending_strict();
    int count = 0;
    foreach (pending[k])
      if (!pieces[pending[k]].may_cancel || pieces[pending[k]].must_send) count++;
    return count;
  endfunction


  function automatic bit write_settled(int id);
    if (!writes[id].received) return 0;
    if (writes[id].verdict != V_PASS) return 1;
    for (int k = 0; k < writes[id].npieces; k++)
      if (pieces[writes[id].piece0 + k].state == P_PENDING) return 0;
    return 1;
  endfunction

  function automatic bit write_sent(int id);
    if (!write_settled(id) || writes[id].verdict != V_PASS) return 0;
    for (int k = 0; k < writes[id].npieces; k++)
      if (pieces[writes[id].piece0 + k].state != P_SENT) return 0;
    return 1;
  endfunction

  function automatic longint write_first_visible(int id);
    longint first = FAR;
    for (int k = 0; k < writes[id].npieces; k++)
      if (pieces[writes[id].piece0 + k].state == P_SENT && pieces[writes[id].piece0 + k].visible_edge < first)
        first = pieces[writes[id].piece0 + k].visible_edge;
    return first;
  endfunction

  // Pieces that may be cancelled and were not sent are taken as cancelled once traffic is quiet.
  function automatic void resolve_pending();
    foreach (pending[k]) begin
      if (pieces[pending[k]].may_cancel && !pieces[pending[k]].must_send) begin
        pieces[pending[k]].state = P_CANCELLED;
        e_skipped++;
      end else begin
        fail($sformatf("piece %0d of write %0d (%s, offset %03h, %0d bytes, received at %0d) was never sent",
                       pieces[pending[k]].index, pieces[pending[k]].write_id, page_name(pieces[pending[k]].page),
                       pieces[pending[k]].offset, pieces[pending[k]].len, pieces[pending[k]].rx_edge));
      end
    end
    pending.delete();
  endfunction

  // Everything inside the block is lost at a core reset and the counters start again.
  function automatic void core_reset_clear();
    foreach (pending[k]) pieces[pending[k]].state = P_LOST;
    pending.delete();
    for (int r = 0; r < 1024; r++) region_row[r] = '0;
    clear_expected();
    q_cancel_until = -1;
    h_cancel_until = -1;
    foreach (invs[n])
      if (invs[n].state == I_QUEUED || invs[n].state == I_TAKEN) invs[n].state = I_LOST;
  endfunction

  // HOST WRITE MATCHING
  logic [44:0] hw_addr [$];
  logic [127:0] hw_be [$];
  logic [1023:0] hw_data [$];
  int host_writes_seen;

  function automatic bit piece_data_ok(int pid, int offset, int len, output string why);
    int pos;
    int index;
    logic [7:0] want;
    logic [7:0] got;
    why = "";
    if (pieces[pid].offset != offset || pieces[pid].len != len) begin
      why = $sformatf("offset %03h length %0d, expected offset %03h length %0d", offset, len,
                      pieces[pid].offset, pieces[pid].len);
      return 0;
    end
    for (int b = 0; b < hw_addr.size(); b++) begin
      for (int lane = 0; lane < 128; lane++) begin
        if (!hw_be[b][lane]) continue;
        pos = int'({hw_addr[b][4:0], 7'b0}) + lane - offset;
        index = pieces[pid].byte0 + pos;
        want = data_byte(writes[pieces[pid].write_id].seed, index);
        got = hw_data[b][lane*8 +: 8];
        if (want !== got) begin
          why = $sformatf("data byte at page offset %03h is %02h, expected %02h", offset + pos, got, want);
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void host_write_done(longint sop_edge, longint visible_edge);
    logic [39:0] ppn;
    page_t page;
    int first;
    int last;
    int count;
    int offset;
    int found;
    int pid;
    int skip [$];
    string why;
    string first_why;
    bit gap;
    host_writes_seen++;
    e_host_writes++;
    ppn = hw_addr[0][44:5];
    if (ppn_writes.exists(ppn)) ppn_writes[ppn]++;
    else ppn_writes[ppn] = 1;

    // shape of the write
    first = -1;
    last = -1;
    count = 0;
    gap = 0;
    for (int b = 0; b < hw_addr.size(); b++) begin
      if (hw_addr[b] != hw_addr[0] + 45'(b))
        fail($sformatf("host write beat %0d at block %012h does not follow block %012h", b, hw_addr[b], hw_addr[0]));
      if (hw_addr[b][44:5] != ppn)
        fail($sformatf("host write crosses a page boundary at beat %0d", b));
      for (int lane = 0; lane < 128; lane++) begin
        if (hw_be[b][lane]) begin
          if (first < 0) first = b * 128 + lane;
          else if (last != b * 128 + lane - 1) gap = 1;
          last = b * 128 + lane;
          count++;
        end
      end
    end
    if (count == 0) begin
      fail("host write with no byte enabled");
      return;
    end
    if (gap) fail("host write with byte enables that are not contiguous");
    if (first >= 128) fail("host write whose first beat enables no byte");
    if (last < (hw_addr.size() - 1) * 128) fail("host write whose last beat enables no byte");
    offset = int'({hw_addr[0][4:0], 7'b0}) + first;

    if (!ppn_page.exists(ppn)) begin
      fail($sformatf("host write to PPN %010h, which the controller never gave", ppn));
      return;
    end
    page = ppn_page[ppn];
    if (ppn_retired_by.exists(ppn)) begin
      if (ppn_retired_by[ppn] == -4)
        fail($sformatf("host write to %s uses PPN %010h of a completion that the block took after an invalidation of its page",
                       page_name(page), ppn));
    end
    if (ptab[page].ppn != ppn && sop_edge > ppn_sop_limit[ppn])
      fail($sformatf("host write to %s starts at edge %0d with old PPN %010h, retired by the acknowledge at %0d",
                     page_name(page), sop_edge, ppn, ppn_sop_limit[ppn]));
    // A piece that started before the block took the invalidation of its page is sent whole
    // before the acknowledge. One that starts later has passed the invalidation's check.
    if (ptab[page].ppn != ppn && ppn_retired_by.exists(ppn)) begin
      if (ppn_retired_by[ppn] >= 0) begin
        if (sop_edge < invs[ppn_retired_by[ppn]].accepted && cyc >= ppn_sop_limit[ppn])
          fail($sformatf("host write to %s with old PPN %010h takes its last beat at edge %0d, after its invalidation was done at %0d",
                         page_name(page), ppn, cyc, ppn_sop_limit[ppn]));
      end
    end

    // oldest pending piece of the page that it matches
    found = -1;
    first_why = "";
    for (int k = 0; k < pending.size(); k++) begin
      pid = pending[k];
      if (pieces[pid].page != page) continue;
      if (piece_data_ok(pid, offset, count, why)) begin
        found = k;
        break;
      end
      if (first_why == "") first_why = $sformatf("oldest pending piece (write %0d piece %0d): %s",
                                                 pieces[pid].write_id, pieces[pid].index, why);
      if (!pieces[pid].may_cancel || pieces[pid].must_send) break;
      skip.push_back(k);
    end
    if (found < 0) begin
      fail($sformatf("host write to %s at offset %03h, %0d bytes, PPN %010h, matches no piece in order; %s",
                     page_name(page), offset, count, ppn, first_why == "" ? "no piece of that page pending" : first_why));
      return;
    end
    pid = pending[found];
    if (pieces[pid].must_drop)
      fail($sformatf("piece %0d of write %0d (%s) was sent but must have been cancelled", pieces[pid].index,
                     pieces[pid].write_id, page_name(page)));
    if (ptab[page].ppn != ppn && pieces[pid].rx_edge > ppn_rx_limit[ppn])
      fail($sformatf("piece of write %0d received at edge %0d uses PPN %010h of %s, retired at %0d",
                     pieces[pid].write_id, pieces[pid].rx_edge, ppn, page_name(page), ppn_rx_limit[ppn]));
    pieces[pid].state = P_SENT;
    pieces[pid].visible_edge = visible_edge;
    pieces[pid].sop_edge = sop_edge;
    pieces[pid].ppn = ppn;
    foreach (skip[s]) begin
      pieces[pending[skip[s]]].state = P_CANCELLED;
      e_skipped++;
    end
    for (int k = pending.size() - 1; k >= 0; k--)
      if (pieces[pending[k]].state != P_PENDING) pending.delete(k);
    if (verbose) note($sformatf("host write: write %0d piece %0d, %s offset %03h, %0d bytes", pieces[pid].write_id,
                                pieces[pid].index, page_name(page), offset, count));
  endfunction

  // RECEIVE DRIVER CONTROL
  int rx_q [$];
  int rx_gap_pct;
  longint rx_beats;
  longint rx_stall_edges;
  bit rx_stall_armed;
  longint rx_armed_beats;
  longint rx_first_stall;
  bit rx_busy;
  logic rx_ready_now;
  bit rx_wait_ats_up;                            // a write starts only while ats_up is 1
  bit rx_partial;                                // a write is partly taken

  // HOST FABRIC CONTROL
  int fab_buffer;                                // credits returned after host_up rises
  int fab_drain_pct;
  int fab_drain_max;                             // when above 0, each beat drains 0 to this many clk_h cycles after it
  longint fab_drain_at [$];                      // clk_h cycle at which each beat in the buffer drains
  bit fab_hold;                                  // no drain, so no credit returns
  int fab_credit_cap;                            // return only while the block holds fewer
  bit fab_manual;                                // return only the credits granted
  int fab_grants;
  bit fab_over_return;                           // credits may go beyond the 64 that the block holds
  int fab_credits_dropped;                       // credits returned while the block held 64
  int block_credits;
  int fab_owed;
  int fab_occupancy;
  bit fab_up;
  longint fab_beats;
  bit fab_open;
  longint fab_last_sop_visible;
  longint fab_last_beat;
  logic [39:0] fab_last_ppn;                     // PPN of the last host beat
  longint fab_write_sop;                         // edge of the first beat of its write

  // HOST PORT WATCH
  bit port_watch;                                // count clk_h edges and host beats
  longint port_h_edges;
  longint port_beats;
  longint port_first_idle;                       // core edge of the first clk_h edge without host_valid

  // ATS CONTROLLER CONTROL
  typedef struct {
    logic [9:0] tag;
    page_t page;
    longint taken;
    longint due;
    bit held;
    bit stale_ok;                                // an invalidation of its page may have made it stale
    bit stale_sure;                              // it was open when that invalidation was queued
    int stale_inv;
    int inv_before;                              // invalidation of its page that the block took while it was open
  } areq_t;

  typedef struct {
    logic [127:0] data;
    longint due;
    int kind;
    int index;
  } amsg_t;

  localparam int M_INV = 1;
  localparam int M_BAD = 2;
  localparam int M_STALE = 3;

  areq_t areqs [$];
  amsg_t aout [$];
  areq_t forgotten [$];
  int ats_lat_min;
  int ats_lat_max;
  bit ats_hold;                                  // new requests are held until released
  int ats_ready_pct;
  bit ats_replay_forgotten;                      // answer forgotten requests after ats_up rises (stale)
  bit ats_hold_in_reset;
  int gen_allowed;                               // mask of generations the next request may carry
  int gen_current;
  int next_itag;
  longint ats_last_activity;
  page_t cpl_log_page [$];
  longint cpl_log_edge [$];
  bit cpl_log_fault [$];
  int cpl_log_number [$];                        // completions taken before it since ats_up rose
  int cpl_since_up;
  page_t req_log_page [$];
  longint req_log_edge [$];
  logic [9:0] req_log_tag [$];
  logic ats_req_valid_now;
  logic [127:0] ats_req_data_now;
  bit q_reset_remap;                             // a q reset gives every page a new PPN
  bit lost_inv_done_at_up;                       // an invalidation lost in a q reset is done when ats_up rises


  function automatic bit ats_requested_since(page_t page, longint since);
    for (int k = req_log_page.size() - 1; k >= 0; k--) begin
      if (req_log_edge[k] < since) break;
      if (req_log_page[k] == page) return 1;
    end
    return 0;
  endfunction

  function automatic longint ats_completed_at(page_t page, longint since);
    for (int k = cpl_log_page.size() - 1; k >= 0; k--) begin
      if (cpl_log_edge[k] < since) break;
      if (cpl_log_page[k] == page) return cpl_log_edge[k];
    end
    return -1;
  endfunction

  function automatic int ats_first_completion_number(page_t page, longint since);
    foreach (cpl_log_page[k])
      if (cpl_log_edge[k] >= since && cpl_log_page[k] == page) return cpl_log_number[k];
    return -1;
  endfunction

  function automatic longint ats_first_completed_at(page_t page, longint since);
    foreach (cpl_log_page[k])
      if (cpl_log_edge[k] >= since && cpl_log_page[k] == page) return cpl_log_edge[k];
    return -1;
  endfunction

  function automatic int ats_find(page_t page);
    foreach (areqs[k])
      if (areqs[k].page == page) return k;
    return -1;
  endfunction

  function automatic void ats_release_all(longint due);
    foreach (areqs[k]) begin
      if (areqs[k].held) begin
        areqs[k].held = 0;
        areqs[k].due = due;
      end
    end
  endfunction

  function automatic bit ats_release_page(page_t page, longint due);
    foreach (areqs[k]) begin
      if (areqs[k].page == page) begin
        areqs[k].held = 0;
        areqs[k].due = due;
        return 1;
      end
    end
    return 0;
  endfunction


  function automatic void ats_push(logic [127:0] data, int kind, int index, longint due);
    amsg_t m;
    m.data = data;
    m.kind = kind;
    m.index = index;
    m.due = due;
    aout.push_back(m);
  endfunction

  function automatic int ats_invalidate(logic [44:0] vpn, int size, logic [19:0] pasid, bit any, longint due);
    inv_t inv;
    logic [44:0] mask;
    logic [127:0] data;
    page_t keys [$];
    int n;
    mask = (size >= 45) ? '1 : ((45'd1 << size) - 45'd1);
    inv.itag = next_itag;
    next_itag = (next_itag + 1) % 256;
    inv.first = vpn & ~mask;
    inv.last = (vpn & ~mask) | mask;
    inv.pasid = pasid;
    inv.any = any;
    inv.size = size;
    inv.state = I_QUEUED;
    inv.pushed = cyc;
    inv.accepted = -1;
    inv.acked = -1;
    inv.lost = -1;
    invs.push_back(inv);
    n = invs.size() - 1;

    // the controller changes the mapping first
    foreach (ptab[key]) keys.push_back(key);
    foreach (keys[k]) if (inv_covers(n, keys[k])) remap(keys[k], n);
    foreach (pending[k]) if (inv_covers(n, pieces[pending[k]].page)) pieces[pending[k]].may_cancel = 1;
    foreach (areqs[k]) begin
      if (inv_covers(n, areqs[k].page)) begin
        areqs[k].stale_ok = 1;
        areqs[k].stale_sure = 1;
        areqs[k].stale_inv = n;
      end
    end
    e_cancel_sources++;

    data = '0;
    data[3:0] = 4'd2;
    data[11:4] = 8'(inv.itag);
    data[31:12] = pasid;
    data[32] = any;
    data[77:33] = vpn;
    data[83:78] = 6'(size);
    ats_push(data, M_INV, n, due);
    return n;
  endfunction

  function automatic bit inv_done(int n);
    return invs[n].state == I_ACKED || invs[n].state == I_LOST;
  endfunction

  // AXI4-LITE MASTER CONTROL
  typedef struct {
    int id;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axreq_t;

  axreq_t axw_q [$];
  axreq_t axr_q [$];
  int ax_next_id;
  bit ax_done [int];
  bit ax_lost [int];
  logic [31:0] ax_rdata [int];
  int ax_stall;                                  // largest random delay, in clk_h cycles
  bit ax_hold_in_reset;
  bit axil_irq_now;

  function automatic int axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    axreq_t r;
    r.id = ax_next_id++;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    axw_q.push_back(r);
    return r.id;
  endfunction

  function automatic int axi_read(logic [11:0] addr);
    axreq_t r;
    r.id = ax_next_id++;
    r.addr = addr;
    r.data = 0;
    r.strb = 0;
    axr_q.push_back(r);
    return r.id;
  endfunction

  // PORT STATE seen by the runs
  logic host_up_now;
  logic ats_up_now;
  longint ats_up_rose;                           // last edge at which ats_up rose

  // ATS_UP AFTER A RESET
  // Edges are core edge numbers. A release is the first edge that samples the pin high, or -1
  // for a reset that was not applied, and grid is any clk_q edge after the last core reset.
  localparam int ATS_UP_WALK = 76;               // q logic out of reset to ats_up, nothing to drain
  localparam int ATS_UP_DRAIN = 2;               // last beat of a started piece to ats_up

  function automatic longint q_edge_from(longint at_least, longint grid);
    longint edge_index;
    edge_index = grid;
    if (edge_index > at_least) edge_index -= ((edge_index - at_least) / 4) * 4;
    while (edge_index < at_least) edge_index += 4;
    return edge_index;
  endfunction

  // The q logic leaves reset at the second clk_q edge that samples every source released.
  function automatic longint q_leave_edge(longint core_release, longint q_release, longint grid);
    longint start;
    start = core_release >= 0 ? core_release + 3 : 0;
    if (q_release >= 0 && q_release + 2 > start) start = q_release + 2;
    return q_edge_from(start, grid) + 4;
  endfunction

  function automatic longint ats_up_edge(longint core_release, longint q_release, longint last_beat, longint grid);
    longint start;
    start = q_leave_edge(core_release, q_release, grid) + ATS_UP_WALK;
    if (last_beat >= 0 && last_beat + ATS_UP_DRAIN > start) start = last_beat + ATS_UP_DRAIN;
    return q_edge_from(start, grid);
  endfunction

  function automatic void init();
    cyc = 0;
    failed = 0;
    fail_msg = "";
    verbose = 0;
    checks_on = 0;
    scan_test = 0;
    core_rise_time = 0;
    last_h_edge_seen = -1;
    last_q_edge_seen = -1;
    for (int r = 0; r < 1024; r++) region_row[r] = '0;
    ptab.delete();
    ppn_page.delete();
    ppn_sop_limit.delete();
    ppn_rx_limit.delete();
    ppn_retired_by.delete();
    remap_to.delete();
    ppn_writes.delete();
    clear_expected();
    writes.delete();
    pieces.delete();
    pending.delete();
    page_seen.delete();
    q_cancel_until = -1;
    h_cancel_until = -1;
    invs.delete();
    hw_addr.delete();
    hw_be.delete();
    hw_data.delete();
    host_writes_seen = 0;
    rx_q.delete();
    rx_gap_pct = 0;
    rx_beats = 0;
    rx_stall_edges = 0;
    rx_stall_armed = 0;
    rx_armed_beats = 0;
    rx_first_stall = -1;
    rx_busy = 0;
    rx_ready_now = 0;
    rx_wait_ats_up = 0;
    rx_partial = 0;
    fab_buffer = 64;
    fab_drain_pct = 100;
    fab_drain_max = 0;
    fab_drain_at.delete();
    fab_hold = 0;
    fab_credit_cap = 64;
    fab_manual = 0;
    fab_grants = 0;
    fab_over_return = 0;
    fab_credits_dropped = 0;
    block_credits = 0;
    fab_owed = 0;
    fab_occupancy = 0;
    fab_up = 0;
    fab_beats = 0;
    fab_open = 0;
    fab_last_sop_visible = -1;
    fab_last_beat = -1;
    fab_last_ppn = '0;
    fab_write_sop = -1;
    port_watch = 0;
    port_h_edges = 0;
    port_beats = 0;
    port_first_idle = -1;
    areqs.delete();
    aout.delete();
    forgotten.delete();
    ats_lat_min = rbt_cases_pkg::ATS_LATENCY_MIN;
    ats_lat_max = rbt_cases_pkg::ATS_LATENCY_MAX;
    ats_hold = 0;
    ats_ready_pct = 100;
    ats_replay_forgotten = 0;
    ats_hold_in_reset = 0;
    gen_allowed = 1;
    gen_current = -1;
    next_itag = 1;
    ats_last_activity = 0;
    cpl_log_page.delete();
    cpl_log_edge.delete();
    cpl_log_fault.delete();
    cpl_log_number.delete();
    cpl_since_up = 0;
    req_log_page.delete();
    req_log_edge.delete();
    req_log_tag.delete();
    ats_req_valid_now = 0;
    ats_req_data_now = '0;
    q_reset_remap = 1;
    lost_inv_done_at_up = 0;
    axw_q.delete();
    axr_q.delete();
    ax_next_id = 1;
    ax_done.delete();
    ax_lost.delete();
    ax_rdata.delete();
    ax_stall = 0;
    ax_hold_in_reset = 0;
    axil_irq_now = 0;
    host_up_now = 0;
    ats_up_now = 0;
    ats_up_rose = -1;
  endfunction

endpackage
