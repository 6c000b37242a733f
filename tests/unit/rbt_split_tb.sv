// Unit testbench of the splitter: pieces, piece queue, admissions, realignment and bus credits.
module rbt_split_tb;
  import rbt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  class write_c;
    desc_t       d;
    logic        drop;
    logic        mismatch;                       // beat count differs from the length
    logic [7:0]  payload [];
    int          raw_beats;
    int          pieces;
    int          taken;
    longint      admitted_at;
  endclass

  typedef struct packed {
    bus_beat_t beat;
    logic [63:0] be;                             // bytes of the piece in this beat
    logic      check_data;
    longint    admitted_at;
    logic      first;
  } expect_t;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         desc_valid = 1'b0;
  desc_t        desc = '0;
  logic         desc_ready;
  logic [1:0]   piece_valid;
  piece_t       piece0;
  piece_t       piece1;
  logic [1:0]   piece_take = 2'b00;
  logic         admit_valid = 1'b0;
  logic         admit_drop = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [511:0] beat_data = '0;
  logic         beat_eop = 1'b0;
  logic         bus_valid;
  bus_beat_t    bus_beat;
  logic         bus_credit = 1'b0;

  rbt_split dut (.*);

  always #5 clk = ~clk;

  // STATE
  write_c      desc_source [$];
  write_c      in_flight [$];                    // accepted, not yet admitted
  piece_t      piece_model [$];
  int          piece_owner [$];                  // position of the piece's write in in_flight
  logic [512:0] beat_source [$];                 // {eop, data}
  expect_t     expects [$];
  longint      credit_due [$];
  write_c      current;
  longint      cycle = 0;
  int          errors = 0;
  int          credits = BUS_CREDITS;
  int          descs = 0;
  int          bus_beats = 0;
  int          admits = 0;
  int          drops = 0;
  int          pieces_out = 0;
  int          p_desc = 100;
  int          p_take = 100;
  int          p_admit = 100;
  int          p_beat = 100;
  int          credit_delay = 2;                 // staging returns a bus credit two cycles after the beat
  int          credit_jitter = 0;
  logic        timed = 1'b0;
  logic        desc_taken = 1'b0;
  logic        reset_seen = 1'b1;
  logic        latency_probe = 1'b0;
  longint      probe_admit = -1;
  longint      probe_pop = -1;
  longint      probe_bus = -1;

  function automatic int chance(int percent);
    return int'($urandom_range(99) < percent);
  endfunction

  // MODEL
  function automatic void pieces_of(desc_t d, output piece_t p0, output piece_t p1, output int count);
    int  offset = int'(d.va[11:0]);
    int  len = int'(d.len);
    logic ok = len >= 1 && len <= 4096;
    logic crosses = ok && offset + len > 4096;
    p0.vpn = d.va[56:12];
    p0.pasid = d.pasid;
    p0.offset = d.va[11:0];
    p0.len = (crosses || !ok) ? 13'(4096 - offset) : d.len;
    p0.last = !crosses;
    p1.vpn = d.va[56:12] + 1;
    p1.pasid = d.pasid;
    p1.offset = 12'd0;
    p1.len = 13'(offset + len - 4096);
    p1.last = 1'b1;
    count = crosses ? 2 : 1;
  endfunction

  // Realigned beats of an admitted write, built byte by byte from the host address.
  task automatic expect_write(write_c w);
    piece_t p0;
    piece_t p1;
    int     count;
    int     shift = int'(w.d.va[5:0]);
    int     len = int'(w.d.len);
    int     beats = (shift + len + 63) / 64;
    int     first_beats;
    pieces_of(w.d, p0, p1, count);
    first_beats = (int'(p0.offset[5:0]) + int'(p0.len) + 63) / 64;
    if (count == 2 && beats - first_beats != (int'(p1.len) + 63) / 64) begin
      $display("ERROR model: beats of the second piece");
      errors++;
    end
    if (count == 1 && beats != first_beats) begin
      $display("ERROR model: beats of the only piece");
      errors++;
    end
    for (int k = 0; k < beats; k++) begin
      expect_t e;
      e.beat.data = '0;
      e.be = '0;
      for (int i = 0; i < 64; i++) begin
        int h = 64 * k + i;
        if (h >= shift && h < shift + len) begin
          e.be[i] = 1'b1;
          if (h - shift < w.payload.size()) begin
            e.beat.data[8*i +: 8] = w.payload[h - shift];
          end
        end
      end
      e.beat.last = (k == first_beats - 1) || (k == beats - 1);
      e.check_data = !w.mismatch;
      e.admitted_at = w.admitted_at;
      e.first = k == 0;
      expects.push_back(e);
    end
  endtask

  // STIMULUS
  function automatic write_c new_write(logic [63:0] va, int len, int mismatch);
    write_c w = new();
    int     beats;
    w.d.key = $urandom();
    w.d.va = {{7{va[56]}}, va[56:0]};
    w.d.len = 13'(len);
    w.d.pasid = 20'($urandom());
    w.drop = (len < 1 || len > 4096) ? 1'b1 : 1'(chance(10));
    w.mismatch = 1'b0;
    beats = (len + 63) / 64;
    if (beats == 0) begin
      beats = 1;
    end
    if (mismatch != 0) begin
      w.mismatch = 1'b1;
      beats = beats + mismatch;
      if (beats < 1) begin
        beats = 1;
      end
    end
    w.raw_beats = beats;
    w.payload = new[64 * beats];
    foreach (w.payload[i]) begin
      w.payload[i] = 8'($urandom());
    end
    return w;
  endfunction

  function automatic logic [63:0] random_va();
    return {$urandom(), $urandom()};
  endfunction

  function automatic int random_len();
    case ($urandom_range(7))
      0: return $urandom_range(64, 1);
      1: return 4096;
      2: return $urandom_range(4096, 1);
      3: return $urandom_range(256, 1);
      4: return $urandom_range(8, 1);
      default: return $urandom_range(2048, 1);
    endcase
  endfunction

  task automatic add_random(int count, int p_odd);
    for (int i = 0; i < count; i++) begin
      int          len = random_len();
      logic [63:0] va = random_va();
      int          mismatch = 0;
      if (chance(30) != 0) begin
        va[11:0] = 12'(4096 - $urandom_range(len));
      end
      if (chance(p_odd) != 0) begin
        case ($urandom_range(3))
          0: len = 0;
          1: len = $urandom_range(8191, 4097);
          2: mismatch = 1;
          default: mismatch = -1;
        endcase
      end
      desc_source.push_back(new_write(va, len, mismatch));
    end
  endtask

  // ONE CYCLE
  task automatic step();
    int     oldest_open;
    write_c w;
    @(negedge clk);
    cycle++;

    // reset, outputs idle and the model cleared
    if (rst) begin
      desc_valid = 1'b0;
      desc_taken = 1'b0;
      piece_take = 2'b00;
      admit_valid = 1'b0;
      beat_valid = 1'b0;
      bus_credit = 1'b0;
      #1;
      if (reset_seen && (piece_valid != 2'b00 || beat_ready || bus_valid)) begin
        $display("ERROR cycle %0d: outputs not idle in reset", cycle);
        errors++;
      end
      desc_source.delete();
      in_flight.delete();
      piece_model.delete();
      piece_owner.delete();
      beat_source.delete();
      expects.delete();
      credit_due.delete();
      credits = BUS_CREDITS;
      reset_seen = 1'b1;
      return;
    end

    // descriptors
    if (!desc_valid || desc_taken) begin
      if (desc_source.size() != 0 && chance(p_desc) != 0) begin
        current = desc_source.pop_front();
        desc = current.d;
        desc_valid = 1'b1;
      end else begin
        desc_valid = 1'b0;
        desc = {$urandom(), $urandom(), $urandom(), $urandom(), 1'($urandom())};
      end
    end

    // piece takes
    piece_take[0] = piece_valid[0] & 1'(chance(p_take));
    piece_take[1] = piece_take[0] & piece_valid[1] & 1'(chance(p_take));

    // admissions in order, once every piece of the write has been taken
    admit_valid = 1'b0;
    admit_drop = 1'($urandom());
    if (in_flight.size() != 0 && in_flight[0].taken == in_flight[0].pieces && chance(p_admit) != 0) begin
      w = in_flight.pop_front();
      for (int i = 0; i < piece_owner.size(); i++) begin
        piece_owner[i]--;
      end
      admit_valid = 1'b1;
      admit_drop = w.drop;
      w.admitted_at = cycle;
      admits++;
      if (w.drop) begin
        drops++;
      end else begin
        expect_write(w);
      end
      if (latency_probe) begin
        probe_admit = cycle;
      end
    end

    // receive beats
    beat_valid = beat_source.size() != 0 && chance(p_beat) != 0;
    beat_data = beat_valid ? beat_source[0][511:0] : {16{$urandom()}};
    beat_eop = beat_valid ? beat_source[0][512] : 1'($urandom());

    // credits back from the east end
    bus_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      bus_credit = 1'b1;
      credits++;
    end
    #1;

    if (reset_seen && (piece_valid != 2'b00 || bus_valid)) begin
      $display("ERROR cycle %0d: outputs not idle after reset", cycle);
      errors++;
    end

    // piece queue against the model
    if (piece_valid[0] != (piece_model.size() >= 1) || piece_valid[1] != (piece_model.size() >= 2)) begin
      $display("ERROR cycle %0d: piece_valid %b with %0d pieces in the model", cycle, piece_valid,
               piece_model.size());
      errors++;
    end
    if (piece_valid[0] && piece0 != piece_model[0]) begin
      $display("ERROR cycle %0d: piece0 %h, expected %h", cycle, piece0, piece_model[0]);
      errors++;
    end
    if (piece_valid[1] && piece1 != piece_model[1]) begin
      $display("ERROR cycle %0d: piece1 %h, expected %h", cycle, piece1, piece_model[1]);
      errors++;
    end
    for (int i = 0; i < 2; i++) begin
      if (piece_take[i] && piece_model.size() != 0) begin
        int owner = piece_owner.pop_front();
        void'(piece_model.pop_front());
        in_flight[owner].taken++;
        pieces_out++;
      end
    end

    // descriptor taken
    desc_taken = desc_valid && desc_ready;
    if (desc_taken) begin
      piece_t p0;
      piece_t p1;
      int     count;
      pieces_of(current.d, p0, p1, count);
      current.pieces = count;
      current.taken = 0;
      in_flight.push_back(current);
      piece_model.push_back(p0);
      piece_owner.push_back(in_flight.size() - 1);
      if (count == 2) begin
        piece_model.push_back(p1);
        piece_owner.push_back(in_flight.size() - 1);
      end
      for (int m = 0; m < current.raw_beats; m++) begin
        logic [511:0] data;
        for (int i = 0; i < 64; i++) begin
          data[8*i +: 8] = current.payload[64 * m + i];
        end
        beat_source.push_back({m == current.raw_beats - 1, data});
      end
      descs++;
    end

    // receive beat taken
    if (beat_valid && beat_ready) begin
      void'(beat_source.pop_front());
      if (latency_probe && probe_pop < 0) begin
        probe_pop = cycle;
      end
    end

    // eastward bus
    if (bus_valid) begin
      if (credits == 0) begin
        $display("ERROR cycle %0d: bus beat without a credit", cycle);
        errors++;
      end
      credits--;
      credit_due.push_back(cycle + credit_delay + $urandom_range(credit_jitter));
      if (latency_probe && probe_bus < 0) begin
        probe_bus = cycle;
      end
      if (expects.size() == 0) begin
        $display("ERROR cycle %0d: unexpected bus beat", cycle);
        errors++;
      end else begin
        expect_t e = expects.pop_front();
        logic    bad = bus_beat.last != e.beat.last;
        if (e.check_data) begin
          for (int i = 0; i < 64; i++) begin
            if (e.be[i] && bus_beat.data[8*i +: 8] != e.beat.data[8*i +: 8]) begin
              bad = 1'b1;
            end
          end
        end
        if (bad) begin
          $display("ERROR cycle %0d: bus beat last %b, expected last %b, or its bytes differ", cycle,
                   bus_beat.last, e.beat.last);
          errors++;
        end
        if (timed && e.first && cycle - e.admitted_at != 2) begin
          $display("ERROR cycle %0d: first bus beat %0d cycles after admission", cycle, cycle - e.admitted_at);
          errors++;
        end
      end
      bus_beats++;
    end

    reset_seen = rst;
  endtask

  task automatic drain();
    int guard = 0;
    p_desc = 100;
    p_take = 100;
    p_admit = 100;
    p_beat = 100;
    while ((desc_source.size() != 0 || desc_valid || in_flight.size() != 0 || beat_source.size() != 0
            || expects.size() != 0 || credit_due.size() != 0) && guard < 50000) begin
      step();
      guard++;
    end
    if (guard == 50000) begin
      $display("ERROR drain did not finish: %0d writes, %0d beats, %0d bus beats left", in_flight.size(),
               beat_source.size(), expects.size());
      errors++;
    end
    repeat (20) step();
    if (credits != BUS_CREDITS || credit_due.size() != 0) begin
      $display("ERROR %0d credits after the drain", credits);
      errors++;
    end
  endtask

  task automatic full_rate(string name, int count, int len, logic aligned);
    longint start;
    int     beats_before;
    int     writes_before;
    drain();
    for (int i = 0; i < count; i++) begin
      logic [63:0] va = random_va();
      int          n = len == 0 ? $urandom_range(64, 1) : len;
      if (aligned) begin
        va[5:0] = 6'($urandom_range(64 - n));
      end
      desc_source.push_back(new_write(va, n, 0));
      desc_source[$].drop = 1'b0;
    end
    start = cycle;
    beats_before = bus_beats;
    writes_before = descs;
    while (desc_source.size() != 0 || beat_source.size() != 0) begin
      step();
    end
    $display("NOTE %s: %0d writes and %0d bus beats in %0d cycles", name, descs - writes_before,
             bus_beats - beats_before, cycle - start);
    if ((bus_beats - beats_before + 8) * 100 < (cycle - start) * 98) begin
      $display("ERROR %s: bus rate below one beat per cycle", name);
      errors++;
    end
    drain();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) step();
    rst = 1'b0;
    repeat (2) step();

    // latency of one write on an idle splitter
    latency_probe = 1'b1;
    timed = 1'b1;
    desc_source.push_back(new_write(64'h0000_0000_1234_5000, 256, 0));
    desc_source[0].drop = 1'b0;
    drain();
    latency_probe = 1'b0;
    timed = 1'b0;
    $display("NOTE latency: pop %0d, bus beat %0d cycles after admission", probe_pop - probe_admit,
             probe_bus - probe_admit);
    if (probe_pop != probe_admit || probe_bus != probe_admit + 2) begin
      $display("ERROR latency from admission: pop %0d, bus %0d", probe_pop - probe_admit, probe_bus - probe_admit);
      errors++;
    end

    // sustained rates
    full_rate("one-beat writes inside a chunk", 300, 0, 1'b1);
    full_rate("4 KiB writes at random alignment", 12, 4096, 1'b0);
    full_rate("one-beat writes at random alignment", 200, 64, 1'b0);

    // page-crossing writes of every size class
    for (int i = 0; i < 200; i++) begin
      int          len = random_len();
      logic [63:0] va = random_va();
      va[11:0] = 12'(4096 - $urandom_range(len > 1 ? len - 1 : 1, 1));
      desc_source.push_back(new_write(va, len, 0));
    end
    drain();

    // random stalls on every handshake, faulting and malformed writes
    for (int round = 0; round < 12; round++) begin
      add_random(150, 6);
      for (int c = 0; c < 4000 && desc_source.size() != 0; c++) begin
        if (c % 150 == 0) begin
          p_desc = $urandom_range(100, 10);
          p_take = $urandom_range(100, 10);
          p_admit = $urandom_range(100, 5);
          p_beat = $urandom_range(100, 10);
          credit_delay = $urandom_range(40, 1);
          credit_jitter = $urandom_range(20);
        end
        step();
      end
      drain();
    end

    // reset in mid-traffic
    add_random(60, 4);
    p_beat = 50;
    repeat (300) step();
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    add_random(60, 4);
    drain();

    if (errors != 0) begin
      $display("FAIL rbt_split_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS rbt_split_tb: %0d writes, %0d pieces, %0d admitted, %0d dropped, %0d bus beats", descs,
             pieces_out, admits, drops, bus_beats);
    $finish;
  end

endmodule
