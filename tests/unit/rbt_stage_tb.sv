// Unit testbench of the staging unit: hits, parks, replays, cancels and slot accounting.
module rbt_stage_tb;
  import rbt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TOTAL = BANKS * ENTRIES;

  // PIECES AND MISS ENTRIES OF THE MODEL
  class piece_c;
    int id;
    bit hit;
    int index;
    logic [PPN_W-1:0] ppn;
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
    logic epoch;
    int offset;
    int len;
    int beats;
    logic [511:0] data [];
    logic [63:0] be [];
  endclass

  class alloc_c;
    int id;
    int index;
    logic [VPN_W-1:0] vpn;
    logic [PASID_W-1:0] pasid;
    logic [PPN_W-1:0] ppn;
    int state;                                   // 0 waiting, 1 replaying, 2 cancelled
    int count;                                   // joined, not yet parked
    int age;
    int delivered;
    logic cancel_epoch;
    bit cancel_taken;
    piece_c expect_q [$];
  endclass

  // DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bus_valid = 1'b0;
  bus_beat_t bus_beat = '0;
  logic bus_credit;
  logic [1:0] result_valid = '0;
  result_t result0 = '0;
  result_t result1 = '0;
  logic result_room;
  logic cmd_valid = 1'b0;
  cmd_t cmd = '0;
  logic cmd_ready;
  logic park_done_valid;
  logic [BANK_W-1:0] park_done_bank;
  logic [ENTRY_W-1:0] park_done_entry;
  logic [TOTAL-1:0] entry_idle;
  logic [1:0] slot_release;
  logic [BANK_W-1:0] info_bank;
  logic [ENTRY_W-1:0] info_entry;
  entry_info_t info = '0;
  logic epoch = 1'b0;
  logic [1:0] holds_epoch;
  logic hit_valid;
  xbeat_t hit_beat;
  logic hit_ready = 1'b0;
  logic rep_valid;
  xbeat_t rep_beat;
  logic rep_ready = 1'b0;
  event_t events;

  always #0.5 clk = ~clk;

  rbt_stage dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .bus_valid       (bus_valid),
    .bus_beat        (bus_beat),
    .bus_credit      (bus_credit),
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
    .epoch           (epoch),
    .holds_epoch     (holds_epoch),
    .hit_valid       (hit_valid),
    .hit_beat        (hit_beat),
    .hit_ready       (hit_ready),
    .rep_valid       (rep_valid),
    .rep_beat        (rep_beat),
    .rep_ready       (rep_ready),
    .events          (events)
  );

  // MODEL STATE
  longint cycle = 0;
  int errors = 0;
  int next_id = 0;
  int next_alloc = 0;
  logic [VPN_W-1:0] next_vpn = 45'h100;
  alloc_c entry_of [TOTAL];
  alloc_c alloc_by_vpn [logic [VPN_W-1:0]];
  entry_info_t info_table [TOTAL];
  int cmd_pending [TOTAL];
  longint cmd_last [TOTAL];
  alloc_c all_allocs [$];
  piece_c hit_expect [$];
  piece_c result_q [$];
  bus_beat_t bus_q [$];
  cmd_t cmd_q [$];
  int credits = BUS_CREDITS;
  int free_model = SLOTS;
  int outstanding_hit [2];
  longint last_flip = 0;
  logic epoch_history [longint];

  // knobs of the running phase
  int gen_on = 0;
  int hit_percent = 50;
  int join_percent = 60;
  int complete_percent = 3;
  int cancel_rate = 20;                         // per 100,000 cycles and entry
  int send_percent = 100;
  int hit_ready_percent = 100;
  int rep_ready_percent = 100;
  int max_beats = 65;
  int one_beat_percent = 20;
  int freeze_completions = 0;

  // coverage
  int cover_cancel_waiting = 0;
  int cover_cancel_replaying = 0;
  int cover_join_replaying = 0;
  int cancelled_expected = 0;
  int cancel_events = 0;
  int hit_pieces_out = 0;
  int rep_pieces_out = 0;
  int parked_pieces = 0;


  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // PIECE GENERATION
  function automatic piece_c new_piece(input bit hit);
    piece_c p;
    int start;
    int end_byte;
    p = new();
    p.id = next_id++;
    p.hit = hit;
    if (($urandom % 100) < one_beat_percent) begin
      p.offset = $urandom % 4096;
      p.len = 1 + ($urandom % (64 - (p.offset % 64)));
    end else begin
      p.offset = ($urandom % 2) ? ($urandom % 4096) : 64 * ($urandom % 64);
      p.len = 1 + ($urandom % (4096 - p.offset));
      if ((p.offset % 64 + p.len + 63) / 64 > max_beats) begin
        p.len = max_beats * 64 - p.offset % 64;
      end
      if (p.len > 4096 - p.offset) begin
        p.len = 4096 - p.offset;
      end
    end
    p.beats = (p.offset % 64 + p.len + 63) / 64;
    p.data = new[p.beats];
    p.be = new[p.beats];
    for (int k = 0; k < p.beats; k++) begin
      for (int w = 0; w < 16; w++) begin
        p.data[k][32*w +: 32] = $urandom;
      end
      start = (k == 0) ? p.offset % 64 : 0;
      end_byte = (k == p.beats - 1) ? (p.offset % 64 + p.len - 1) % 64 : 63;
      for (int b = 0; b < 64; b++) begin
        p.be[k][b] = (b >= start) && (b <= end_byte);
      end
    end
    p.epoch = epoch;
    return p;
  endfunction

  function automatic result_t result_of(input piece_c p);
    result_t r;
    r = '0;
    r.hit = p.hit;
    r.ppn = p.hit ? p.ppn : '0;
    r.bank = BANK_W'(p.index / ENTRIES);
    r.entry = ENTRY_W'(p.index % ENTRIES);
    r.epoch = p.epoch;
    r.piece.vpn = p.vpn;
    r.piece.pasid = p.pasid;
    r.piece.offset = 12'(p.offset);
    r.piece.len = 13'(p.len);
    r.piece.last = 1'b1;
    return r;
  endfunction

  task automatic generate_piece();
    piece_c p;
    alloc_c a;
    int candidates [$];
    int pick;
    bit hit;
    hit = (($urandom % 100) < hit_percent);
    if (!hit) begin
      p = new_piece(1'b0);
      if (p.beats > free_model) begin
        hit = 1'b1;
      end
    end
    if (hit) begin
      p = new_piece(1'b1);
      p.ppn = {$urandom, $urandom};
      p.vpn = {$urandom, $urandom};
      p.pasid = 20'($urandom);
      p.index = 0;
      result_q.push_back(p);
      return;
    end
    candidates = {};
    for (int i = 0; i < TOTAL; i++) begin
      if (entry_of[i] != null && entry_of[i].state != 2) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() != 0 && (($urandom % 100) < join_percent)) begin
      pick = candidates[$urandom % candidates.size()];
      a = entry_of[pick];
    end else begin
      candidates = {};
      for (int i = 0; i < TOTAL; i++) begin
        if (entry_of[i] == null && cmd_pending[i] == 0) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return;
      end
      pick = candidates[$urandom % candidates.size()];
      a = new();
      a.id = next_alloc++;
      a.index = pick;
      a.vpn = next_vpn;
      next_vpn = next_vpn + 1;
      a.pasid = 20'($urandom);
      a.ppn = '0;
      a.state = 0;
      a.count = 0;
      a.age = 0;
      entry_of[pick] = a;
      alloc_by_vpn[a.vpn] = a;
      all_allocs.push_back(a);
      info_table[pick].vpn = a.vpn;
      info_table[pick].pasid = a.pasid;
      info_table[pick].ppn = '0;
    end
    if (a.state == 1) begin
      cover_join_replaying++;
    end
    p.index = a.index;
    p.vpn = a.vpn;
    p.pasid = a.pasid;
    a.count++;
    a.expect_q.push_back(p);
    free_model -= p.beats;
    result_q.push_back(p);
  endtask

  // SOURCES: RESULTS, BUS BEATS, COMMANDS, INFO
  // Results and bus beats are driven like the registers of the units that send them.
  always @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
      bus_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      // results, up to two, while the queue reports room
      logic [1:0] valid;
      valid = '0;
      if (result_room) begin
        for (int s = 0; s < 2; s++) begin
          if (result_q.size() != 0) begin
            piece_c p;
            p = result_q.pop_front();
            if (s == 0) begin
              result0 <= result_of(p);
            end else begin
              result1 <= result_of(p);
            end
            valid[s] = 1'b1;
            if (p.hit) begin
              hit_expect.push_back(p);
            end
            for (int k = 0; k < p.beats; k++) begin
              bus_beat_t b;
              b.data = p.data[k];
              b.last = (k == p.beats - 1);
              bus_q.push_back(b);
            end
          end
        end
      end
      result_valid <= valid;

      // bus beats on credits
      if (bus_q.size() != 0 && credits > 0 && (($urandom % 100) < send_percent)) begin
        bus_valid <= 1'b1;
        bus_beat <= bus_q.pop_front();
        credits = credits - 1;
      end else begin
        bus_valid <= 1'b0;
      end
      if (bus_credit) begin
        credits = credits + 1;
      end

      // commands
      if (cmd_valid && cmd_ready) begin
        cmd_pending[{cmd.bank, cmd.entry}]--;
        cmd_last[{cmd.bank, cmd.entry}] = cycle;
        // As after an invalidation, the epoch flips once the cancel is taken, and no piece of
        // the entry may start after that.
        // A flip only follows a quiet stretch, so that each piece's epoch tells on which side
        // of the flip its first slot was read.
        if (cmd.op == CMD_CANCEL && entry_of[{cmd.bank, cmd.entry}] != null && cycle > last_flip + 40) begin
          entry_of[{cmd.bank, cmd.entry}].cancel_epoch = epoch;
          entry_of[{cmd.bank, cmd.entry}].cancel_taken = 1'b1;
          epoch <= ~epoch;
          last_flip = cycle;
        end
      end
      if (!cmd_valid || cmd_ready) begin
        if (cmd_q.size() != 0) begin
          cmd <= cmd_q.pop_front();
          cmd_valid <= 1'b1;
        end else begin
          cmd_valid <= 1'b0;
        end
      end

      // the formatter side
      hit_ready <= (($urandom % 100) < hit_ready_percent);
      rep_ready <= (($urandom % 100) < rep_ready_percent);
    end
  end

  always @(posedge clk) begin
    info <= info_table[{info_bank, info_entry}];
  end

  task automatic send_cmd(input cmd_op_t op, input int index);
    cmd_t c;
    c.op = op;
    c.bank = BANK_W'(index / ENTRIES);
    c.entry = ENTRY_W'(index % ENTRIES);
    cmd_q.push_back(c);
    cmd_pending[index]++;
    cmd_last[index] = cycle;
  endtask

  task automatic complete_entry(input int index);
    alloc_c a;
    a = entry_of[index];
    a.state = 1;
    a.ppn = {$urandom, $urandom};
    info_table[index].ppn = a.ppn;
    send_cmd(CMD_REPLAY, index);
  endtask

  task automatic cancel_entry(input int index);
    alloc_c a;
    a = entry_of[index];
    if (a.state == 0 && a.expect_q.size() > a.count) begin
      cover_cancel_waiting++;
    end
    if (a.state == 1 && a.delivered > 0 && a.expect_q.size() > a.count) begin
      cover_cancel_replaying++;
    end
    a.state = 2;
    send_cmd(CMD_CANCEL, index);
  endtask

  // MISS ENTRY LIFE CYCLE
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < TOTAL; i++) begin
        alloc_c a;
        a = entry_of[i];
        if (a == null) begin
          continue;
        end
        a.age++;
        if (a.state == 0 && a.expect_q.size() != 0 && !freeze_completions && cmd_pending[i] == 0
            && (($urandom % 100) < complete_percent)) begin
          complete_entry(i);
        end else if (a.state != 2 && cmd_pending[i] == 0 && (($urandom % 100000) < cancel_rate)) begin
          cancel_entry(i);
        end else if (a.state != 0 && a.count == 0 && cmd_pending[i] == 0 && cycle > cmd_last[i] + 2 && entry_idle[i]) begin
          // The entry's record is scrambled at once, so a read still in flight shows up.
          send_cmd(CMD_FREE, i);
          entry_of[i] = null;
          info_table[i].ppn = {$urandom, $urandom};
          info_table[i].vpn = {$urandom, $urandom};
        end
      end
      if (gen_on && result_q.size() < 4) begin
        generate_piece();
      end
    end
  end

  // PARKS AND SLOTS
  always @(posedge clk) begin
    if (!rst) begin
      if (park_done_valid) begin
        alloc_c a;
        a = entry_of[{park_done_bank, park_done_entry}];
        parked_pieces++;
        if (a == null || a.count == 0) begin
          fail("park reported for an entry without a joined piece");
        end else begin
          a.count--;
        end
      end
      free_model += int'(slot_release);
      if (events.cancel_stage) begin
        cancel_events++;
      end
    end
  end

  // HIT OUTPUT CHECK
  piece_c hit_cur;
  int hit_beat_index = 0;

  always @(posedge clk) begin
    if (!rst && hit_valid && hit_ready) begin
      if (hit_cur == null) begin
        if (hit_expect.size() == 0) begin
          fail("hit beat without a hit piece");
        end else begin
          hit_cur = hit_expect.pop_front();
          hit_beat_index = 0;
          outstanding_hit[hit_cur.epoch]--;
        end
      end
      if (hit_cur != null) begin
        check_beat(hit_cur, hit_beat_index, hit_beat, hit_cur.ppn, "hit");
        if (hit_beat.epoch !== hit_cur.epoch) begin
          fail("hit epoch");
        end
        hit_beat_index++;
        if (hit_beat.last) begin
          hit_pieces_out++;
          hit_cur = null;
        end
      end
    end
  end

  task automatic check_beat(input piece_c p, input int k, input xbeat_t b, input logic [PPN_W-1:0] ppn, input string what);
    if (k >= p.beats) begin
      fail($sformatf("%s piece %0d has too many beats", what, p.id));
      return;
    end
    if (b.ppn !== ppn || b.vpn !== p.vpn || b.pasid !== p.pasid) begin
      fail($sformatf("%s piece %0d beat %0d header", what, p.id, k));
    end
    if (b.chunk !== 6'(p.offset / 64 + k) || b.first !== (k == 0) || b.last !== (k == p.beats - 1)) begin
      fail($sformatf("%s piece %0d beat %0d position chunk %0d first %0d last %0d", what, p.id, k, b.chunk, b.first, b.last));
    end
    if (b.be !== p.be[k]) begin
      fail($sformatf("%s piece %0d beat %0d byte enables %h, expected %h", what, p.id, k, b.be, p.be[k]));
    end
    if (b.data !== p.data[k]) begin
      fail($sformatf("%s piece %0d beat %0d data", what, p.id, k));
    end
  endtask

  // REPLAY OUTPUT CHECK
  piece_c rep_cur;
  alloc_c rep_alloc;
  int rep_beat_index = 0;

  always @(posedge clk) begin
    if (!rst && rep_valid && rep_ready) begin
      if (rep_cur == null) begin
        if (!alloc_by_vpn.exists(rep_beat.vpn)) begin
          fail("replayed beat of an unknown page");
        end else begin
          bit seen;
          rep_alloc = alloc_by_vpn[rep_beat.vpn];
          if (rep_alloc.expect_q.size() == 0) begin
            fail($sformatf("replayed piece for entry %0d with none expected", rep_alloc.index));
          end else begin
            rep_cur = rep_alloc.expect_q.pop_front();
            rep_alloc.delivered++;
            if (rep_alloc.cancel_taken && rep_beat.epoch !== rep_alloc.cancel_epoch) begin
              fail($sformatf("entry %0d sent a piece read after its cancel", rep_alloc.index));
            end
            rep_beat_index = 0;
          end
          seen = 1'b0;
          for (int d = 1; d <= 40; d++) begin
            if (epoch_history.exists(cycle - d) && epoch_history[cycle - d] == rep_beat.epoch) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            fail("replay epoch does not match the epoch at its read");
          end
        end
      end
      if (rep_cur != null) begin
        check_beat(rep_cur, rep_beat_index, rep_beat, rep_alloc.ppn, "replay");
        rep_beat_index++;
        if (rep_beat.last) begin
          rep_pieces_out++;
          rep_cur = null;
        end
      end
    end
  end

  // EPOCHS HELD
  // A hit result counts from the edge that puts it into the queue until its first beat is taken.
  always @(posedge clk) begin
    epoch_history[cycle] = epoch;
    if (!rst) begin
      for (int e = 0; e < 2; e++) begin
        if (outstanding_hit[e] > 0 && !holds_epoch[e]) begin
          fail($sformatf("hit piece of epoch %0d held without the flag", e));
        end
      end
      if (result_valid[0] && result0.hit) begin
        outstanding_hit[result0.epoch]++;
      end
      if (result_valid[1] && result1.hit) begin
        outstanding_hit[result1.epoch]++;
      end
    end
    cycle++;
  end

  // A replayed piece counts from the edge that reads its first slot until its first beat is taken.
  int replay_held [2] = '{0, 0};

  always @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < 2; e++) begin
        if (replay_held[e] > 0 && !holds_epoch[e]) begin
          fail($sformatf("replayed piece of epoch %0d held without the flag", e));
        end
      end
      if (dut.read_go && dut.eng_first && !dut.read_cancel) begin
        replay_held[epoch]++;
      end
      if (rep_valid && rep_ready && rep_beat.first) begin
        replay_held[rep_beat.epoch]--;
      end
    end
  end

  // SLOTS HELD BY THE DUT
  function automatic int dut_free();
    int n;
    n = 0;
    for (int r = 0; r < 256; r++) begin
      n += int'(dut.g_free[0].u_free.map[r]) + int'(dut.g_free[1].u_free.map[r]);
    end
    n += int'(dut.g_free[0].u_free.count) + int'(dut.g_free[1].u_free.count);
    return n;
  endfunction

  // PHASES
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    gen_on = 0;
    freeze_completions = 0;
    guard = 0;
    while (guard < 200000) begin
      bit busy;
      busy = (result_q.size() != 0) || (bus_q.size() != 0) || (cmd_q.size() != 0) || (hit_expect.size() != 0);
      for (int i = 0; i < TOTAL; i++) begin
        if (entry_of[i] != null) begin
          busy = 1'b1;
          if (entry_of[i].state == 0 && entry_of[i].count == 0 && cmd_pending[i] == 0) begin
            complete_entry(i);
          end
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      guard++;
    end
    wait_cycles(20);
    if (guard >= 200000) begin
      fail("drain did not finish");
    end
  endtask

  initial begin
    int start_cycle;
    int start_out;
    int first_bus;
    int first_hit;
    for (int i = 0; i < TOTAL; i++) begin
      cmd_pending[i] = 0;
      cmd_last[i] = 0;
      info_table[i] = '0;
    end
    outstanding_hit[0] = 0;
    outstanding_hit[1] = 0;
    wait_cycles(5);
    rst <= 1'b0;
    wait_cycles(10);

    // hits at full rate, the first beat one edge after the bus register
    hit_percent = 100;
    hit_ready_percent = 100;
    max_beats = 64;
    one_beat_percent = 30;
    gen_on = 1;
    first_bus = -1;
    first_hit = -1;
    fork
      begin
        @(posedge clk iff bus_valid);
        first_bus = int'(cycle);
        @(posedge clk iff hit_valid);
        first_hit = int'(cycle);
      end
    join_none
    wait_cycles(200);
    start_cycle = int'(cycle);
    start_out = hit_pieces_out;
    begin
      int beats_before;
      int beats_after;
      beats_before = 0;
      fork
        begin
          repeat (2000) begin
            @(posedge clk);
            if (hit_valid && hit_ready) begin
              beats_before++;
            end
          end
        end
      join
      $display("NOTE hit beats in 2000 cycles: %0d", beats_before);
      if (beats_before < 1900) begin
        fail("hits below full rate");
      end
    end
    if (first_hit - first_bus != 1) begin
      fail($sformatf("hit latency %0d edges from the bus register, expected 1", first_hit - first_bus));
    end
    $display("NOTE hit latency from the bus register: %0d edges", first_hit - first_bus);
    drain();

    // staging filled up, then replayed
    hit_percent = 0;
    join_percent = 90;
    cancel_rate = 0;
    freeze_completions = 1;
    one_beat_percent = 10;
    max_beats = 65;
    gen_on = 1;
    while (free_model > 70) begin
      @(posedge clk);
    end
    gen_on = 0;
    while (result_q.size() != 0 || bus_q.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(50);
    $display("NOTE staging filled to %0d free slots", dut_free());
    begin
      int rep_beats;
      int rep_cycles;
      int rep_first;
      longint read_first;
      longint read_last;
      int reads;
      reads = 0;
      read_first = 0;
      read_last = 0;
      rep_beats = 0;
      rep_cycles = 0;
      rep_first = rep_pieces_out;
      fork
        drain();
        begin
          while (free_model < SLOTS - 10) begin
            @(posedge clk);
            rep_cycles++;
            if (rep_valid && rep_ready) begin
              rep_beats++;
            end
            if (slot_release != '0) begin
              if (reads == 0) begin
                read_first = cycle;
              end
              read_last = cycle;
              reads++;
            end

          end
        end
      join
      // From the first read to the last: one slot every two cycles, and two cycles to start
      // each piece.
      $display("NOTE replay of a full staging buffer: %0d beats of %0d pieces, %0d slot reads in %0d cycles", rep_beats,
               rep_pieces_out - rep_first, reads, read_last - read_first + 1);
      if (2 * reads + 2 * (rep_pieces_out - rep_first) < read_last - read_first + 1) begin
        fail("replay below one slot every two cycles");
      end
    end
    $display("NOTE after the fill: %0d pieces replayed", rep_pieces_out);

    // mixed traffic with joins during replay, cancels and stalls on both outputs
    for (int round = 0; round < 6; round++) begin
      hit_percent = 40;
      join_percent = 70;
      complete_percent = 4;
      cancel_rate = 30;
      send_percent = (round < 2) ? 30 : 70 + 10 * (round % 3);
      hit_ready_percent = 60 + 20 * (round % 2);
      rep_ready_percent = 50 + 25 * (round % 3);
      one_beat_percent = (round % 2) ? 60 : 15;
      max_beats = (round % 2) ? 8 : 65;
      gen_on = 1;
      wait_cycles(3000);
      epoch <= ~epoch;
      last_flip = cycle;
      wait_cycles(3000);
      drain();
    end

    // replays that catch up with slowly parking pieces
    hit_percent = 0;
    join_percent = 95;
    complete_percent = 50;
    cancel_rate = 0;
    freeze_completions = 0;
    send_percent = 8;
    one_beat_percent = 0;
    max_beats = 12;
    rep_ready_percent = 100;
    gen_on = 1;
    wait_cycles(6000);
    send_percent = 100;
    drain();

    // cancels of entries that wait with parked pieces
    hit_percent = 30;
    join_percent = 70;
    freeze_completions = 1;
    cancel_rate = 400;
    one_beat_percent = 50;
    max_beats = 16;
    gen_on = 1;
    wait_cycles(3000);
    drain();

    // short pieces, many entries, fast replays
    hit_percent = 20;
    join_percent = 80;
    complete_percent = 20;
    cancel_rate = 100;
    one_beat_percent = 90;
    max_beats = 2;
    rep_ready_percent = 100;
    hit_ready_percent = 100;
    send_percent = 100;
    gen_on = 1;
    wait_cycles(5000);
    drain();

    // FINAL CHECKS
    wait_cycles(50);
    foreach (all_allocs[n]) begin
      if (all_allocs[n].state == 2) begin
        cancelled_expected += all_allocs[n].expect_q.size();
      end else if (all_allocs[n].expect_q.size() != 0) begin
        fail($sformatf("entry %0d freed with %0d pieces never sent", all_allocs[n].index, all_allocs[n].expect_q.size()));
      end
    end
    if (dut_free() != SLOTS) begin
      fail($sformatf("staging holds %0d free slots at the end, expected %0d", dut_free(), SLOTS));
    end
    if (free_model != SLOTS) begin
      fail($sformatf("released slots leave %0d free in the model, expected %0d", free_model, SLOTS));
    end
    if (entry_idle !== '1) begin
      fail("entries not idle at the end");
    end
    if (cancel_events != cancelled_expected) begin
      fail($sformatf("%0d cancel events, %0d pieces cancelled", cancel_events, cancelled_expected));
    end
    if (cover_cancel_waiting == 0 || cover_cancel_replaying == 0 || cover_join_replaying == 0) begin
      fail($sformatf("coverage: cancel waiting %0d, cancel replaying %0d, join replaying %0d",
                     cover_cancel_waiting, cover_cancel_replaying, cover_join_replaying));
    end
    $display("NOTE hit pieces %0d, replayed pieces %0d, parked %0d, cancelled %0d", hit_pieces_out, rep_pieces_out,
             parked_pieces, cancel_events);
    $display("NOTE cancels of waiting entries %0d, of replaying entries %0d, joins to replaying entries %0d",
             cover_cancel_waiting, cover_cancel_replaying, cover_join_replaying);
    if (errors == 0) begin
      $display("PASS rbt_stage_tb");
    end else begin
      $display("FAIL rbt_stage_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL rbt_stage_tb: time-out");
    $finish;
  end

endmodule
