// Unit testbench of the receive input register, descriptor fork and data FIFO.
module rbt_rx_tb;
  import rbt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD_CYCLES = 40;               // stand-in for the region clear

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [511:0] data;
    desc_t        desc;
  } beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic         eop;
    longint       cycle;
  } out_beat_t;

  typedef struct packed {
    desc_t  desc;
    longint cycle;
  } out_desc_t;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [511:0] rx_data = '0;
  logic [31:0]  rx_key = '0;
  logic [63:0]  rx_va = '0;
  logic [12:0]  rx_len = '0;
  logic [19:0]  rx_pasid = '0;
  logic         hold = 1'b1;
  logic         desc_valid;
  desc_t        desc;
  logic         desc_region_ready = 1'b0;
  logic         desc_split_ready = 1'b0;
  logic         beat_valid;
  logic         beat_ready = 1'b0;
  logic [511:0] beat_data;
  logic         beat_eop;
  event_t       events;

  rbt_rx dut (.*);

  always #5 clk = ~clk;

  // STATE
  beat_t     source [$];
  beat_t     current;
  logic      current_valid = 1'b0;
  out_beat_t expect_beats [$];
  out_desc_t expect_descs [$];
  longint    cycle = 0;
  longint    since_reset = 0;
  int        errors = 0;
  int        writes_in = 0;                      // since the last reset
  int        writes_total = 0;
  int        write_events = 0;
  int        p_valid = 100;
  int        p_region = 100;
  int        p_split = 100;
  int        p_beat = 100;
  logic      timed = 1'b0;                      // check the unstalled latencies
  logic      ready_blocked = 1'b1;              // reset or hold seen at the last edge
  logic      reset_seen = 1'b1;                 // reset seen at the last edge
  event_t    write_only;
  int        accepted = 0;

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic desc_t random_desc(int len);
    desc_t value;
    value.key = $urandom();
    value.va = {$urandom(), $urandom()};
    value.len = 13'(len);
    value.pasid = 20'($urandom());
    return value;
  endfunction

  task automatic add_write(int len);
    desc_t d;
    int    beats;
    beat_t b;
    d = random_desc(len);
    beats = (len + 63) / 64;
    if (beats == 0) begin
      beats = 1;
    end
    for (int i = 0; i < beats; i++) begin
      b.sop = i == 0;
      b.eop = i == beats - 1;
      b.data = random_data();
      b.desc = (i == 0) ? d : random_desc(len);
      source.push_back(b);
    end
  endtask

  function automatic int random_len();
    int kind = $urandom_range(5);
    case (kind)
      0: return $urandom_range(64, 1);
      1: return 4096;
      2: return $urandom_range(4096, 1);
      3: return $urandom_range(256, 65);
      default: return $urandom_range(128, 1);
    endcase
  endfunction

  function automatic int chance(int percent);
    return int'($urandom_range(99) < percent);
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge; the handshakes seen 1 ns later are the
  // ones that complete at the next rising edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    since_reset = rst ? 0 : since_reset + 1;
    hold = rst | (since_reset <= HOLD_CYCLES);

    if (!current_valid && source.size() != 0 && chance(p_valid) != 0) begin
      current = source.pop_front();
      current_valid = 1'b1;
    end
    rx_valid = current_valid;
    rx_sop = current_valid ? current.sop : 1'($urandom());
    rx_eop = current_valid ? current.eop : 1'($urandom());
    rx_data = current_valid ? current.data : random_data();
    rx_key = current.desc.key;
    rx_va = current.desc.va;
    rx_len = current.desc.len;
    rx_pasid = current.desc.pasid;
    desc_region_ready = 1'(chance(p_region));
    desc_split_ready = 1'(chance(p_split));
    beat_ready = 1'(chance(p_beat));
    #1;

    if (ready_blocked && rx_ready) begin
      $display("ERROR cycle %0d: rx_ready high after reset or hold", cycle);
      errors++;
    end
    if (reset_seen && (desc_valid || beat_valid || events.write)) begin
      $display("ERROR cycle %0d: output valid during reset", cycle);
      errors++;
    end

    // receive
    if (rx_valid && rx_ready) begin
      out_beat_t ob;
      ob.data = current.data;
      ob.eop = current.eop;
      ob.cycle = cycle;
      expect_beats.push_back(ob);
      if (current.sop) begin
        out_desc_t od;
        od.desc = current.desc;
        od.cycle = cycle;
        expect_descs.push_back(od);
        writes_in++;
        writes_total++;
      end
      current_valid = 1'b0;
      accepted++;
    end

    // descriptor fork
    if (desc_valid) begin
      if (!(desc_region_ready && desc_split_ready)) begin
        $display("ERROR cycle %0d: desc_valid without both readies", cycle);
        errors++;
      end
      if (expect_descs.size() == 0) begin
        $display("ERROR cycle %0d: unexpected descriptor", cycle);
        errors++;
      end else begin
        out_desc_t od = expect_descs.pop_front();
        if (desc != od.desc) begin
          $display("ERROR cycle %0d: descriptor %h, expected %h", cycle, desc, od.desc);
          errors++;
        end
        if (timed && cycle - od.cycle != 1) begin
          $display("ERROR cycle %0d: descriptor left %0d cycles after its beat", cycle, cycle - od.cycle);
          errors++;
        end
      end
    end

    // data FIFO
    if (beat_valid && beat_ready) begin
      if (expect_beats.size() == 0 || expect_beats[0].cycle == cycle) begin
        $display("ERROR cycle %0d: unexpected beat", cycle);
        errors++;
      end else begin
        out_beat_t ob = expect_beats.pop_front();
        if (beat_data != ob.data || beat_eop != ob.eop) begin
          $display("ERROR cycle %0d: beat data or eop differs", cycle);
          errors++;
        end
        if (timed && cycle - ob.cycle != 2) begin
          $display("ERROR cycle %0d: beat left %0d cycles after it was taken", cycle, cycle - ob.cycle);
          errors++;
        end
      end
    end

    // events
    if (events.write) begin
      write_events++;
    end
    write_only = '0;
    write_only.write = 1'b1;
    if ((events & ~write_only) != '0) begin
      $display("ERROR cycle %0d: event other than write", cycle);
      errors++;
    end

    ready_blocked = rst | hold;
    reset_seen = rst;
  endtask

  task automatic drain();
    int guard = 0;
    p_valid = 100;
    p_region = 100;
    p_split = 100;
    p_beat = 100;
    while ((source.size() != 0 || current_valid || expect_beats.size() != 0 || expect_descs.size() != 0)
           && guard < 20000) begin
      step();
      guard++;
    end
    if (guard == 20000) begin
      $display("ERROR drain did not finish: %0d beats, %0d descriptors left", expect_beats.size(),
               expect_descs.size());
      errors++;
    end
    repeat (4) step();
  endtask

  task automatic do_reset(int cycles);
    rst = 1'b1;
    repeat (cycles) step();
    rst = 1'b0;
    source.delete();
    current_valid = 1'b0;
    expect_beats.delete();
    expect_descs.delete();
    write_events = 0;
    writes_in = 0;
  endtask

  task automatic full_rate(string name, int writes, int len);
    longint start;
    int     taken;
    drain();
    repeat (writes) begin
      add_write(len == 0 ? random_len() : len);
    end
    timed = 1'b1;
    start = cycle;
    taken = accepted;
    while (source.size() != 0 || current_valid) begin
      step();
    end
    timed = 1'b0;
    $display("NOTE %s: %0d beats in %0d cycles", name, accepted - taken, cycle - start);
    if ((accepted - taken) * 100 < (cycle - start) * 99 - 200) begin
      $display("ERROR %s: receive rate below one beat per cycle", name);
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

    // reset and hold
    repeat (5) step();
    rst = 1'b0;
    for (int i = 0; i < 20; i++) begin
      add_write(random_len());
    end
    repeat (HOLD_CYCLES) step();
    if (accepted != 0) begin
      $display("ERROR beat taken during hold");
      errors++;
    end

    // sustained rate and unstalled latency
    full_rate("one-beat writes", 400, 64);
    full_rate("4 KiB writes", 8, 4096);
    full_rate("mixed writes", 100, 0);

    // random stalls on every handshake
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 150; i++) begin
        add_write(random_len());
      end
      for (int c = 0; c < 3000 && source.size() != 0; c++) begin
        if (c % 200 == 0) begin
          p_valid = $urandom_range(100, 20);
          p_region = $urandom_range(100, 10);
          p_split = $urandom_range(100, 10);
          p_beat = $urandom_range(100, 5);
        end
        step();
      end
      drain();
    end

    // reset in mid-traffic, then a write in the first cycle out of hold
    for (int i = 0; i < 40; i++) begin
      add_write(random_len());
    end
    p_beat = 30;
    repeat (57) step();
    do_reset(4);
    for (int i = 0; i < 30; i++) begin
      add_write(random_len());
    end
    drain();

    if (write_events != writes_in) begin
      $display("ERROR %0d write events for %0d writes", write_events, writes_in);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL rbt_rx_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS rbt_rx_tb: %0d writes, %0d beats", writes_total, accepted);
    $finish;
  end

endmodule
