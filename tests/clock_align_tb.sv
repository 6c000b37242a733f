// Clock alignment test: the divided and forwarded clocks through power-up, resets, scan entry and exit.
`timescale 1ps/1ps
module clock_align_tb;

  // The netlist runs with zero delays, because the simulator takes no routed delays without SDF. It checks
  // the logic and connections of the clock paths, and the clock report stands for their alignment in time.

  localparam int HALF_PERIOD = 333;
  localparam int SCAN_HALF_PERIOD = 5000;
  localparam int FIRST_CHECK = 8;
  localparam int CORE_LOW = 4;                   // minimum pin lengths in core cycles
  localparam int H_LOW = 8;
  localparam int Q_LOW = 16;
  localparam int SCAN_CYCLES = 20;
  localparam int SETTLE = 48;                    // core cycles between trials
  // A core reset pin reaches the gate enables through the two synchronizer flops and the enable flop, so
  // the core edge three after the one that first samples the pin low is gated by the reset.
  localparam int GATE_LATENCY = 3;
  localparam int EXIT_WINDOW = 4;                // core edges after leaving scan mode with the division unjudged

  // CLOCKS AND PINS
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic scan_mode = 1'b0;

  always #HALF_PERIOD clk_core = ~clk_core;
  always #SCAN_HALF_PERIOD scan_clk = ~scan_clk;

  logic clk_h_out;
  logic clk_q_out;

  rbt dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (),
    .clk_h_out     (clk_h_out),
    .clk_q_out     (clk_q_out),
    .rx_valid      (1'b0),
    .rx_ready      (),
    .rx_sop        (1'b0),
    .rx_eop        (1'b0),
    .rx_data       ('0),
    .rx_key        ('0),
    .rx_va         ('0),
    .rx_len        ('0),
    .rx_pasid      ('0),
    .host_valid    (),
    .host_sop      (),
    .host_eop      (),
    .host_addr     (),
    .host_be       (),
    .host_data     (),
    .host_credit   (1'b0),
    .host_up       (),
    .ats_req_valid (),
    .ats_req_ready (1'b1),
    .ats_req_data  (),
    .ats_rsp_valid (1'b0),
    .ats_rsp_ready (),
    .ats_rsp_data  ('0),
    .ats_up        (),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_awaddr   ('0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_wdata    ('0),
    .axil_wstrb    ('0),
    .axil_bvalid   (),
    .axil_bready   (1'b1),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   ('0),
    .axil_rvalid   (),
    .axil_rready   (1'b1),
    .axil_rdata    (),
    .axil_rresp    (),
    .axil_irq      ()
  );

  // INTERNAL CLOCKS at the outputs of their clock gates
  wire clk_h;
  wire clk_q;
`ifdef NETLIST
  assign clk_h = dut.\u_clock_gen.u_gate_h.u_icg .GCLK;
  assign clk_q = dut.\u_clock_gen.u_gate_q.u_icg .GCLK;
