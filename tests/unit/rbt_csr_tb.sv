// Unit testbench of the control registers, row access, counters and interrupt.
module rbt_csr_tb;
  import rbt_pkg::*;

  localparam int HALF = 333;                     // ps, half a core period

  // CLOCKS AND RESETS
  // clk_h is a gated copy of clk, enabled by h_tick as in the clock generator,
  // and runs at the core rate while rst is asserted.
  logic       clk = 1'b0;
  logic       clk_h = 1'b0;
  logic       rst = 1'b1;
  logic       rst_h = 1'b1;
  logic       h_tick = 1'b1;
  logic [1:0] phase = 2'd3;
  logic       h_reset_pin = 1'b0;
  logic       h_seen = 1'b0;

  always begin
    #HALF;
    clk = 1'b1;
    clk_h = h_tick;
    #HALF;
    clk = 1'b0;
    clk_h = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
    h_tick <= rst | ~phase[0];
    if (rst | h_reset_pin) begin
      rst_h <= 1'b1;
      h_seen <= 1'b0;
    end else if (rst_h & h_tick) begin
      rst_h <= ~h_seen;
      h_seen <= 1'b1;
    end
  end

  // DUT
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_irq;
  logic         prog_req;
  logic         prog_write;
  logic [9:0]   prog_index;
  logic [127:0] prog_wdata;
  logic         prog_ack = 1'b0;
  logic [127:0] prog_rdata = '0;
  logic         region_busy = 1'b0;
  logic         ats_up = 1'b0;
  event_t       events = '0;

  rbt_csr dut (
    .clk          (clk),
    .clk_h        (clk_h),
    .rst          (rst),
    .rst_h        (rst_h),
    .h_tick       (h_tick),
    .scan_en      (1'b0),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_irq     (axil_irq),
    .prog_req     (prog_req),
    .prog_write   (prog_write),
    .prog_index   (prog_index),
    .prog_wdata   (prog_wdata),
    .prog_ack     (prog_ack),
    .prog_rdata   (prog_rdata),
    .region_busy  (region_busy),
    .ats_up       (ats_up),
    .events       (events)
  );

  // CHECK BOOKKEEPING
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REGISTER ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REGION_INDEX = 12'h020;
  localparam logic [11:0] REGION_DATA0 = 12'h024;
  localparam logic [11:0] REGION_CMD = 12'h034;
  localparam logic [11:0] COUNTERS = 12'h040;

  // AXI PROTOCOL MONITOR
  // Responses stay valid and unchanged until taken, and nothing moves while
  // the h side is in reset.
  logic        b_wait = 1'b0;
  logic        r_wait = 1'b0;
  logic [31:0] r_last;
  bit          h_reset_edge = 1'b0;
  bit          read_open = 1'b0;
  bit          aw_open = 1'b0;
  bit          w_open = 1'b0;

  always @(posedge clk_h) begin
    if (b_wait & !axil_bvalid) begin
      fail("bvalid dropped before bready");
    end
    if (r_wait & (!axil_rvalid || axil_rdata != r_last)) begin
      fail("rvalid dropped or rdata changed before rready");
    end
    if (axil_bvalid & (axil_bresp != 2'b00)) begin
      fail("bresp not OKAY");
    end
    if (axil_rvalid & (axil_rresp != 2'b00)) begin
      fail("rresp not OKAY");
    end
    if (h_reset_edge & (axil_awready | axil_wready | axil_bvalid | axil_arready | axil_rvalid)) begin
      fail("AXI port active in reset");
    end
    if (!rst_h) begin
      if (read_open & axil_arready) begin
        fail("arready with a read outstanding");
      end
      if (aw_open & axil_awready) begin
        fail("awready with a write outstanding");
      end
      if (w_open & axil_wready) begin
        fail("wready with write data outstanding");
      end
      if (axil_arvalid & axil_arready) begin
        read_open = 1'b1;
      end
      if (axil_rvalid & axil_rready) begin
        read_open = 1'b0;
      end
      if (axil_awvalid & axil_awready) begin
        aw_open = 1'b1;
      end
      if (axil_wvalid & axil_wready) begin
        w_open = 1'b1;
      end
      if (axil_bvalid & axil_bready) begin
        aw_open = 1'b0;
        w_open = 1'b0;
      end
    end else begin
      read_open = 1'b0;
      aw_open = 1'b0;
      w_open = 1'b0;
    end
    h_reset_edge = rst_h;
    b_wait = axil_bvalid & !axil_bready & !rst_h;
    r_wait = axil_rvalid & !axil_rready & !rst_h;
    r_last = axil_rdata;
  end

  // AXI MASTER
  // The master moves 1 ps after each clk_h edge, so what it reads there is
  // what the next edge will see.
  int stall_max = 4;

  task automatic h_step();
    @(posedge clk_h);
    #1;
  endtask

  task automatic h_wait(input int n);
    repeat (n) h_step();
  endtask

  // Address and data of a write go on their own channels, with their own
  // stalls, from two processes.
  bit          aw_request = 1'b0;
  bit          w_request = 1'b0;
  bit          ar_request = 1'b0;
  logic [11:0] aw_next;
  logic [31:0] w_next;
  logic [3:0]  s_next;
  logic [11:0] ar_next;
  logic [31:0] r_value;

  always begin
    logic seen;
    wait (aw_request);
    h_wait($urandom_range(stall_max));
    axil_awvalid = 1'b1;
    axil_awaddr = aw_next;
    do begin
      seen = axil_awready;
      h_step();
    end while (!seen);
    axil_awvalid = 1'b0;
    axil_awaddr = 12'($urandom);
    aw_request = 1'b0;
  end

  always begin
    logic seen;
    wait (w_request);
    h_wait($urandom_range(stall_max));
    axil_wvalid = 1'b1;
    axil_wdata = w_next;
    axil_wstrb = s_next;
    do begin
      seen = axil_wready;
      h_step();
    end while (!seen);
    axil_wvalid = 1'b0;
    axil_wdata = $urandom;
    w_request = 1'b0;
  end

  always begin
    logic seen;
    wait (ar_request);
    h_wait($urandom_range(stall_max));
    axil_arvalid = 1'b1;
    axil_araddr = ar_next;
    do begin
      seen = axil_arready;
      h_step();
    end while (!seen);
    axil_arvalid = 1'b0;
    axil_araddr = 12'($urandom);
    h_wait($urandom_range(stall_max));
    axil_rready = 1'b1;
    do begin
      seen = axil_rvalid;
      r_value = axil_rdata;
      h_step();
    end while (!seen);
    axil_rready = 1'b0;
    ar_request = 1'b0;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic seen;
    h_step();
    aw_next = addr;
    w_next = data;
    s_next = strb;
    aw_request = 1'b1;
    w_request = 1'b1;
    wait (!aw_request && !w_request);
    h_wait($urandom_range(stall_max));
    axil_bready = 1'b1;
    do begin
      seen = axil_bvalid;
      h_step();
    end while (!seen);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    h_step();
    ar_next = addr;
    ar_request = 1'b1;
    wait (!ar_request);
    data = r_value;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    axi_read(addr, got);
    if (got != want) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, got, addr, want));
    end
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] r;
    for (int i = 0; i < 4; i++) begin
      r[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return r;
  endfunction

  // REGION MODEL
  // Four-phase handshake with random delays; the request fields must hold
  // while prog_req is 1.
  logic [127:0] rows [1024];
  int           region_delay = 3;
  bit           region_fixed = 1'b0;
  int           prog_writes = 0;
  int           prog_reads = 0;
  int           wait_left = 0;
  logic         req_seen = 1'b0;
  logic         held_write;
  logic [9:0]   held_index;
  logic [127:0] held_wdata;

  always @(posedge clk) begin
    if (rst) begin
      prog_ack <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      region_step();
    end
  end

  task automatic region_step();
    if (prog_req & req_seen) begin
      if (prog_write != held_write || prog_index != held_index || (prog_write && prog_wdata != held_wdata)) begin
        fail("row request changed while prog_req is 1");
      end
    end
    if (prog_req & !req_seen & prog_ack) begin
      fail("prog_req raised before prog_ack fell");
    end
    if (prog_req & !req_seen) begin
      req_seen <= 1'b1;
      held_write <= prog_write;
      held_index <= prog_index;
      held_wdata <= prog_wdata;
      wait_left = region_fixed ? region_delay : $urandom_range(region_delay);
    end
    if (prog_req & !prog_ack) begin
      if (wait_left == 0) begin
        prog_ack <= 1'b1;
        wait_left = region_fixed ? region_delay : $urandom_range(region_delay);
        if (prog_write) begin
          rows[prog_index] = prog_wdata;
          prog_writes++;
        end else begin
          prog_rdata <= rows[prog_index];
          prog_reads++;
        end
      end else begin
        wait_left--;
      end
    end
    if (!prog_req & prog_ack) begin
      if (wait_left == 0) begin
        prog_ack <= 1'b0;
        prog_rdata <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        wait_left--;
      end
    end
    if (!prog_req & !prog_ack) begin
      wait_left = $urandom_range(region_delay);
    end
    if (!prog_req) begin
      req_seen <= 1'b0;
    end
  endtask

  // EVENT SOURCE AND EXPECTED COUNTS
  logic [31:0] expected [12];
  bit          events_on = 1'b0;
  event_t      next_events;
  int          pulse_which = -1;

  initial begin
    for (int i = 0; i < 12; i++) begin
      expected[i] = '0;
    end
  end

  function automatic logic [1:0] upto2();
    int v;
    v = $urandom_range(2);
    return 2'(v);
  endfunction

  always @(posedge clk) begin
    expected[0] += 32'(events.write);
    expected[1] += 32'(events.region_fault);
    expected[2] += 32'(events.hit);
    expected[3] += 32'(events.miss);
    expected[4] += 32'(events.ats_request);
    expected[5] += 32'(events.ats_fault);
    expected[6] += 32'(events.stale_completion);
    expected[7] += 32'(events.invalidation);
    expected[8] += 32'(events.bad_message);
    expected[9] += 32'(events.cancel_stage) + 32'(events.cancel_fmt);
    expected[10] += 32'(events.host_drop);
    expected[11] += 32'(events.host_write);
    next_events = '0;
    if (events_on) begin
      next_events.write = 1'($urandom);
      next_events.hit = upto2();
      next_events.miss = upto2();
      next_events.ats_request = 1'($urandom);
      next_events.stale_completion = 1'($urandom);
      next_events.invalidation = 1'($urandom);
      next_events.cancel_stage = 1'($urandom);
      next_events.cancel_fmt = 1'($urandom);
      next_events.host_drop = 1'($urandom);
      next_events.host_write = 1'($urandom);
    end
    case (pulse_which)
      0: next_events.region_fault = 1'b1;
      1: next_events.ats_fault = 1'b1;
      2: next_events.bad_message = 1'b1;
      3: next_events.cancel_stage = 1'b1;
      4: next_events.cancel_fmt = 1'b1;
      default: ;
    endcase
    pulse_which = -1;
    events <= next_events;
  end

  task automatic pulse_event(input int which);
    pulse_which = which;
    @(posedge clk);
    wait (pulse_which < 0);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] got;
    for (int i = 0; i < 12; i++) begin
      axi_read(COUNTERS + 12'(4 * i), got);
      if (got != expected[i]) begin
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, i, got, expected[i]));
      end
    end
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] shadow [4];
  logic [31:0] first_value;
  logic [31:0] low;
  logic [31:0] high;
  logic [127:0] row;
  int          polls;
  int          row_ops;

  task automatic wait_not_busy();
    polls = 0;
    do begin
      axi_read(STATUS, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) begin
      fail("row command never finished");
    end
  endtask

  task automatic write_beside_read();
    h_step();
    ar_next = ID;
    ar_request = 1'b1;
    axi_write(REGION_DATA0 + 12'h4, 32'h1234_5678, 4'hF);
    wait (!ar_request);
    if (r_value != 32'h52425401) begin
      fail("ID read beside a write");
    end
  endtask

  initial begin
    for (int i = 0; i < 1024; i++) begin
      rows[i] = {$urandom, $urandom, $urandom, $urandom};
    end
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    region_busy <= 1'b1;
    wait (rst_h == 1'b0);

    // fixed registers and status
    expect_read(ID, 32'h52425401, "ID");
    expect_read(CONFIG, {16'd512, 8'd8, 8'(BANKS)}, "CONFIG");
    expect_read(STATUS, 32'h3, "STATUS during the region clear");
    axi_write(REGION_INDEX, 32'h5, 4'hF);
    axi_write(REGION_CMD, 32'h1, 4'hF);
    repeat (20) @(posedge clk);
    if (prog_writes != 0) begin
      fail("row command accepted during the region clear");
    end
    region_busy <= 1'b0;
    expect_read(STATUS, 32'h2, "STATUS idle");
    expect_read(REGION_CMD, 32'h0, "REGION_CMD idle");
    $display("NOTE fixed registers done at cycle %0d", cycle);

    // read-write registers with byte strobes
    for (int i = 0; i < 4; i++) begin
      shadow[i] = $urandom;
      axi_write(REGION_DATA0 + 12'(4 * i), shadow[i], 4'hF);
    end
    for (int n = 0; n < 40; n++) begin
      int          k;
      logic [31:0] d;
      logic [3:0]  s;
      k = $urandom_range(3);
      d = $urandom;
      s = 4'($urandom);
      axi_write(REGION_DATA0 + 12'(4 * k), d, s);
      shadow[k] = merge(shadow[k], d, s);
      expect_read(REGION_DATA0 + 12'(4 * k), shadow[k], "REGION_DATA with strobes");
    end
    axi_write(REGION_INDEX, 32'hFFFF_FFFF, 4'b0001);
    expect_read(REGION_INDEX, 32'h0FF, "REGION_INDEX low byte");
    axi_write(REGION_INDEX, 32'h0000_0000, 4'b0010);
    expect_read(REGION_INDEX, 32'h0FF, "REGION_INDEX high byte cleared");
    axi_write(REGION_INDEX, 32'h0000_0300, 4'b0010);
    expect_read(REGION_INDEX, 32'h3FF, "REGION_INDEX high byte");
    axi_write(IRQ_ENABLE, 32'hF, 4'b0000);
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE without strobes");
    axi_write(IRQ_ENABLE, 32'hFFFF_FFFA, 4'b0001);
    expect_read(IRQ_ENABLE, 32'hA, "IRQ_ENABLE");

    // unmapped addresses
    for (int i = 0; i < 7; i++) begin
      logic [11:0] a;
      a = (i == 0) ? 12'h014 : (i == 1) ? 12'h01C : (i == 2) ? 12'h038 : (i == 3) ? 12'h03C
        : (i == 4) ? 12'h070 : (i == 5) ? 12'h400 : 12'hFFC;
      axi_write(a, $urandom, 4'hF);
      expect_read(a, 32'h0, "unmapped address");
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(REGION_DATA0 + 12'(4 * i), shadow[i], "REGION_DATA after unmapped writes");
    end
    expect_read(IRQ_ENABLE, 32'hA, "IRQ_ENABLE after unmapped writes");
    $display("NOTE read-write registers done at cycle %0d", cycle);

    // row write and read through the region handshake
    for (int n = 0; n < 12; n++) begin
      int unsigned idx;
      idx = $urandom_range(1023);
      row = {$urandom, $urandom, $urandom, $urandom};
      region_delay = (n < 6) ? 2 : 60;
      region_fixed = (n >= 6);
      axi_write(REGION_INDEX, idx, 4'hF);
      for (int i = 0; i < 4; i++) begin
        axi_write(REGION_DATA0 + 12'(4 * i), row[32*i +: 32], 4'hF);
      end
      axi_write(REGION_CMD, 32'h1, 4'hF);
      if (region_fixed) begin
        axi_write(REGION_DATA0, ~row[31:0], 4'hF);
        expect_read(STATUS, 32'h3, "STATUS during a row command");
      end
      wait_not_busy();
      expect_read(REGION_DATA0, row[31:0], "REGION_DATA0 written during a command");
      if (rows[idx] != row) begin
        fail($sformatf("row %0d holds %h, expected %h", idx, rows[idx], row));
      end
      for (int i = 0; i < 4; i++) begin
        axi_write(REGION_DATA0 + 12'(4 * i), $urandom, 4'hF);
      end
      idx = $urandom_range(1023);
      axi_write(REGION_INDEX, idx, 4'hF);
      axi_write(REGION_CMD, 32'h2, 4'hF);
      wait_not_busy();
      for (int i = 0; i < 4; i++) begin
        expect_read(REGION_DATA0 + 12'(4 * i), rows[idx][32*i +: 32], "row read");
      end
    end
    row_ops = prog_writes + prog_reads;
    axi_write(REGION_CMD, 32'h3, 4'hF);
    axi_write(REGION_CMD, 32'h0, 4'hF);
    axi_write(REGION_CMD, 32'h1, 4'b1110);
    axi_write(REGION_CMD, 32'h102, 4'b1110);
    axi_write(REGION_CMD, 32'h5, 4'hF);
    axi_write(REGION_CMD, 32'h6, 4'hF);
    repeat (20) @(posedge clk);
    expect_read(STATUS, 32'h2, "STATUS after ignored commands");
    if (prog_writes + prog_reads != row_ops) begin
      fail("row command without a valid command byte");
    end
    region_delay = 3;
    region_fixed = 1'b0;
    $display("NOTE row access done at cycle %0d: %0d writes, %0d reads", cycle, prog_writes, prog_reads);

    // counters with up to two events per cycle, read during and after traffic
    events_on = 1'b1;
    stall_max = 2;
    for (int n = 0; n < 40; n++) begin
      int k;
      k = $urandom_range(11);
      low = expected[k];
      axi_read(COUNTERS + 12'(4 * k), value);
      high = expected[k];
      if (value < low || value > high) begin
        fail($sformatf("counter %0d reads %0d during traffic, outside %0d to %0d", k, value, low, high));
      end
    end
    repeat (500) @(posedge clk);
    events_on = 1'b0;
    repeat (5) @(posedge clk);
    stall_max = 4;
    check_counters("after traffic");
    if (expected[2] < 600 || expected[9] < 300) begin
      fail("too few events to test counting");
    end
    $display("NOTE counters done at cycle %0d, hits %0d", cycle, expected[2]);

    // interrupt status, W1C and the interrupt line, from pulses at both h phases
    axi_write(IRQ_STATUS, 32'hF, 4'hF);
    axi_write(IRQ_ENABLE, 32'h0, 4'hF);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    for (int which = 0; which < 5; which++) begin
      for (int p = 0; p < 2; p++) begin
        logic [3:0] bit_of;
        bit_of = (which < 4) ? 4'(1 << which) : 4'h8;
        @(posedge clk);
        if (p == 1) begin
          @(posedge clk);
        end
        pulse_event(which);
        repeat (6) @(posedge clk);
        expect_read(IRQ_STATUS, 32'(bit_of), "IRQ_STATUS set by one pulse");
        if (axil_irq) begin
          fail("interrupt with the bit disabled");
        end
        axi_write(IRQ_ENABLE, 32'(bit_of), 4'hF);
        repeat (6) @(posedge clk);
        if (!axil_irq) begin
          fail("no interrupt with the bit enabled");
        end
        axi_write(IRQ_STATUS, 32'(bit_of), 4'b0000);
        expect_read(IRQ_STATUS, 32'(bit_of), "W1C without strobe");
        axi_write(IRQ_STATUS, ~32'(bit_of), 4'hF);
        expect_read(IRQ_STATUS, 32'(bit_of), "W1C of other bits");
        axi_write(IRQ_STATUS, 32'(bit_of), 4'b0001);
        expect_read(IRQ_STATUS, 32'h0, "W1C");
        repeat (6) @(posedge clk);
        if (axil_irq) begin
          fail("interrupt after W1C");
        end
        axi_write(IRQ_ENABLE, 32'h0, 4'hF);
      end
    end
    $display("NOTE interrupt done at cycle %0d", cycle);

    // a write and a read in flight together
    write_beside_read();
    expect_read(REGION_DATA0 + 12'h4, 32'h1234_5678, "write beside a read");

    // h reset alone: registers cleared, counters kept, port quiet
    axi_write(IRQ_ENABLE, 32'h5, 4'hF);
    pulse_event(0);
    repeat (6) @(posedge clk);
    @(posedge clk);
    h_reset_pin <= 1'b1;
    repeat (8) @(posedge clk);
    h_reset_pin <= 1'b0;
    wait (rst_h == 1'b0);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after h reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after h reset");
    expect_read(REGION_DATA0 + 12'h4, 32'h0, "REGION_DATA after h reset");
    expect_read(STATUS, 32'h2, "STATUS after h reset");
    check_counters("after h reset");

    // h reset while the region still holds prog_ack: the first command after
    // the reset must wait for prog_ack to fall
    region_delay = 60;
    region_fixed = 1'b1;
    axi_write(REGION_CMD, 32'h1, 4'hF);
    wait (prog_ack == 1'b1);
    h_reset_pin <= 1'b1;
    repeat (8) @(posedge clk);
    h_reset_pin <= 1'b0;
    wait (rst_h == 1'b0);
    row_ops = prog_writes + prog_reads;
    axi_write(REGION_CMD, 32'h2, 4'hF);
    if (!prog_ack) begin
      fail("prog_ack fell too early for this case");
    end
    wait_not_busy();
    if (prog_writes + prog_reads != row_ops) begin
      fail("row command accepted while prog_ack was 1");
    end
    region_delay = 3;
    region_fixed = 1'b0;
    axi_write(REGION_CMD, 32'h2, 4'hF);
    wait_not_busy();
    if (prog_writes + prog_reads != row_ops + 1) begin
      fail("row command after an h reset not run");
    end
    $display("NOTE h reset done at cycle %0d", cycle);

    if (errors == 0) begin
      $display("PASS rbt_csr_tb");
    end else begin
      $display("FAIL rbt_csr_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL rbt_csr_tb: timeout");
    $finish;
  end

endmodule
