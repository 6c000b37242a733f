// Unit testbench of the formatter: packing, host port, credits, h reset and the invalidation check.
module rbt_fmt_tb;
  import rbt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FABRIC = 64;                    // host fabric buffer, credits returned after host_up rises

  class piece_c;
    int id;
    int source;
    logic [PPN_W-1:0] ppn;
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
    logic epoch;
    int offset;
    int len;
    int beats;
    logic [511:0] data [];
    logic [63:0] be [];
    bit accepted;
    bit delivered;
    bit cancel;                                  // the model expects it cancelled
    bit started;                                 // first host beat seen
    longint accept_cycle;
    longint raise_cycle;                         // edge that raised the check expected to cancel it
  endclass

  // CLOCKS AND RESETS
  // clk_h is the core clock gated on every second edge, h_tick marks the core cycle before
  // each clk_h edge, and both stay on every edge during a core reset, as in the clock unit.
  logic clk = 1'b0;
  logic clk_h;
  logic rst = 1'b1;
  logic rst_h = 1'b1;
  logic h_request = 1'b0;
  logic h_seen = 1'b0;
  logic h_tick = 1'b1;
  logic h_phase = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    h_phase <= ~h_phase;
    h_tick <= rst | h_phase;
    if (rst || h_request) begin
      rst_h <= 1'b1;
      h_seen <= 1'b0;
    end else if (rst_h && h_tick) begin
      rst_h <= ~h_seen;
      h_seen <= 1'b1;
    end
  end

  rbt_clock_gate u_gate_h (
    .clk       (clk),
    .en        (h_tick),
    .test_en   (1'b0),
    .clk_gated (clk_h)
  );

  // DUT
  logic hit_valid = 1'b0;
  xbeat_t hit_beat = '0;
  logic hit_ready;
  logic rep_valid = 1'b0;
  xbeat_t rep_beat = '0;
  logic rep_ready;
  logic inv_active = 1'b0;
  inv_t inv_check = '0;
  logic inv_active_in = 1'b0;
  inv_t inv_check_in = '0;
  logic [1:0] holds_epoch;
  logic host_valid;
  logic host_sop;
  logic host_eop;
  logic [51:7] host_addr;
  logic [127:0] host_be;
  logic [1023:0] host_data;
  logic host_credit = 1'b0;
  logic host_up;
  event_t events;

  rbt_fmt dut (
    .clk         (clk),
    .clk_h       (clk_h),
    .rst         (rst),
    .rst_h       (rst_h),
    .h_tick      (h_tick),
    .scan_en     (1'b0),
    .hit_valid   (hit_valid),
    .hit_beat    (hit_beat),
    .hit_ready   (hit_ready),
    .rep_valid   (rep_valid),
    .rep_beat    (rep_beat),
    .rep_ready   (rep_ready),
    .inv_active  (inv_active_in),
    .inv_check   (inv_check_in),
    .holds_epoch (holds_epoch),
    .host_valid  (host_valid),
    .host_sop    (host_sop),
    .host_eop    (host_eop),
    .host_addr   (host_addr),
    .host_be     (host_be),
    .host_data   (host_data),
    .host_credit (host_credit),
    .host_up     (host_up),
    .events      (events)
  );

  // The phases below change the invalidation inputs just after a rising edge, in the same time
  // step as the edge. They reach the formatter at the next falling edge, like the outputs of a
  // flop, so that no flop or clock gate of the formatter sees them early.
  always @(negedge clk) begin
    inv_active_in <= inv_active;
    inv_check_in <= inv_check;
  end

  // MODEL STATE
  longint cycle = 0;
  int errors = 0;
  int next_id = 0;
  logic [PPN_W-1:0] next_ppn = 40'h1000;
  piece_c pieces [$];
  piece_c by_ppn [logic [PPN_W-1:0]];
  piece_c source_q [2][$];
  int source_beat [2];
  piece_c source_cur [2];
  int valid_percent [2] = '{100, 100};
  int credit_percent = 100;
  bit starve = 1'b0;
  int cancel_events = 0;
  int drop_events = 0;
  int write_events = 0;
  int delivered = 0;
  int host_beats = 0;
  int resets = 0;
  logic current_epoch = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // PIECES
  function automatic piece_c new_piece(input int source, input int offset, input int len);
    piece_c p;
    int start;
    int end_byte;
    p = new();
    p.id = next_id++;
    p.source = source;
    p.ppn = next_ppn;
    next_ppn = next_ppn + 1;
    p.vpn = 45'h40000 + 45'($urandom % 64);
    p.pasid = 20'(5 + ($urandom % 2));
    p.epoch = current_epoch;
    p.offset = offset;
    p.len = len;
    p.beats = (offset % 64 + len + 63) / 64;
    p.data = new[p.beats];
    p.be = new[p.beats];
    for (int k = 0; k < p.beats; k++) begin
      for (int w = 0; w < 16; w++) begin
        p.data[k][32*w +: 32] = $urandom;
      end
      start = (k == 0) ? offset % 64 : 0;
      end_byte = (k == p.beats - 1) ? (offset % 64 + len - 1) % 64 : 63;
      for (int b = 0; b < 64; b++) begin
        p.be[k][b] = (b >= start) && (b <= end_byte);
      end
    end
    return p;
  endfunction

  function automatic piece_c random_piece(input int source, input int max_len);
    int offset;
    int len;
    offset = ($urandom % 2) ? ($urandom % 4096) : 64 * ($urandom % 64);
    len = 1 + ($urandom % max_len);
    if (len > 4096 - offset) begin
      len = 4096 - offset;
    end
    return new_piece(source, offset, len);
  endfunction

  task automatic offer(input piece_c p);
    pieces.push_back(p);
    by_ppn[p.ppn] = p;
    source_q[p.source].push_back(p);
  endtask

  // SOURCES
  // Each source drives its beat like an output register of the staging unit.
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic valid;
      logic ready;
      valid = (s == 0) ? hit_valid : rep_valid;
      ready = (s == 0) ? hit_ready : rep_ready;
      if (rst_h && ready) begin
        fail("ready while the h reset is asserted");
      end
      if (valid && ready) begin
        if (source_beat[s] == 0) begin
          source_cur[s].accepted = 1'b1;
          source_cur[s].accept_cycle = cycle;
        end
        source_beat[s]++;
        if (source_beat[s] == source_cur[s].beats) begin
          void'(source_q[s].pop_front());
          source_beat[s] = 0;
        end
        valid = 1'b0;
      end
      if (!valid && source_q[s].size() != 0 && (($urandom % 100) < valid_percent[s])) begin
        piece_c p;
        xbeat_t b;
        int k;
        p = source_q[s][0];
        source_cur[s] = p;
        k = source_beat[s];
        b.ppn = p.ppn;
        b.vpn = p.vpn;
        b.pasid = p.pasid;
        b.epoch = p.epoch;
        b.chunk = 6'(p.offset / 64 + k);
        b.first = (k == 0);
        b.last = (k == p.beats - 1);
        b.be = p.be[k];
        b.data = p.data[k];
        valid = 1'b1;
        if (s == 0) begin
          hit_beat <= b;
        end else begin
          rep_beat <= b;
        end
      end
      if (s == 0) begin
        hit_valid <= valid;
      end else begin
        rep_valid <= valid;
      end
    end
  end

  // HOST FABRIC
  // It returns credits only while host_up is 1, a whole buffer after each rise, and drops a
  // write that host_up cut off.
  int to_return = 0;
  int granted = 0;
  int sent = 0;
  logic up_seen = 1'b0;
  piece_c host_cur;
  int host_index = 0;
  longint last_take_cycle = 0;

  logic fabric_on = 1'b0;                      // the port has been through a reset edge

  always @(posedge clk_h) begin
    fabric_on <= fabric_on | rst_h;
    if (!host_up || !fabric_on) begin
      if (host_cur != null) begin
        host_cur = null;
      end
      to_return = FABRIC;
      granted = 0;
      sent = 0;
      host_credit <= 1'b0;
    end else begin
      if (host_valid) begin
        sent++;
        host_beats++;
        if (sent > granted) begin
          fail($sformatf("host beat without a credit: %0d beats, %0d credits", sent, granted));
        end
        check_host_beat();
        to_return++;
      end
      if (to_return > 0 && !starve && (($urandom % 100) < credit_percent)) begin
        host_credit <= 1'b1;
        to_return--;
        granted++;
      end else begin
        host_credit <= 1'b0;
      end
    end
  end

  task automatic check_host_beat();
    logic [PPN_W-1:0] ppn;
    int first_chunk;
    int last_chunk;
    int block;
    logic [127:0] be;
    logic [1023:0] data;
    ppn = host_addr[51:12];
    if (host_sop) begin
      if (host_cur != null) begin
        fail($sformatf("write of piece %0d interrupted by a new write", host_cur.id));
      end
      if (!by_ppn.exists(ppn)) begin
        fail("write of an unknown piece");
        host_cur = null;
        return;
      end
      host_cur = by_ppn[ppn];
      host_index = 0;
      if (host_cur.delivered) begin
        fail($sformatf("piece %0d written twice", host_cur.id));
      end
      // A first host beat taken at the edge that raised the check reaches the fabric two
      // edges later and is sent whole.
      if (host_cur.cancel && cycle <= host_cur.raise_cycle + 2) begin
        host_cur.cancel = 1'b0;
      end
      if (host_cur.cancel) begin
        fail($sformatf("piece %0d written though it is cancelled, accepted at %0d", host_cur.id, host_cur.accept_cycle));
      end
      host_cur.started = 1'b1;
    end else if (host_cur == null) begin
      fail("host beat outside a write");
      return;
    end
    if (ppn !== host_cur.ppn) begin
      fail($sformatf("beat of another piece inside the write of piece %0d", host_cur.id));
    end
    first_chunk = host_cur.offset / 64;
    last_chunk = first_chunk + host_cur.beats - 1;
    block = first_chunk / 2 + host_index;
    be = '0;
    data = host_data;
    for (int half = 0; half < 2; half++) begin
      int c;
      c = 2 * block + half;
      if (c >= first_chunk && c <= last_chunk) begin
        be[64*half +: 64] = host_cur.be[c - first_chunk];
        data[512*half +: 512] = host_cur.data[c - first_chunk];
      end
    end
    if (host_addr[11:7] !== 5'(block)) begin
      fail($sformatf("piece %0d host beat %0d address", host_cur.id, host_index));
    end
    if (host_be !== be) begin
      fail($sformatf("piece %0d host beat %0d byte enables", host_cur.id, host_index));
    end
    for (int j = 0; j < 128; j++) begin
      if (be[j] && host_data[8*j +: 8] !== data[8*j +: 8]) begin
        fail($sformatf("piece %0d host beat %0d byte %0d", host_cur.id, host_index, j));
        break;
      end
    end
    if (host_eop !== (block == last_chunk / 2)) begin
      fail($sformatf("piece %0d host beat %0d end flag", host_cur.id, host_index));
    end
    host_index++;
    if (host_eop) begin
      host_cur.delivered = 1'b1;
      delivered++;
      host_cur = null;
    end
  endtask

  // EVENTS AND RESET RULES
  always @(posedge clk) begin
    if (!rst) begin
      if (events.cancel_fmt) begin
        cancel_events++;
      end
      if (events.host_drop) begin
        drop_events++;
      end
      if (events.host_write) begin
        write_events++;
      end
    end
  end

  // Counted on the falling edge, so that every process sees one number at a rising edge.
  always @(negedge clk) begin
    cycle++;
  end

  // The beat taken just before the reset is still on the port at its first clk_h edge.
  logic rst_h_seen = 1'b0;

  always @(posedge clk_h) begin
    if (rst_h && rst_h_seen && host_valid) begin
      fail("host_valid during the h reset");
    end
    if (rst_h && rst_h_seen && host_up) begin
      fail("host_up during the h reset");
    end
    rst_h_seen <= rst_h;
  end

  // PHASES
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int guard;
    guard = 0;
    while ((source_q[0].size() != 0 || source_q[1].size() != 0 || dut.gear_full != '0 || dut.entry_count != '0
            || host_valid) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(8);
    if (guard >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic h_reset(input int length);
    h_request <= 1'b1;
    resets++;
    wait_cycles(length);
    h_request <= 1'b0;
  endtask

  // Stop the fabric's credits and use up the ones the formatter still holds.
  task automatic exhaust_credits();
    int spare;
    int guard;
    starve = 1'b1;
    wait_cycles(20);
    spare = int'(dut.credits);
    for (int n = 0; n < spare; n++) begin
      offer(new_piece(n % 2, 0, 64));
    end
    guard = 0;
    while ((source_q[0].size() != 0 || source_q[1].size() != 0 || dut.gear_full != '0) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(20);
    if (dut.credits != '0) begin
      fail("credits left after the fabric stopped");
    end
  endtask

  function automatic bit covered(input piece_c p, input inv_t c);
    return p.vpn >= c.vpn_first && p.vpn <= c.vpn_last && (c.any_pasid || p.pasid == c.pasid) && p.epoch == c.epoch;
  endfunction

  // Accounting check: each piece offered so far is sent, cancelled as the model expects, or
  // was accepted before an h reset and dropped.
  task automatic account(input string phase);
    int dropped;
    int cancelled;
    dropped = 0;
    cancelled = 0;
    foreach (pieces[n]) begin
      piece_c p;
      p = pieces[n];
      if (p.cancel) begin
        cancelled++;
        if (p.delivered || p.started) begin
          fail($sformatf("%s: cancelled piece %0d reached the host", phase, p.id));
        end
      end else if (!p.delivered) begin
        if (p.accepted) begin
          dropped++;
        end else begin
          fail($sformatf("%s: piece %0d never taken", phase, p.id));
        end
      end
    end
    if (cancelled != cancel_events) begin
      fail($sformatf("%s: %0d cancel events, %0d pieces cancelled", phase, cancel_events, cancelled));
    end
    if (dropped != drop_events) begin
      fail($sformatf("%s: %0d drop events, %0d pieces dropped", phase, drop_events, dropped));
    end
    if (write_events != delivered) begin
      fail($sformatf("%s: %0d write events, %0d writes received", phase, write_events, delivered));
    end
  endtask

  initial begin
    for (int s = 0; s < 2; s++) begin
      source_beat[s] = 0;
    end
    wait_cycles(6);
    rst <= 1'b0;
    wait_cycles(10);
    if (host_up !== 1'b1) begin
      fail("host_up low after the resets");
    end
    wait_cycles(10);

    // LATENCY from the edge that takes the first beat to the host port register
    for (int phase = 0; phase < 4; phase++) begin
      piece_c p;
      int edges;
      wait_cycles(phase % 2 + 3);
      p = new_piece(0, 128 * phase + 32 * phase, 256);
      offer(p);
      @(posedge clk iff (hit_valid && hit_ready));
      edges = 0;
      do begin
        @(posedge clk);
        edges++;
      end while (!host_valid && edges < 50);
      wait_idle(200);
      $display("NOTE latency, 256 bytes at offset %0d, clk_h phase %0d: host port register %0d edges after the first beat is taken",
               p.offset, phase % 2, edges - 1);
      if (edges - 1 > 4 || (p.offset % 128 < 64 && edges - 1 < 3)) begin
        fail("host beat latency outside 3 to 4 edges");
      end
    end

    // THROUGHPUT of hits with credits to spare
    begin
      longint start;
      int beats_before;
      for (int n = 0; n < 30; n++) begin
        offer(new_piece(0, 0, 4096));
      end
      wait_cycles(100);
      start = cycle;
      beats_before = host_beats;
      wait_cycles(1000);
      $display("NOTE 4 KiB hits: %0d host beats in 500 clk_h cycles", host_beats - beats_before);
      if (host_beats - beats_before < 480) begin
        fail("host port below one beat per clk_h cycle");
      end
      wait_idle(5000);
    end

    // MIXED TRAFFIC from both sources with gaps, half beats and credit stalls
    for (int round = 0; round < 4; round++) begin
      valid_percent[0] = 60 + 10 * round;
      valid_percent[1] = 40 + 20 * (round % 2);
      credit_percent = 30 + 20 * round;
      for (int n = 0; n < 150; n++) begin
        offer(random_piece($urandom % 2, (round % 2) ? 200 : 4096));
      end
      wait_idle(100000);
    end
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    credit_percent = 100;
    account("mixed traffic");

    // CREDIT STARVATION: nothing leaves without a credit, then everything drains
    exhaust_credits();
    for (int n = 0; n < 20; n++) begin
      offer(random_piece($urandom % 2, 300));
    end
    wait_cycles(400);
    begin
      int beats_before;
      beats_before = host_beats;
      wait_cycles(400);
      if (host_beats != beats_before) begin
        fail("host beats while the fabric returns no credits");
      end
    end
    starve = 1'b0;
    wait_idle(20000);
    account("credit starvation");

    // H RESET in the middle of hit pieces and of replayed pieces, and at random points
    for (int n = 0; n < 24; n++) begin
      valid_percent[0] = 100;
      valid_percent[1] = (n % 3 == 0) ? 50 : 100;
      credit_percent = (n % 4 == 0) ? 20 : 100;
      for (int k = 0; k < 6; k++) begin
        offer(random_piece((n + k) % 2, (n % 2) ? 4096 : 600));
      end
      wait_cycles(30 + ($urandom % 120));
      h_reset(8 + ($urandom % 6));
      wait_idle(40000);
    end
    valid_percent[1] = 100;
    credit_percent = 100;
    account("h resets");

    // INVALIDATION CHECK AT ENTRY, both epochs, both sources
    for (int e = 0; e < 2; e++) begin
      current_epoch = e;
      inv_check.vpn_first = 45'h40010;
      inv_check.vpn_last = 45'h4001f;
      inv_check.pasid = 20'd5;
      inv_check.any_pasid = (e == 1);
      inv_check.epoch = e;
      inv_active <= 1'b1;
      wait_cycles(2);
      for (int n = 0; n < 80; n++) begin
        piece_c p;
        p = random_piece($urandom % 2, 500);
        p.epoch = ($urandom % 2);
        p.cancel = covered(p, inv_check);
        offer(p);
      end
      wait_idle(40000);
      inv_active <= 1'b0;
      wait_cycles(4);
      account($sformatf("invalidation of epoch %0d", e));
    end

    // INVALIDATION OF PIECES HELD BACK BY CREDITS
    // Two single-beat pieces wait inside while no credit comes. The first invalidation cancels
    // the one it covers and releases the hold at once. The other, of the same epoch but outside
    // the range, takes the new epoch when the invalidation ends and is cancelled by the next one.
    begin
      piece_c a;
      piece_c b;
      int waited;
      current_epoch = 1'b0;
      exhaust_credits();
      a = new_piece(0, 64, 64);
      a.vpn = 45'h40012;
      a.pasid = 20'd5;
      b = new_piece(1, 128, 64);
      b.vpn = 45'h40033;
      b.pasid = 20'd5;
      offer(a);
      offer(b);
      wait_cycles(30);
      if (!a.accepted || !b.accepted) begin
        fail("held pieces were not taken in");
      end
      if (holds_epoch[0] !== 1'b1) begin
        fail("held pieces of epoch 0 not flagged");
      end
      inv_check.vpn_first = 45'h40010;
      inv_check.vpn_last = 45'h4001f;
      inv_check.pasid = 20'd5;
      inv_check.any_pasid = 1'b0;
      inv_check.epoch = 1'b0;
      a.cancel = 1'b1;
      inv_active <= 1'b1;
      waited = 0;
      wait_cycles(1);
      while (holds_epoch[0] && waited < 20) begin
        @(posedge clk);
        waited++;
      end
      if (holds_epoch[0]) begin
        fail("invalidation waits for credits");
      end
      $display("NOTE held pieces cleared %0d cycles after the invalidation started, no credit given", waited);
      wait_cycles(5);
      inv_active <= 1'b0;
      current_epoch = 1'b1;
      wait_cycles(5);
      inv_check.vpn_first = 45'h40030;
      inv_check.vpn_last = 45'h4003f;
      inv_check.epoch = 1'b1;
      b.cancel = 1'b1;
      inv_active <= 1'b1;
      wait_cycles(20);
      if (holds_epoch[1]) begin
        fail("second invalidation still held");
      end
      inv_active <= 1'b0;
      starve = 1'b0;
      for (int n = 0; n < 10; n++) begin
        offer(random_piece($urandom % 2, 500));
      end
      wait_idle(20000);
      account("invalidation of held pieces");
    end

    // EPOCH FLAGS of both waiting pieces, and two cancels in one cycle
    for (int order = 0; order < 2; order++) begin
      piece_c x;
      piece_c y;
      exhaust_credits();
      x = new_piece(0, 0, 64);
      x.epoch = order;
      x.vpn = 45'h40021;
      x.pasid = 20'd6;
      y = new_piece(1, 64, 64);
      y.epoch = ~order;
      y.vpn = 45'h40022;
      y.pasid = 20'd6;
      offer(x);
      offer(y);
      wait_cycles(30);
      if (holds_epoch !== 2'b11) begin
        fail($sformatf("waiting pieces of both epochs flagged as %b", holds_epoch));
      end
      x.epoch = 1'b0;
      y.epoch = 1'b0;
      inv_active <= 1'b0;
      wait_cycles(2);
      inv_check.vpn_first = 45'h40020;
      inv_check.vpn_last = 45'h4002f;
      inv_check.pasid = 20'd6;
      inv_check.any_pasid = 1'b0;
      inv_check.epoch = order;
      x.cancel = (order == 0);
      y.cancel = (order == 1);
      inv_active <= 1'b1;
      wait_cycles(4);
      inv_check.epoch = ~order;
      inv_active <= 1'b0;
      wait_cycles(2);
      x.cancel = 1'b1;
      y.cancel = 1'b1;
      inv_active <= 1'b1;
      wait_cycles(10);
      inv_active <= 1'b0;
      starve = 1'b0;
      wait_idle(5000);
      account("epoch flags of waiting pieces");
    end
    begin
      piece_c x;
      piece_c y;
      exhaust_credits();
      current_epoch = 1'b0;
      x = new_piece(0, 0, 64);
      x.vpn = 45'h40024;
      x.pasid = 20'd6;
      y = new_piece(1, 0, 64);
      y.vpn = 45'h40025;
      y.pasid = 20'd6;
      offer(x);
      offer(y);
      wait_cycles(30);
      inv_check.vpn_first = 45'h40020;
      inv_check.vpn_last = 45'h4002f;
      inv_check.pasid = 20'd6;
      inv_check.any_pasid = 1'b0;
      inv_check.epoch = 1'b0;
      x.cancel = 1'b1;
      y.cancel = 1'b1;
      inv_active <= 1'b1;
      wait_cycles(10);
      inv_active <= 1'b0;
      starve = 1'b0;
      wait_idle(5000);
      account("two cancels in one cycle");
    end

    // INVALIDATION SWEEP around the first beat of a covered piece, credits to spare
    for (int offset = -2; offset < 14; offset++) begin
      for (int source = 0; source < 2; source++) begin
        piece_c p;
        current_epoch = offset[0];
        wait_cycles(20);
        p = new_piece(source, 64 * ($urandom % 4), 64 + 64 * (source % 2));
        p.vpn = 45'h40026;
        p.pasid = 20'd6;
        inv_check.vpn_first = 45'h40020;
        inv_check.vpn_last = 45'h4002f;
        inv_check.pasid = 20'd6;
        inv_check.any_pasid = 1'b0;
        inv_check.epoch = current_epoch;
        if (offset < 0) begin
          p.cancel = 1'b1;
          inv_active <= 1'b1;
          wait_cycles(-offset);
          offer(p);
        end else begin
          offer(p);
          while (!p.accepted) begin
            @(posedge clk);
          end
          wait_cycles(offset);
          if (!p.started) begin
            p.cancel = 1'b1;
            p.raise_cycle = cycle;
          end
          inv_active <= 1'b1;
        end
        wait_idle(2000);
        inv_active <= 1'b0;
        wait_cycles(4);
      end
    end
    account("invalidation sweep");

    // ROUND ROBIN between two busy sources, single-beat pieces at one per clk_h cycle
    begin
      int from [2];
      for (int n = 0; n < 600; n++) begin
        offer(new_piece(n % 2, 64 * ($urandom % 64), 64));
      end
      wait_cycles(100);
      from[0] = 0;
      from[1] = 0;
      repeat (200) begin
        @(posedge clk_h);
        if (host_valid && host_sop) begin
          from[by_ppn[host_addr[51:12]].source]++;
        end
      end
      $display("NOTE busy sources: %0d hit and %0d replayed pieces in 200 clk_h cycles", from[0], from[1]);
      if (from[0] < 95 || from[1] < 95) begin
        fail("sources not served in turn");
      end
      wait_idle(5000);
      account("round robin");
    end

    // CREDITS CAPPED AT 64
    begin
      int beats_before;
      exhaust_credits();
      to_return = 90;
      starve = 1'b0;
      wait_cycles(400);
      starve = 1'b1;
      wait_cycles(20);
      beats_before = host_beats;
      for (int n = 0; n < 80; n++) begin
        offer(new_piece(0, 0, 64));
      end
      wait_cycles(600);
      if (host_beats - beats_before != 64) begin
        fail($sformatf("%0d beats sent on 90 credits, expected 64", host_beats - beats_before));
      end
      starve = 1'b0;
      wait_idle(5000);
      account("credit cap");
    end

    // INVALIDATIONS MEETING CREDIT STALLS AND TRAFFIC
    for (int n = 0; n < 10; n++) begin
      int round_first;
      round_first = next_id;
      credit_percent = 10 + 10 * n;
      current_epoch = n % 2;
      for (int k = 0; k < 12; k++) begin
        offer(random_piece($urandom % 2, 300));
      end
      wait_cycles(20 + ($urandom % 40));
      inv_check.vpn_first = 45'h40000 + 45'(16 * (n % 4));
      inv_check.vpn_last = inv_check.vpn_first + 45'd15;
      inv_check.pasid = 20'd6;
      inv_check.any_pasid = n[0];
      inv_check.epoch = current_epoch;
      // Every piece that has not started is in the range of the check from here on.
      foreach (pieces[m]) begin
        if (pieces[m].id >= round_first && !pieces[m].delivered && !pieces[m].started && covered(pieces[m], inv_check)) begin
          pieces[m].cancel = 1'b1;
          pieces[m].raise_cycle = cycle;
        end
      end
      inv_active <= 1'b1;
      wait_idle(40000);
      inv_active <= 1'b0;
      wait_cycles(4);
    end
    credit_percent = 100;
    account("invalidations under credit stalls");

    // FINAL CHECKS
    if (dut.credits > 7'd64) begin
      fail("more than 64 credits held");
    end
    $display("NOTE %0d pieces, %0d writes, %0d cancelled, %0d dropped by %0d h resets, %0d host beats",
             pieces.size(), delivered, cancel_events, drop_events, resets, host_beats);
    if (errors == 0) begin
      $display("PASS rbt_fmt_tb");
    end else begin
      $display("FAIL rbt_fmt_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL rbt_fmt_tb: time-out");
    $finish;
  end

endmodule
