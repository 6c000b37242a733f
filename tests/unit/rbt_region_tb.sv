// Unit testbench of the region table: clear, row commands, checks and verdict order.
module rbt_region_tb;
  import rbt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint unsigned TOP = 64'h0200_0000_0000_0000;  // 2^57

  typedef struct packed {
    verdict_t old_verdict;                       // before a row write in flight
    verdict_t new_verdict;                       // after it
    longint   cycle;
  } expect_t;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         desc_valid = 1'b0;
  desc_t        desc = '0;
  logic         desc_ready;
  logic         verdict_valid;
  verdict_t     verdict;
  logic         verdict_ready = 1'b0;
  logic         prog_req = 1'b0;
  logic         prog_write = 1'b0;
  logic [9:0]   prog_index = '0;
  logic [127:0] prog_wdata = '0;
  logic         prog_ack;
  logic [127:0] prog_rdata;
  logic         clear_busy;

  rbt_region dut (.*);

  always #5 clk = ~clk;

  // MODEL
  logic [127:0] table_model [1024];
  logic         pending = 1'b0;                  // row write between request and acknowledge
  logic [9:0]   pending_index;
  logic [127:0] pending_row;
  expect_t      expects [$];
  desc_t        source [$];
  longint       cycle = 0;
  int           errors = 0;
  int           lookups = 0;
  int           verdicts = 0;
  int           commands = 0;
  int           p_valid = 100;
  int           p_ready = 100;
  logic         timed = 1'b0;
  logic         reset_seen = 1'b1;
  logic         desc_taken = 1'b0;               // desc taken at the last edge
  int           causes [8];

  function automatic int chance(int percent);
    return int'($urandom_range(99) < percent);
  endfunction

  function automatic logic [127:0] make_row(longint unsigned base, longint unsigned length,
                                            logic [19:0] pasid, logic [15:0] tag, logic write_right,
                                            logic valid);
    logic [127:0] row;
    row = '0;
    row[56:0] = base[56:0];
    row[88:57] = length[31:0];
    row[108:89] = pasid;
    row[124:109] = tag;
    row[125] = write_right;
    row[126] = 1'($urandom());
    row[127] = valid;
    return row;
  endfunction

  function automatic verdict_t check(logic [127:0] row, desc_t d);
    verdict_t        v;
    longint unsigned va;
    longint unsigned base;
    longint unsigned limit;
    logic            canonical;
    va = {7'd0, d.va[56:0]};
    base = {7'd0, row[56:0]};
    limit = base + {32'd0, row[88:57]};
    canonical = d.va[63:57] == {7{d.va[56]}};
    v.fault = 1'b1;
    if (d.len == 0 || d.len > 4096 || !canonical) begin
      v.cause = CAUSE_FORMAT;
    end else if (d.key[31:26] != 0 || !row[127] || row[124:109] != d.key[25:10]) begin
      v.cause = CAUSE_KEY;
    end else if (row[108:89] != d.pasid) begin
      v.cause = CAUSE_PASID;
    end else if (!row[125]) begin
      v.cause = CAUSE_RIGHTS;
    end else if (va < base || va + longint'(d.len) > limit) begin
      v.cause = CAUSE_BOUNDS;
    end else begin
      v.fault = 1'b0;
      v.cause = CAUSE_NONE;
    end
    return v;
  endfunction

  // DESCRIPTORS
  function automatic desc_t make_desc(logic [9:0] index, longint unsigned va, int len);
    desc_t d;
    logic [127:0] row = table_model[index];
    d.key = {6'd0, row[124:109], index};
    d.va = {{7{va[56]}}, va[56:0]};
    d.len = 13'(len);
    d.pasid = row[108:89];
    return d;
  endfunction

  function automatic desc_t random_desc();
    logic [9:0]      index = 10'($urandom());
    logic [127:0]    row = table_model[index];
    longint unsigned base = {7'd0, row[56:0]};
    longint unsigned length = {32'd0, row[88:57]};
    longint unsigned va;
    int              len = $urandom_range(4096, 1);
    desc_t           d;
    case ($urandom_range(9))
      0: va = base + length - longint'(len);
      1: va = base + length - longint'(len) + 1;
      2: va = base;
      3: va = base - 1;
      4: va = {$urandom(), $urandom()};
      default: va = base + (length > len ? {$urandom(), $urandom()} % (length - len + 1) : 0);
    endcase
    va = va % TOP;
    d = make_desc(index, va, len);
    case ($urandom_range(19))
      0: d.len = 0;
      1: d.len = 13'($urandom_range(8191, 4097));
      2: d.va[63 - $urandom_range(6)] ^= 1'b1;
      3: d.key[25] ^= 1'b1;
      4: d.key[26 + $urandom_range(5)] = 1'b1;
      5: d.pasid ^= 20'(1 << $urandom_range(19));
      6: d.key[10 + $urandom_range(15)] ^= 1'b1;
      default: ;
    endcase
    return d;
  endfunction

  function automatic logic [127:0] random_row();
    longint unsigned base = {$urandom(), $urandom()} % TOP;
    longint unsigned length;
    case ($urandom_range(4))
      0: length = $urandom_range(8192);
      1: length = 64'hffff_ffff;
      2: length = $urandom();
      default: length = $urandom_range(1 << 20);
    endcase
    if ($urandom_range(5) == 0) begin
      base = TOP - {32'd0, $urandom_range(1 << 16)};
    end
    return make_row(base, length, 20'($urandom()), 16'($urandom()), 1'(chance(90)), 1'(chance(92)));
  endfunction

  // ONE CYCLE
  task automatic step();
    @(negedge clk);
    cycle++;
    if (!desc_valid || desc_taken) begin
      if (source.size() != 0 && chance(p_valid) != 0) begin
        desc = source.pop_front();
        desc_valid = 1'b1;
      end else begin
        desc_valid = 1'b0;
        desc = {$urandom(), $urandom(), $urandom(), $urandom(), 1'($urandom())};
      end
    end
    verdict_ready = 1'(chance(p_ready));
    #1;

    if (reset_seen && (desc_ready || verdict_valid || prog_ack || !clear_busy)) begin
      $display("ERROR cycle %0d: outputs not idle in reset", cycle);
      errors++;
    end
    if (clear_busy && desc_ready) begin
      $display("ERROR cycle %0d: desc_ready during the clear", cycle);
      errors++;
    end

    desc_taken = desc_valid && desc_ready;
    if (desc_taken) begin
      expect_t e;
      e.old_verdict = check(table_model[desc.key[9:0]], desc);
      e.new_verdict = (pending && pending_index == desc.key[9:0]) ? check(pending_row, desc) : e.old_verdict;
      e.cycle = cycle;
      expects.push_back(e);
      lookups++;
    end

    if (verdict_valid && verdict_ready) begin
      if (expects.size() == 0 || expects[0].cycle > cycle - 3) begin
        $display("ERROR cycle %0d: verdict without lookup", cycle);
        errors++;
      end else begin
        expect_t e = expects.pop_front();
        if (verdict != e.old_verdict && verdict != e.new_verdict) begin
          $display("ERROR cycle %0d: verdict %0d/%0d, expected %0d/%0d", cycle, verdict.fault, verdict.cause,
                   e.old_verdict.fault, e.old_verdict.cause);
          errors++;
        end
        if (timed && cycle - e.cycle != 3) begin
          $display("ERROR cycle %0d: verdict taken %0d cycles after its lookup", cycle, cycle - e.cycle);
          errors++;
        end
        causes[verdict.cause]++;
        verdicts++;
      end
    end

    reset_seen = rst;
  endtask

  // ROW COMMANDS, four-phase like the control registers
  task automatic row_command(logic write, logic [9:0] index, logic [127:0] row, output logic [127:0] result);
    int guard = 0;
    repeat ($urandom_range(3)) step();
    prog_write = write;
    prog_index = index;
    prog_wdata = row;
    prog_req = 1'b1;
    if (write) begin
      pending = 1'b1;
      pending_index = index;
      pending_row = row;
    end
    while (!prog_ack && guard < 2000) begin
      step();
      guard++;
    end
    if (guard == 2000) begin
      $display("ERROR cycle %0d: row command not acknowledged", cycle);
      errors++;
    end
    result = prog_rdata;
    if (write) begin
      table_model[index] = row;
      pending = 1'b0;
    end
    repeat ($urandom_range(4)) begin
      step();
      if (!prog_ack) begin
        $display("ERROR cycle %0d: prog_ack fell while prog_req was high", cycle);
        errors++;
      end
    end
    prog_req = 1'b0;
    prog_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    guard = 0;
    while (prog_ack && guard < 100) begin
      step();
      guard++;
    end
    if (guard > 2) begin
      $display("ERROR cycle %0d: prog_ack held %0d cycles after prog_req fell", cycle, guard);
      errors++;
    end
    if (write && result != row) begin
      $display("ERROR cycle %0d: row write returned other data", cycle);
      errors++;
    end
    if (!write && result != table_model[index]) begin
      $display("ERROR cycle %0d: row %0d read %h, expected %h", cycle, index, result, table_model[index]);
      errors++;
    end
    commands++;
  endtask

  task automatic write_row(logic [9:0] index, logic [127:0] row);
    logic [127:0] result;
    row_command(1'b1, index, row, result);
  endtask

  task automatic read_row(logic [9:0] index);
    logic [127:0] result;
    row_command(1'b0, index, '0, result);
  endtask

  task automatic drain();
    int guard = 0;
    p_ready = 100;
    while ((source.size() != 0 || expects.size() != 0 || desc_valid) && guard < 20000) begin
      step();
      guard++;
    end
    if (guard == 20000) begin
      $display("ERROR drain did not finish");
      errors++;
    end
  endtask

  task automatic reset_and_clear();
    int busy = 0;
    rst = 1'b1;
    prog_req = 1'b0;
    pending = 1'b0;
    source.delete();
    repeat (4) step();
    rst = 1'b0;
    expects.delete();
    desc_valid = 1'b0;
    desc_taken = 1'b0;
    while (clear_busy && busy < 400) begin
      step();
      busy++;
    end
    $display("NOTE clear took %0d cycles", busy);
    if (busy != 256) begin
      $display("ERROR clear took %0d cycles, expected 256", busy);
      errors++;
    end
    for (int i = 0; i < 1024; i++) begin
      table_model[i] = '0;
    end
  endtask

  // BOUNDS CASES
  // Each case also states its cause, which holds the model to the rule.
  task automatic push_case(desc_t d, logic [2:0] cause);
    verdict_t v = check(table_model[d.key[9:0]], d);
    if (v.cause != cause || v.fault != (cause != CAUSE_NONE)) begin
      $display("ERROR case %0d: model gives cause %0d, expected %0d", source.size(), v.cause, cause);
      errors++;
    end
    source.push_back(d);
  endtask

  task automatic bounds_cases();
    longint unsigned base;
    longint unsigned length;
    desc_t           d;

    // a small region: last byte, one past, first byte, one before
    base = 64'h0000_1234_5678_9000;
    length = 64'h2000;
    write_row(10'd5, make_row(base, length, 20'h12345, 16'hbeef, 1'b1, 1'b1));
    push_case(make_desc(10'd5, base + length - 1, 1), CAUSE_NONE);
    push_case(make_desc(10'd5, base + length - 64, 64), CAUSE_NONE);
    push_case(make_desc(10'd5, base + length - 63, 64), CAUSE_BOUNDS);
    push_case(make_desc(10'd5, base + length, 1), CAUSE_BOUNDS);
    push_case(make_desc(10'd5, base, 4096), CAUSE_NONE);
    push_case(make_desc(10'd5, base - 1, 2), CAUSE_BOUNDS);

    // the largest region near the top of the address space, whose end passes 2^57
    base = TOP - 64'h1000;
    length = 64'hffff_ffff;
    write_row(10'd1023, make_row(base, length, 20'h00001, 16'h8001, 1'b1, 1'b1));
    push_case(make_desc(10'd1023, TOP - 64, 64), CAUSE_NONE);
    push_case(make_desc(10'd1023, TOP - 1, 4096), CAUSE_NONE);
    push_case(make_desc(10'd1023, base, 4096), CAUSE_NONE);
    push_case(make_desc(10'd1023, base - 1, 1), CAUSE_BOUNDS);

    // the largest region that ends exactly at 2^57
    base = TOP - 64'hffff_ffff;
    length = 64'hffff_ffff;
    write_row(10'd512, make_row(base, length, 20'hfffff, 16'hffff, 1'b1, 1'b1));
    push_case(make_desc(10'd512, TOP - 1, 1), CAUSE_NONE);
    push_case(make_desc(10'd512, TOP - 1, 2), CAUSE_BOUNDS);
    push_case(make_desc(10'd512, base, 4096), CAUSE_NONE);
    push_case(make_desc(10'd512, base - 1, 1), CAUSE_BOUNDS);

    // key faults: top tag bit, every reserved bit, an invalid row
    d = make_desc(10'd5, 64'h0000_1234_5678_9000, 16);
    push_case(d, CAUSE_NONE);
    d.key[25] = ~d.key[25];
    push_case(d, CAUSE_KEY);
    for (int b = 26; b < 32; b++) begin
      d = make_desc(10'd5, 64'h0000_1234_5678_9000, 16);
      d.key[b] = 1'b1;
      push_case(d, CAUSE_KEY);
    end
    d = make_desc(10'd1023, TOP - 64, 64);
    d.key[25] = ~d.key[25];
    push_case(d, CAUSE_KEY);
    write_row(10'd6, make_row(base, length, 20'h0, 16'h0, 1'b1, 1'b0));
    push_case(make_desc(10'd6, TOP - 64, 64), CAUSE_KEY);

    // priority: format over key over PASID over rights over bounds
    write_row(10'd7, make_row(64'h1000, 64'h1000, 20'h7, 16'h7, 1'b0, 1'b1));
    d = make_desc(10'd7, 64'h3000, 64);
    push_case(d, CAUSE_RIGHTS);
    d.pasid = 20'h8;
    push_case(d, CAUSE_PASID);
    d.key[31] = 1'b1;
    push_case(d, CAUSE_KEY);
    d.len = 0;
    push_case(d, CAUSE_FORMAT);
    d = make_desc(10'd7, 64'h1000, 4096);
    d.len = 13'd4097;
    push_case(d, CAUSE_FORMAT);
    d = make_desc(10'd7, 64'h1000, 64);
    d.va[60] = 1'b1;
    push_case(d, CAUSE_FORMAT);
    write_row(10'd8, make_row(64'h1000, 64'h1000, 20'h7, 16'h7, 1'b1, 1'b1));
    push_case(make_desc(10'd8, 64'h3000, 64), CAUSE_BOUNDS);
    push_case(make_desc(10'd8, 64'h1fc0, 64), CAUSE_NONE);
    drain();
  endtask

  initial begin
    int           seed;
    logic [127:0] row;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // clear after reset, row commands waiting for it
    repeat (3) step();
    reset_and_clear();
    for (int i = 0; i < 8; i++) begin
      read_row(10'($urandom()));
    end

    // command held during the clear
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    prog_write = 1'b1;
    prog_index = 10'd77;
    prog_wdata = '1;
    prog_req = 1'b1;
    for (int i = 0; i < 256; i++) begin
      step();
      if (prog_ack) begin
        $display("ERROR cycle %0d: row command acknowledged during the clear", cycle);
        errors++;
      end
    end
    while (!prog_ack) begin
      step();
    end
    prog_req = 1'b0;
    while (prog_ack) begin
      step();
    end
    for (int i = 0; i < 1024; i++) begin
      table_model[i] = '0;
    end
    table_model[77] = '1;
    read_row(10'd77);
    read_row(10'd76);

    bounds_cases();

    // fill the table, then lookups at full rate with the unstalled latency
    for (int i = 0; i < 1024; i++) begin
      write_row(10'(i), random_row());
    end
    for (int i = 0; i < 300; i++) begin
      source.push_back(random_desc());
    end
    timed = 1'b1;
    begin
      longint start;
      int     lookups_before;
      start = cycle;
      lookups_before = lookups;
      while (source.size() != 0) begin
        step();
      end
      $display("NOTE full rate: %0d lookups in %0d cycles", lookups - lookups_before, cycle - start);
      if (lookups - lookups_before < cycle - start - 1) begin
        $display("ERROR lookups below one per cycle");
        errors++;
      end
    end
    drain();
    timed = 1'b0;

    // random stalls, row writes and reads among the lookups
    for (int round = 0; round < 20; round++) begin
      p_valid = $urandom_range(100, 20);
      p_ready = $urandom_range(100, 5);
      for (int i = 0; i < 200; i++) begin
        source.push_back(random_desc());
      end
      while (source.size() != 0) begin
        if (chance(3) != 0) begin
          if (chance(50) != 0) begin
            write_row(10'($urandom()), random_row());
          end else begin
            read_row(10'($urandom()));
          end
        end else begin
          step();
        end
      end
      drain();
    end

    // reset in mid-traffic, then a table that reads zero
    for (int i = 0; i < 100; i++) begin
      source.push_back(random_desc());
    end
    p_ready = 30;
    repeat (37) step();
    reset_and_clear();
    for (int i = 0; i < 1024; i++) begin
      read_row(10'(i));
    end
    for (int i = 0; i < 100; i++) begin
      source.push_back(random_desc());
    end
    drain();

    $display("NOTE causes: none %0d key %0d pasid %0d rights %0d bounds %0d format %0d", causes[CAUSE_NONE],
             causes[CAUSE_KEY], causes[CAUSE_PASID], causes[CAUSE_RIGHTS], causes[CAUSE_BOUNDS],
             causes[CAUSE_FORMAT]);
    if (errors != 0) begin
      $display("FAIL rbt_region_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS rbt_region_tb: %0d lookups, %0d verdicts, %0d row commands", lookups, verdicts, commands);
    $finish;
  end

endmodule