`else
  assign clk_h = dut.u_clock_gen.u_gate_h.u_icg.GCLK;
  assign clk_q = dut.u_clock_gen.u_gate_q.u_icg.GCLK;
`endif

  localparam int CLOCKS = 4;
  localparam int H = 0;
  localparam int Q = 1;
  localparam int H_OUT = 2;
  localparam int Q_OUT = 3;
  wire [CLOCKS-1:0] divided = {clk_q_out, clk_h_out, clk_q, clk_h};
  string clock_name [CLOCKS] = '{"clk_h", "clk_q", "clk_h_out", "clk_q_out"};

  // SOURCE EDGES
  // Each clk_core edge shifts the core reset pin into a history, so that the
  // edges gated by a core reset are known from the pin alone.
  bit checking = 1'b0;
  int errors = 0;
  int core_edge = 0;
  int scan_edge = 0;
  bit scan_edge_in_scan = 1'b0;
  logic [7:0] core_low_history = '0;

  always @(posedge clk_core) begin
    core_edge++;
    core_low_history = {core_low_history[6:0], ~rst_core_n};
  end

  always @(posedge scan_clk) begin
    scan_edge++;
    scan_edge_in_scan = scan_mode;
  end

  task automatic report(input string what);
    if (errors < 12) $display("core edge %0d, %0t ps: %s", core_edge, $time, what);
    errors++;
  endtask

  // EDGES AND PULSES
  // A rising edge falls in the time step of a rising edge of the selected
  // source, and every pulse is exactly as long as the source's high phase, so
  // that a runt shows at either edge.
  longint rise_time [CLOCKS];
  longint fall_time [CLOCKS];
  bit rise_in_scan [CLOCKS];
  int rise_core_edge [CLOCKS];
  int rise_scan_edge [CLOCKS];
  int rises [CLOCKS];

  initial begin
    for (int i = 0; i < CLOCKS; i++) begin
      fall_time[i] = -1;
      rise_core_edge[i] = -1;
      rise_scan_edge[i] = -1;
      rises[i] = 0;
    end
  end

  task automatic clock_rises(input int index);
    int half;
    half = scan_mode ? SCAN_HALF_PERIOD : HALF_PERIOD;
    if (checking) begin
      if ($time % (2 * half) != half) report($sformatf("%s rises off a %s edge", clock_name[index], scan_mode ? "scan_clk" : "clk_core"));
      if (fall_time[index] >= 0 && $time - fall_time[index] < HALF_PERIOD) report($sformatf("%s low for only %0d ps", clock_name[index], $time - fall_time[index]));
      rises[index]++;
    end
    rise_time[index] = $time;
    rise_in_scan[index] = scan_mode;
    if (scan_mode) rise_scan_edge[index] = scan_edge;
    else rise_core_edge[index] = core_edge;
  endtask

  task automatic clock_falls(input int index);
    int half;
    half = rise_in_scan[index] ? SCAN_HALF_PERIOD : HALF_PERIOD;
    if (checking && $time - rise_time[index] != half) report($sformatf("%s high for %0d ps", clock_name[index], $time - rise_time[index]));
    fall_time[index] = $time;
  endtask

  for (genvar i = 0; i < CLOCKS; i++) begin : g_clock
    always @(posedge divided[i]) clock_rises(i);
    always @(negedge divided[i]) clock_falls(i);
    always @(divided[i]) begin
      if (checking && $isunknown(divided[i])) report($sformatf("%s unknown", clock_name[i]));
    end
  end

  // DIVISION, once a core cycle, for the edge that opened it
  // Away from a core reset clk_h rises on every second core edge and clk_q on
  // every fourth, on a clk_h edge, and each forwarded clock rises with its
  // internal one. On the edges that a core reset gates the internal clocks
  // rise on every core edge and the forwarded clocks stop.
  int last_h = -1;
  int last_q = -1;
  int window_end = 0;
  int division_edges = 0;
  int reset_edges = 0;
  int shift_edges = 0;

  always @(negedge clk_core) begin
    bit h;
    bit q;
    bit h_out;
    bit q_out;
    h = rise_core_edge[H] == core_edge;
    q = rise_core_edge[Q] == core_edge;
    h_out = rise_core_edge[H_OUT] == core_edge;
    q_out = rise_core_edge[Q_OUT] == core_edge;
    if (checking && !scan_mode && core_edge > window_end) begin
      if (q && !h) report("clk_q rises without clk_h");
      if (q_out && !h_out) report("clk_q_out rises without clk_h_out");
      if (core_low_history[GATE_LATENCY]) begin
        if (!h || !q) report($sformatf("internal clocks during a core reset: clk_h %0b clk_q %0b", h, q));
        if (h_out || q_out) report($sformatf("forwarded clocks during a core reset: clk_h_out %0b clk_q_out %0b", h_out, q_out));
        reset_edges++;
      end else begin
        if (h_out != h) report($sformatf("clk_h %0b but clk_h_out %0b", h, h_out));
        if (q_out != q) report($sformatf("clk_q %0b but clk_q_out %0b", q, q_out));
        if (last_h >= 0 && (h ? core_edge - last_h != 2 : core_edge - last_h >= 2)) begin
          report($sformatf("clk_h %0s %0d core edges after the last", h ? "rises" : "still low", core_edge - last_h));
        end
        if (last_q >= 0 && (q ? core_edge - last_q != 4 : core_edge - last_q >= 4)) begin
          report($sformatf("clk_q %0s %0d core edges after the last", q ? "rises" : "still low", core_edge - last_q));
        end
        division_edges++;
      end
    end
    if (h) last_h = core_edge;
    if (q) last_q = core_edge;
  end

  // SHIFT, once a scan cycle: every scan edge reaches every divided clock
  always @(negedge scan_clk) begin
    if (checking && scan_mode && scan_edge_in_scan) begin
      for (int i = 0; i < CLOCKS; i++) begin
        if (rise_scan_edge[i] != scan_edge) report($sformatf("%s missed a scan_clk edge", clock_name[i]));
      end
      shift_edges++;
    end
  end

  // STIMULUS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Pins change after a falling core edge, by an offset that the trial picks, so never at a rising edge.
  task automatic at_divider_phase(input int phase);
    int start;
    start = core_edge;
    @(negedge clk_core);
    while (rise_core_edge[Q_OUT] != core_edge && core_edge - start < 8) @(negedge clk_core);
    core_cycles(phase);
    #(37 + 71 * phase);
  endtask

  task automatic pulse(input int which, input int length);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_h_n = 1'b0;
      default: rst_q_n = 1'b0;
    endcase
    #(2 * HALF_PERIOD * length);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_h_n = 1'b1;
      default: rst_q_n = 1'b1;
    endcase
  endtask

  task automatic reset_trial(input string kind, input int phase);
    at_divider_phase(phase);
    case (kind)
      "core": pulse(0, CORE_LOW);
      "h": pulse(1, H_LOW);
      "q": pulse(2, Q_LOW);
      default: begin
        fork
          pulse(0, CORE_LOW);
          pulse(1, H_LOW);
          pulse(2, Q_LOW);
        join
      end
    endcase
    core_cycles(SETTLE);
  endtask

  // The root mux is a static select, so scan_mode changes only while both clocks are low, as a tester
  // must switch it. A change while either clock is high would cut a pulse short.
  task automatic both_low();
    @(negedge scan_clk);
    @(negedge clk_core);
    #50;
  endtask

  task automatic scan_visit(input bit hold_core_reset);
    if (hold_core_reset) begin
      rst_core_n = 1'b0;
      core_cycles(CORE_LOW + 8);
    end
    both_low();
    scan_mode = 1'b1;
    repeat (SCAN_CYCLES) @(negedge scan_clk);
    both_low();
    scan_mode = 1'b0;
    last_h = core_edge;
    last_q = core_edge;
    window_end = core_edge + EXIT_WINDOW;
    core_cycles(8);
    if (hold_core_reset) rst_core_n = 1'b1;
    core_cycles(SETTLE);
  endtask

  // SEQUENCE
  // Power-up with every reset at its minimum length, then each reset alone and
  // all three together from each phase of the divider, then scan entry and
  // exit, once running and once under a core reset.
  initial begin
    fork
      pulse(0, CORE_LOW);
      pulse(1, H_LOW);
      pulse(2, Q_LOW);
    join
    @(negedge clk_core);
    wait (core_edge >= FIRST_CHECK);
    checking = 1'b1;
    core_cycles(SETTLE);
    for (int phase = 0; phase < 4; phase++) begin
      reset_trial("core", phase);
      reset_trial("h", phase);
      reset_trial("q", phase);
      reset_trial("all", phase);
    end
    scan_visit(1'b0);
    scan_visit(1'b1);

    // Every check must have judged some edges.
    if (division_edges < 1000) report($sformatf("division judged on only %0d core edges", division_edges));
    if (reset_edges < 8 * CORE_LOW) report($sformatf("core reset gating judged on only %0d core edges", reset_edges));
    if (shift_edges < 2 * SCAN_CYCLES - 4) report($sformatf("shift judged on only %0d scan edges", shift_edges));
    for (int i = 0; i < CLOCKS; i++) begin
      if (rises[i] < 100) report($sformatf("only %0d %s edges", rises[i], clock_name[i]));
    end
    if (errors != 0) $error("FAIL clock_align: %0d errors", errors);
    else $display("PASS clock_align: %0d clk_h, %0d clk_q, %0d clk_h_out and %0d clk_q_out edges; division on %0d core edges, core reset on %0d, shift on %0d scan edges",
                  rises[H], rises[Q], rises[H_OUT], rises[Q_OUT], division_edges, reset_edges, shift_edges);
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * 6000);
    $error("FAIL clock_align: time-out at core edge %0d", core_edge);
    $finish;
  end

endmodule
