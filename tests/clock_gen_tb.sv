module clock_gen_tb;

  timeunit 1ps;
  timeprecision 1fs;

  // TIMING AND MINIMUM RESET LENGTHS
  localparam realtime CORE_PERIOD = 666.7;       // ps
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam int CORE_MIN = 4;                   // core cycles the pins must stay low
  localparam int H_MIN = 8;
  localparam int Q_MIN = 16;
  localparam int CORE_DONE = 4;                  // core cycles from the last release until the reset is low
  localparam int H_DONE = 8;
  localparam int Q_DONE = 12;

  // DUT
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_h_n = 1'b1;
  logic rst_q_n = 1'b1;
  wire  clk_root;
  wire  clk_h;
  wire  clk_q;
  wire  clk_h_out;
  wire  clk_q_out;
  wire  rst_core;
  wire  rst_h;
  wire  rst_q;
  wire  h_tick;
  wire  q_tick;

  rbt_clock_gen dut (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .rst_h_n    (rst_h_n),
    .rst_q_n    (rst_q_n),
    .clk_root   (clk_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .clk_h_out  (clk_h_out),
    .clk_q_out  (clk_q_out),
    .rst_core   (rst_core),
    .rst_h      (rst_h),
    .rst_q      (rst_q),
    .h_tick     (h_tick),
    .q_tick     (q_tick)
  );

  // CLOCKS
  realtime core_rise = -1.0;
  realtime scan_rise = -1.0;
  int unsigned seed = 1;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  initial begin
    #(CORE_PERIOD * ($urandom_range(999) / 1000.0));
    forever begin
      core_rise = $realtime;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(SCAN_PERIOD * ($urandom_range(999) / 1000.0));
    forever begin
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // MONITOR STATE
  int errors = 0;
  bit func_check = 1'b0;                         // functional checks armed
  bit shift_check = 1'b0;
  int core_edge = 0;
  int last_h = -1;
  int last_q = -1;
  bit s_h_tick;                                  // values sampled just before a core edge
  bit s_q_tick;
  bit s_rst_core;
  bit s_rst_h;
  bit s_rst_q;
  bit root_rose;
  bit h_rose;
  bit q_rose;
  bit h_out_rose;
  bit q_out_rose;
  int scan_edges = 0;

  bit core_seen;                                 // reset observed since the trial began
  bit h_seen;
  bit q_seen;
  bit h_in_core;                                 // an h or q edge took its reset during a core reset
  bit q_in_core;
  bit h_pending;                                 // a release whose hold is still to be checked
  bit q_pending;
  int h_release_edge = 0;                        // core edge after which the synchronized pin is released
  int q_release_edge = 0;
  int h_after = 0;                               // reset edges after every release
  int q_after = 0;
  bit h_prev_rst = 1'b0;
  bit q_prev_rst = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0.1f ps seed %0d: %s", $realtime, seed, what);
  endtask

  function automatic realtime source_rise();
    return scan_mode ? scan_rise : core_rise;
  endfunction

  // EDGE ALIGNMENT
  always @(posedge clk_core) begin
    s_h_tick = h_tick;
    s_q_tick = q_tick;
    s_rst_core = rst_core;
    s_rst_h = rst_h;
    s_rst_q = rst_q;
    core_edge++;
    if (func_check && rst_core) core_seen = 1'b1;
    if (func_check && rst_h) h_seen = 1'b1;
    if (func_check && rst_q) q_seen = 1'b1;
  end

  always @(posedge scan_clk) begin
    scan_edges++;
  end

  always @(posedge clk_root) begin
    if ((func_check || shift_check) && $realtime != source_rise()) fail("clk_root rose off a source edge");
    root_rose = 1'b1;
  end

  always @(posedge clk_h) begin
    if ((func_check || shift_check) && $realtime != source_rise()) fail("clk_h rose off a source edge");
    h_rose = 1'b1;
  end

  always @(posedge clk_q) begin
    if ((func_check || shift_check) && $realtime != source_rise()) fail("clk_q rose off a source edge");
    q_rose = 1'b1;
  end

  always @(posedge clk_h_out) begin
    if ((func_check || shift_check) && $realtime != source_rise()) fail("clk_h_out rose off a source edge");
    h_out_rose = 1'b1;
  end

  always @(posedge clk_q_out) begin
    if ((func_check || shift_check) && $realtime != source_rise()) fail("clk_q_out rose off a source edge");
    q_out_rose = 1'b1;
  end

  // SAMPLING RACE
  // A flop on a divided clock must take the value that a root-clock flop held before their common edge, as
  // the synchronous crossings of the design expect from the simulator too.
  int root_count = 0;
  int h_sample = 0;
  int q_sample = 0;

  always_ff @(posedge clk_root) root_count <= root_count + 1;
  always_ff @(posedge clk_h) h_sample <= root_count;
  always_ff @(posedge clk_q) q_sample <= root_count;

  // FUNCTIONAL CHECKS, once a core cycle, for the edge that opened it
  always @(negedge clk_core) begin
    if (func_check) begin
      if (!root_rose) fail("core edge missing on clk_root");
      if (h_rose != s_h_tick) fail($sformatf("h_tick %0b but clk_h edge %0b", s_h_tick, h_rose));
      if (q_rose != s_q_tick) fail($sformatf("q_tick %0b but clk_q edge %0b", s_q_tick, q_rose));
      if (q_rose && !h_rose) fail("clk_q edge without a clk_h edge");
      if (h_rose && h_sample != root_count - 1) fail("clk_h flop took the root flop's new value");
      if (q_rose && q_sample != root_count - 1) fail("clk_q flop took the root flop's new value");
      if (s_rst_core) begin
        if (!h_rose || !q_rose) fail("divided clocks not at the core rate during a core reset");
        if (h_out_rose || q_out_rose) fail("forwarded clock running during a core reset");
      end else begin
        if (h_out_rose != h_rose) fail("clk_h_out differs from clk_h");
        if (q_out_rose != q_rose) fail("clk_q_out differs from clk_q");
      end

      // Division: outside a core reset the slow edges are exactly 2 and 4 core edges apart.
      if (h_rose) begin
        if (!s_rst_core && last_h >= 0 && core_edge - last_h != 2) begin
          fail($sformatf("clk_h edges %0d core edges apart", core_edge - last_h));
        end
        last_h = core_edge;
      end
      if (q_rose) begin
        if (!s_rst_core && last_q >= 0 && core_edge - last_q != 4) begin
          fail($sformatf("clk_q edges %0d core edges apart", core_edge - last_q));
        end
        last_q = core_edge;
      end

      // Domain resets: count the slow edges that take the reset after every source is released.
      if (h_rose) begin
        if (s_rst_h && s_rst_core) h_in_core = 1'b1;
        if (s_rst_h && !s_rst_core && core_edge > h_release_edge) h_after++;
        if (!s_rst_h && h_prev_rst && h_pending) begin
          if (h_after < 2) fail($sformatf("rst_h released after %0d clk_h edges", h_after));
          h_pending = 1'b0;
        end
        h_prev_rst = s_rst_h;
      end
      if (q_rose) begin
        if (s_rst_q && s_rst_core) q_in_core = 1'b1;
        if (s_rst_q && !s_rst_core && core_edge > q_release_edge) q_after++;
        if (!s_rst_q && q_prev_rst && q_pending) begin
          if (q_after < 2) fail($sformatf("rst_q released after %0d clk_q edges", q_after));
          q_pending = 1'b0;
        end
        q_prev_rst = s_rst_q;
      end
    end
    if (!scan_mode) begin
      root_rose = 1'b0;
      h_rose = 1'b0;
      q_rose = 1'b0;
      h_out_rose = 1'b0;
      q_out_rose = 1'b0;
    end
  end

  // SHIFT CHECKS, once a scan cycle: every scan edge reaches every clock
  always @(negedge scan_clk) begin
    if (shift_check) begin
      if (!(root_rose && h_rose && q_rose && h_out_rose && q_out_rose)) begin
        fail($sformatf("scan edge reached root %0b h %0b q %0b h_out %0b q_out %0b",
                       root_rose, h_rose, q_rose, h_out_rose, q_out_rose));
      end
    end
    if (scan_mode) begin
      root_rose = 1'b0;
      h_rose = 1'b0;
      q_rose = 1'b0;
      h_out_rose = 1'b0;
      q_out_rose = 1'b0;
    end
  end

  // STIMULUS
  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic random_offset();
    idle_cycles($urandom_range(7));
    #(CORE_PERIOD * ($urandom_range(999) / 1000.0));
  endtask

  // Hold a pin low for exactly its minimum length, starting at the present time.
  task automatic pulse_core(input realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    h_pending = 1'b1;
    q_pending = 1'b1;
    h_after = 0;
    q_after = 0;
    h_prev_rst = 1'b0;
    q_prev_rst = 1'b0;
    h_release_edge = (core_edge + 2 > h_release_edge) ? core_edge + 2 : h_release_edge;
    q_release_edge = (core_edge + 2 > q_release_edge) ? core_edge + 2 : q_release_edge;
  endtask

  task automatic pulse_h(input realtime length);
    rst_h_n = 1'b0;
    #(length);
    rst_h_n = 1'b1;
    h_pending = 1'b1;
    h_after = 0;
    h_prev_rst = 1'b0;
    h_release_edge = core_edge + 2;
  endtask

  task automatic pulse_q(input realtime length);
    rst_q_n = 1'b0;
    #(length);
    rst_q_n = 1'b1;
    q_pending = 1'b1;
    q_after = 0;
    q_prev_rst = 1'b0;
    q_release_edge = core_edge + 2;
  endtask

  task automatic begin_trial();
    core_seen = 1'b0;
    h_seen = 1'b0;
    q_seen = 1'b0;
    h_in_core = 1'b0;
    q_in_core = 1'b0;
  endtask

  // After the last release: every reset low in time, every expected reset seen and held long enough.
  task automatic end_trial(input string name, input bit want_core, input bit want_h, input bit want_q);
    idle_cycles(CORE_DONE);
    if (rst_core) fail({name, ": rst_core still asserted"});
    idle_cycles(H_DONE - CORE_DONE);
    if (rst_h) fail({name, ": rst_h still asserted"});
    idle_cycles(Q_DONE - H_DONE);
    if (rst_q) fail({name, ": rst_q still asserted"});
    idle_cycles(4);
    if (core_seen != want_core) fail($sformatf("%s: rst_core seen %0b", name, core_seen));
    if (h_seen != want_h) fail($sformatf("%s: rst_h seen %0b", name, h_seen));
    if (q_seen != want_q) fail($sformatf("%s: rst_q seen %0b", name, q_seen));
    if (h_pending || q_pending) fail({name, ": a domain reset hold was never checked"});
    if (want_core && !(h_in_core && q_in_core)) fail({name, ": h or q flops took no reset during the core reset"});
  endtask

  task automatic trial_core();
    begin_trial();
    random_offset();
    pulse_core(CORE_MIN * CORE_PERIOD);
    end_trial("core alone", 1'b1, 1'b1, 1'b1);
  endtask

  task automatic trial_h();
    begin_trial();
    random_offset();
    pulse_h(H_MIN * CORE_PERIOD);
    end_trial("h alone", 1'b0, 1'b1, 1'b0);
  endtask

  task automatic trial_q();
    begin_trial();
    random_offset();
    pulse_q(Q_MIN * CORE_PERIOD);
    end_trial("q alone", 1'b0, 1'b0, 1'b1);
  endtask

  // The three pulses start within a few core cycles of each other, in any order.
  task automatic trial_together();
    begin_trial();
    random_offset();
    fork
      begin
        #(CORE_PERIOD * $urandom_range(12000) / 1000.0);
        pulse_core(CORE_MIN * CORE_PERIOD);
      end
      begin
        #(CORE_PERIOD * $urandom_range(12000) / 1000.0);
        pulse_h(H_MIN * CORE_PERIOD);
      end
      begin
        #(CORE_PERIOD * $urandom_range(12000) / 1000.0);
        pulse_q(Q_MIN * CORE_PERIOD);
      end
    join
    end_trial("together", 1'b1, 1'b1, 1'b1);
  endtask

  // A pulse that falls between two rising edges is missed, which is why the minimum lengths are stated.
  task automatic show_short_pulse();
    realtime length;
    length = 0.4 * CORE_PERIOD;
    begin_trial();
    @(posedge clk_core);
    #(0.3 * CORE_PERIOD);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    end_trial("short pulse", 1'b0, 1'b0, 1'b0);
    $display("NOTE rst_core_n low for %0.1f ps between two core edges was not seen; below the minimum of %0d core cycles a pulse is not guaranteed",
             length, CORE_MIN);
  endtask

  task automatic trial_shift();
    int from;
    func_check = 1'b0;
    @(negedge clk_core);
    scan_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    shift_check = 1'b1;
    from = scan_edges;
    repeat (20) @(posedge scan_clk);
    @(negedge scan_clk);
    shift_check = 1'b0;
    if (scan_edges - from != 20) fail("scan clock stopped");
    scan_mode = 1'b0;
  endtask

  // SEQUENCE
  int trials = 0;

  initial begin
    // Random start: the flops power up at random, and the first reset, of a kind that the seed picks, comes
    // at its minimum length. A domain reset that powers up asserted is let run out first, so that a reset
    // alone is not blamed for it.
    idle_cycles(2);
    func_check = 1'b1;
    last_h = -1;
    last_q = -1;
    idle_cycles(16);
    case (seed % 4)
      0: trial_core();
      1: trial_h();
      2: trial_q();
      default: trial_together();
    endcase
    trials++;
    repeat (12) begin
      case ($urandom_range(3))
        0: trial_core();
        1: trial_h();
        2: trial_q();
        default: trial_together();
      endcase
      trials++;
    end
    trial_core();
    trial_h();
    trial_q();
    trials += 3;
    show_short_pulse();
    trial_shift();

    // Back to functional mode: the state after shift is arbitrary until the next core reset.
    idle_cycles(2);
    func_check = 1'b1;
    last_h = -1;
    last_q = -1;
    trial_together();
    trials++;
    idle_cycles(8);
    if (errors == 0) begin
      $display("PASS clock_gen_tb seed %0d: %0d reset trials, %0d core edges", seed, trials, core_edge);
    end else begin
      $display("FAIL clock_gen_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 5000.0);
    $display("FAIL clock_gen_tb seed %0d: watchdog", seed);
    $finish;
  end

endmodule
