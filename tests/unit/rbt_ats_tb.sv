// Unit testbench of the ATS port and the invalidation control.
module rbt_ats_tb;
  import rbt_pkg::*;


  localparam int HALF = 333;                     // ps, half a core period
  localparam logic [3:0] T_TRANSLATION = 4'd1;
  localparam logic [3:0] T_INVALIDATION = 4'd2;

  // CLOCKS AND RESETS
  // clk_q is a gated copy of clk, enabled by q_tick as in the clock generator,
  // and runs at the core rate while rst is asserted.
  logic       clk = 1'b0;
  logic       clk_q = 1'b0;
  logic       rst = 1'b1;
  logic       rst_q = 1'b1;
  logic       q_tick = 1'b1;
  logic [1:0] phase = 2'd3;
  logic       q_reset_pin = 1'b0;
  logic       q_seen = 1'b0;

  always begin
    #HALF;
    clk = 1'b1;
    clk_q = q_tick;
    #HALF;
    clk = 1'b0;
    clk_q = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
    q_tick <= rst | (phase == 2'd2);
    if (rst | q_reset_pin) begin
      rst_q <= 1'b1;
      q_seen <= 1'b0;
    end else if (rst_q & q_tick) begin
      rst_q <= ~q_seen;
      q_seen <= 1'b1;
    end
  end

  // DUT
  logic         ats_req_valid;
  logic         ats_req_ready = 1'b0;
  logic [127:0] ats_req_data;
  logic         ats_rsp_valid = 1'b0;
  logic         ats_rsp_ready;
  logic [127:0] ats_rsp_data = '0;
  logic         ats_up;
  logic         req_valid = 1'b0;
  ats_req_t     req = '0;
  logic         req_ready;
  logic         cpl_valid;
  ats_cpl_t     cpl;
  logic         cpl_ready = 1'b0;
  logic         inv_valid;
  inv_t         inv;
  logic         inv_ready = 1'b0;
  logic         inv_done = 1'b0;
  logic         epoch;
  logic         inv_active;
  inv_t         inv_check;
  logic [1:0]   holds_xlate = '0;
  logic [1:0]   holds_stage = '0;
  logic [1:0]   holds_fmt = '0;
  event_t       events;

  rbt_ats dut (
    .clk           (clk),
    .clk_q         (clk_q),
    .rst           (rst),
    .rst_q         (rst_q),
    .q_tick        (q_tick),
    .scan_en       (1'b0),
    .ats_req_valid (ats_req_valid),
    .ats_req_ready (ats_req_ready),
    .ats_req_data  (ats_req_data),
    .ats_rsp_valid (ats_rsp_valid),
    .ats_rsp_ready (ats_rsp_ready),
    .ats_rsp_data  (ats_rsp_data),
    .ats_up        (ats_up),
    .req_valid     (req_valid),
    .req           (req),
    .req_ready     (req_ready),
    .cpl_valid     (cpl_valid),
    .cpl           (cpl),
    .cpl_ready     (cpl_ready),
    .inv_valid     (inv_valid),
    .inv           (inv),
    .inv_ready     (inv_ready),
    .inv_done      (inv_done),
    .epoch         (epoch),
    .inv_active    (inv_active),
    .inv_check     (inv_check),
    .holds_xlate   (holds_xlate),
    .holds_stage   (holds_stage),
    .holds_fmt     (holds_fmt),
    .events        (events)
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

  // EXPECTED TRAFFIC
  ats_req_t    exp_req[$];
  logic [7:0]  exp_ack[$];
  ats_cpl_t    exp_cpl[$];
  inv_t        exp_inv[$];
  logic [7:0]  exp_inv_tag[$];
  logic [7:0]  acks_seen[$];

  // CONTROLLER MODEL, clk_q
  logic [127:0] rsp_queue[$];
  int           ready_percent = 100;
  int           rsp_sent = 0;
  int           requests_on_port = 0;
  int           acks_on_port = 0;
  logic [7:0]   released_tags[$];
  bit           q_reset_edge = 1'b0;
  bit           settle_edge = 1'b0;

  always @(posedge clk_q) begin
    // port outputs must be quiet after an edge that sampled rst_q, and stay so until the
    // internal invalidation that follows has drained
    if (q_reset_edge) begin
      if (ats_req_valid | ats_rsp_ready | ats_up) begin
        fail("ATS port active in reset");
      end
    end
    if (settle_edge & ~q_reset_edge) begin
      if (ats_req_valid | ats_rsp_ready | ats_up) begin
        fail("ATS port up before the internal invalidation drained");
      end
    end
    q_reset_edge = rst_q;
    settle_edge = settle_model;

    if (ats_rsp_valid & ats_rsp_ready) begin
      void'(rsp_queue.pop_front());
      rsp_sent++;
    end
    if (rsp_queue.size() != 0) begin
      ats_rsp_valid <= 1'b1;
      ats_rsp_data <= rsp_queue[0];
    end else begin
      ats_rsp_valid <= 1'b0;
      ats_rsp_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    if (ats_req_valid & ats_req_ready) begin
      check_request(ats_req_data);
    end
    ats_req_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic check_request(input logic [127:0] data);
    ats_req_t    want;
    logic [7:0]  tag;
    if (data[3:0] == T_TRANSLATION) begin
      requests_on_port++;
      if (exp_req.size() == 0) begin
        fail("unexpected translation request");
        return;
      end
      want = exp_req.pop_front();
      if (data[13:4] != want.tag || data[33:14] != want.pasid || data[78:34] != want.vpn || data[127:79] != '0) begin
        fail($sformatf("request %h, expected tag %h pasid %h vpn %h", data, want.tag, want.pasid, want.vpn));
      end
    end else if (data[3:0] == T_INVALIDATION) begin
      acks_on_port++;
      tag = data[11:4];
      acks_seen.push_back(tag);
      if (data[127:12] != '0) begin
        fail($sformatf("acknowledge with stray bits %h", data));
      end
      if (exp_ack.size() == 0) begin
        fail($sformatf("unexpected acknowledge %h", tag));
        return;
      end
      if (tag != exp_ack[0]) begin
        fail($sformatf("acknowledge %h, expected %h", tag, exp_ack[0]));
      end
      void'(exp_ack.pop_front());
      if (!(tag inside {released_tags})) begin
        fail($sformatf("acknowledge %h before its pieces drained", tag));
      end
    end else begin
      fail($sformatf("request of type %0d", data[3:0]));
    end
  endtask

  // TRANSLATION MODEL, core clock
  ats_req_t req_queue[$];
  int       cpl_percent = 100;
  int       walk_cycles = 6;
  int       drain_cycles = 0;
  bit       inv_stall = 1'b0;
  int       inv_taken = 0;
  int       internal_taken = 0;
  bit       walking = 1'b0;
  bit       draining = 1'b0;
  int       walk_left;
  int       drain_left;
  inv_t     taken;
  logic [7:0] taken_tag;
  bit       taken_internal;
  logic     model_epoch = 1'b0;
  logic [1:0] holds_new;
  bit       late_hold = 1'b0;
  bit       abandon = 1'b0;
  bit       dut_walk = 1'b0;
  bit       late_arm = 1'b0;
  int       late_left = 0;
  logic     late_epoch;
  logic [7:0] late_tag;
  bit       settle_model = 1'b1;
  int       settle_end = 0;

  always @(posedge clk) begin
    // requests
    if (req_valid & req_ready) begin
      exp_req.push_back(req_queue.pop_front());
    end
    if (rst_q & req_ready) begin
      fail("req_ready in q reset");
    end
    if (rst_q & cpl_valid) begin
      fail("cpl_valid in q reset");
    end
    req_valid <= (req_queue.size() != 0);
    if (req_queue.size() != 0) begin
      req <= req_queue[0];
    end

    // completions
    if (cpl_valid & cpl_ready) begin
      if (exp_cpl.size() == 0) begin
        fail("unexpected completion");
      end else if (cpl != exp_cpl[0]) begin
        fail($sformatf("completion %h, expected %h", cpl, exp_cpl[0]));
        void'(exp_cpl.pop_front());
      end else begin
        void'(exp_cpl.pop_front());
      end
    end
    cpl_ready <= ($urandom_range(99) < cpl_percent);

    // epoch flips when the walk ends, by inv_done or by a q reset
    if (!rst) begin
      if (epoch != model_epoch) begin
        fail("epoch out of step");
      end
      if (dut_walk & (inv_done | rst_q)) begin
        model_epoch = ~model_epoch;
        dut_walk = 1'b0;
      end
    end

    // invalidations, one at a time
    inv_done <= 1'b0;
    if (!rst & inv_valid & (walking | draining)) begin
      fail("invalidation offered before the last one finished");
    end
    if (!rst & inv_valid & inv_active) begin
      fail("invalidation offered while the last one is active");
    end
    if (walking | draining | late_arm | (late_left != 0)) begin
      if (!inv_active || inv_check.vpn_first != taken.vpn_first || inv_check.vpn_last != taken.vpn_last
          || inv_check.pasid != taken.pasid || inv_check.any_pasid != taken.any_pasid || inv_check.epoch != taken.epoch) begin
        fail("inv_active or inv_check wrong during an invalidation");
      end
    end
    // a q reset widens the active invalidation to every page
    if (rst_q & inv_active) begin
      taken.vpn_first = '0;
      taken.vpn_last = '1;
      taken.any_pasid = 1'b1;
    end
    // the real walk may stop at a q reset without inv_done
    if (walking & rst_q & abandon) begin
      walking = 1'b0;
      draining = 1'b1;
      drain_left = drain_cycles;
    end
    if (walking) begin
      if (walk_left == 0) begin
        walking = 1'b0;
        draining = 1'b1;
        drain_left = drain_cycles;
        inv_done <= 1'b1;
      end else begin
        walk_left--;
      end
    end else if (draining) begin
      if (drain_left == 0) begin
        draining = 1'b0;
        holds_stage[taken.epoch] <= 1'b0;
        if (taken_internal & ~rst_q) begin
          settle_model = 1'b0;
          settle_end = cycle;
        end
        if (!late_hold) begin
          released_tags.push_back(taken_tag);
        end
      end else begin
        drain_left--;
      end
    end
    // a piece whose hold flag shows up one cycle after the flip
    if (late_left != 0) begin
      late_left--;
      if (late_left == 0) begin
        holds_fmt <= '0;
        released_tags.push_back(late_tag);
      end
    end
    if (late_arm) begin
      late_arm = 1'b0;
      holds_fmt[late_epoch] <= 1'b1;
      late_left = 5;
    end
    if (inv_done & late_hold) begin
      late_arm = 1'b1;
      late_epoch = taken.epoch;
      late_tag = taken_tag;
    end

    if (rst_q) begin
      settle_model = 1'b1;
    end
    if (inv_valid & inv_ready) begin
      take_invalidation();
    end
    inv_ready <= ~inv_stall;
    holds_new = '0;
    holds_new[model_epoch] = 1'($urandom_range(1));
    holds_xlate <= holds_new;
  end

  task automatic take_invalidation();
    inv_t want;
    inv_taken++;
    dut_walk = 1'b1;
    taken = inv;
    walking = 1'b1;
    walk_left = walk_cycles;
    holds_stage[inv.epoch] <= 1'b1;
    if (inv.epoch != model_epoch) begin
      fail("invalidation carries another epoch");
    end
    if (exp_inv.size() == 0) begin
      fail("unexpected invalidation");
      return;
    end
    want = exp_inv.pop_front();
    taken_tag = exp_inv_tag.pop_front();
    want.epoch = model_epoch;
    taken_internal = want.keep_waiting;
    if (want.keep_waiting) begin
      internal_taken++;
    end
    if (inv != want) begin
      fail($sformatf("invalidation %h, expected %h", inv, want));
    end
  endtask

  // EVENT COUNTS
  int ev_requests = 0;
  int ev_acks = 0;
  int ev_bad = 0;

  always @(posedge clk) begin
    if (!rst & events.ats_request) begin
      ev_requests++;
    end
    if (!rst & events.invalidation) begin
      ev_acks++;
    end
    if (!rst & events.bad_message) begin
      ev_bad++;
    end
    if (!rst && (events.write | events.region_fault | (|events.hit) | (|events.miss) | events.ats_fault
        | events.stale_completion | events.cancel_stage | events.cancel_fmt | events.host_drop | events.host_write)) begin
      fail("event that the ATS unit does not own");
    end
  end

  // MESSAGES
  function automatic logic [127:0] completion(input ats_cpl_t c);
    logic [127:0] m;
    m = {$urandom, $urandom, $urandom, $urandom};
    m[3:0] = T_TRANSLATION;
    m[13:4] = c.tag;
    m[14] = c.fault;
    m[55:16] = c.ppn;
    return m;
  endfunction

  function automatic logic [127:0] invalidation(input logic [7:0] tag, input logic [PASID_W-1:0] pasid,
                                                input logic any, input logic [VPN_W-1:0] vpn, input logic [5:0] size);
    logic [127:0] m;
    m = {$urandom, $urandom, $urandom, $urandom};
    m[3:0] = T_INVALIDATION;
    m[11:4] = tag;
    m[31:12] = pasid;
    m[32] = any;
    m[77:33] = vpn;
    m[83:78] = size;
    return m;
  endfunction

  function automatic inv_t range_of(input logic [PASID_W-1:0] pasid, input logic any, input logic [VPN_W-1:0] vpn,
                                    input logic [5:0] size);
    inv_t r;
    logic [VPN_W-1:0] mask;
    for (int i = 0; i < VPN_W; i++) begin
      mask[i] = (i < size);
    end
    r = '0;
    r.vpn_first = vpn & ~mask;
    r.vpn_last = vpn | mask;
    r.pasid = pasid;
    r.any_pasid = any;
    return r;
  endfunction

  function automatic inv_t everything();
    inv_t r;
    r = '0;
    r.vpn_last = '1;
    r.any_pasid = 1'b1;
    r.keep_waiting = 1'b1;
    return r;
  endfunction

  // STIMULUS HELPERS
  int next_tag = 1;

  task automatic send_completion();
    ats_cpl_t c;
    c.tag = 10'($urandom);
    c.fault = 1'($urandom);
    c.ppn = {8'($urandom), $urandom};
    exp_cpl.push_back(c);
    rsp_queue.push_back(completion(c));
  endtask

  task automatic send_request();
    ats_req_t r;
    r.tag = 10'($urandom);
    r.pasid = 20'($urandom);
    r.vpn = {13'($urandom), $urandom};
    req_queue.push_back(r);
  endtask

  task automatic send_invalidation(input logic [5:0] size, input bit expect_ack);
    logic [7:0]         tag;
    logic [PASID_W-1:0] pasid;
    logic               any;
    logic [VPN_W-1:0]   vpn;
    tag = 8'(next_tag);
    next_tag++;
    pasid = 20'($urandom);
    any = 1'($urandom);
    vpn = {13'($urandom), $urandom};
    rsp_queue.push_back(invalidation(tag, pasid, any, vpn, size));
    exp_inv.push_back(range_of(pasid, any, vpn, size));
    exp_inv_tag.push_back(tag);
    if (expect_ack) begin
      exp_ack.push_back(tag);
    end
  endtask

  task automatic send_bad(input logic [3:0] kind);
    logic [127:0] m;
    m = {$urandom, $urandom, $urandom, $urandom};
    m[3:0] = kind;
    rsp_queue.push_back(m);
  endtask

  task automatic expect_internal();
    exp_inv.push_back(everything());
    exp_inv_tag.push_back(8'h00);
  endtask

  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while ((rsp_queue.size() != 0 || req_queue.size() != 0 || exp_req.size() != 0 || exp_cpl.size() != 0
            || exp_ack.size() != 0 || exp_inv.size() != 0 || walking || draining || late_arm || late_left != 0
            || inv_valid || inv_active
            || req_valid) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n == limit) begin
      fail($sformatf("traffic did not drain: rsp %0d req %0d exp_req %0d exp_cpl %0d exp_ack %0d exp_inv %0d",
                     rsp_queue.size(), req_queue.size(), exp_req.size(), exp_cpl.size(), exp_ack.size(), exp_inv.size()));
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic pulse_q_reset(input int cycles);
    @(posedge clk);
    q_reset_pin <= 1'b1;
    repeat (cycles) @(posedge clk);
    q_reset_pin <= 1'b0;
  endtask

  // TESTS
  int acks_before;
  int t0;

  initial begin
    // core reset, then the internal invalidation of everything
    expect_internal();
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    wait (rst_q == 1'b0);
    wait_quiet(400);
    if (internal_taken != 1) begin
      fail("no internal invalidation after the core reset");
    end
    if (!ats_up) begin
      fail("ats_up low after reset");
    end
    $display("NOTE reset and internal invalidation done at cycle %0d", cycle);

    // message decode and encode
    ready_percent = 60;
    cpl_percent = 60;
    for (int i = 0; i < 40; i++) begin
      send_completion();
      send_request();
    end
    wait_quiet(4000);
    $display("NOTE decode and encode done at cycle %0d", cycle);

    // ranges and acknowledge order
    send_invalidation(6'd0, 1'b1);
    send_invalidation(6'd3, 1'b1);
    send_invalidation(6'd12, 1'b1);
    send_invalidation(6'd44, 1'b1);
    send_invalidation(6'd45, 1'b1);
    send_invalidation(6'd63, 1'b1);
    wait_quiet(4000);
    $display("NOTE ranges done at cycle %0d", cycle);

    // completions pass a stalled invalidation
    inv_stall = 1'b1;
    send_invalidation(6'd2, 1'b1);
    send_invalidation(6'd5, 1'b1);
    for (int i = 0; i < 6; i++) begin
      send_completion();
    end
    t0 = 0;
    while (exp_cpl.size() != 0 && t0 < 500) begin
      @(posedge clk);
      t0++;
    end
    if (exp_cpl.size() != 0) begin
      fail("completions held behind a stalled invalidation");
    end
    if (exp_inv.size() != 2) begin
      fail("stalled invalidation was taken");
    end
    inv_stall = 1'b0;
    wait_quiet(2000);
    $display("NOTE queue split done at cycle %0d", cycle);

    // epoch flip and drain wait, with new-epoch holds toggling
    drain_cycles = 60;
    walk_cycles = 20;
    send_invalidation(6'd9, 1'b1);
    send_invalidation(6'd0, 1'b1);
    wait_quiet(2000);
    drain_cycles = 0;
    walk_cycles = 6;
    late_hold = 1'b1;
    send_invalidation(6'd0, 1'b1);
    send_invalidation(6'd20, 1'b1);
    wait_quiet(2000);
    late_hold = 1'b0;
    $display("NOTE drain wait done at cycle %0d", cycle);

    // acknowledges are not starved by a stream of requests
    ready_percent = 40;
    for (int i = 0; i < 60; i++) begin
      send_request();
    end
    send_invalidation(6'd1, 1'b1);
    send_invalidation(6'd7, 1'b1);
    send_invalidation(6'd0, 1'b1);
    t0 = 0;
    while (exp_ack.size() != 0 && t0 < 1000) begin
      @(posedge clk);
      t0++;
    end
    if (req_queue.size() == 0 && exp_req.size() == 0) begin
      fail("request stream ended before the acknowledges, starvation not tested");
    end
    wait_quiet(6000);
    ready_percent = 80;
    $display("NOTE acknowledge with requests done at cycle %0d", cycle);

    // unexpected messages are dropped and counted
    send_bad(4'd0);
    send_completion();
    send_bad(4'd3);
    send_invalidation(6'd4, 1'b1);
    send_bad(4'd15);
    send_completion();
    send_bad(4'd7);
    wait_quiet(2000);
    if (ev_bad != 4) begin
      fail($sformatf("%0d unexpected messages counted, expected 4", ev_bad));
    end
    $display("NOTE unexpected messages done at cycle %0d", cycle);

    // completions held by xlate fill the queue without loss
    cpl_percent = 0;
    for (int i = 0; i < 12; i++) begin
      send_completion();
    end
    repeat (200) @(posedge clk);
    cpl_percent = 100;
    wait_quiet(2000);
    cpl_percent = 80;
    $display("NOTE completion backpressure done at cycle %0d", cycle);

    // q reset while the walk runs: no acknowledge, then the internal
    // invalidation ahead of one queued just after the reset, at each q phase
    for (int k = 0; k < 8; k++) begin
      abandon = k[2];
      walk_cycles = 40;
      drain_cycles = 10 + k;
      acks_before = acks_on_port;
      send_invalidation(6'd6, 1'b0);
      send_invalidation(6'd8, 1'b0);
      wait (walking == 1'b1);
      repeat (5) @(posedge clk);
      void'(exp_inv.pop_front());
      void'(exp_inv_tag.pop_front());
      expect_internal();
      pulse_q_reset(16);
      wait (rst_q == 1'b0);
      wait (ats_rsp_ready == 1'b1);
      send_invalidation(6'd0, 1'b1);
      wait (walking == 1'b0);
      walk_cycles = 6;
      wait_quiet(2000);
      drain_cycles = 0;
      if (acks_on_port != acks_before + 1) begin
        fail("acknowledge sent for an invalidation cut by a q reset");
      end
    end
    abandon = 1'b0;
    if (internal_taken != 9) begin
      fail("no internal invalidation after a q reset");
    end
    $display("NOTE q reset during a walk done at cycle %0d", cycle);

    // q reset with requests, acknowledges and a completion stuck in the block,
    // and an invalidation that xlate has not taken
    ready_percent = 0;
    cpl_percent = 0;
    for (int i = 0; i < 4; i++) begin
      send_request();
    end
    send_invalidation(6'd2, 1'b1);
    send_invalidation(6'd3, 1'b1);
    send_completion();
    send_completion();
    while (exp_inv.size() != 0 || walking || draining || inv_active || req_queue.size() != 0) begin
      @(posedge clk);
    end
    inv_stall = 1'b1;
    send_invalidation(6'd2, 1'b0);
    wait (inv_valid == 1'b1);
    repeat (20) @(posedge clk);
    exp_req.delete();
    exp_ack.delete();
    exp_inv.delete();
    exp_inv_tag.delete();
    exp_cpl.delete();
    expect_internal();
    pulse_q_reset(16);
    inv_stall = 1'b0;
    ready_percent = 80;
    wait (rst_q == 1'b0);
    cpl_percent = 80;
    wait_quiet(2000);
    if (internal_taken != 10) begin
      fail("no internal invalidation after the last q reset");
    end
    $display("NOTE q reset with waiting traffic done at cycle %0d", cycle);

    // the port stays down until the internal invalidation has drained, and requests
    // and responses offered meanwhile wait
    for (int k = 0; k < 4; k++) begin
      int up_at;
      ready_percent = 80;
      cpl_percent = 80;
      walk_cycles = 30;
      drain_cycles = 60 + 10 * k;
      if (k[0]) begin
        send_invalidation(6'd5, 1'b0);
        wait (walking == 1'b1);
        repeat (3) @(posedge clk);
      end
      expect_internal();
      pulse_q_reset(16);
      for (int i = 0; i < 5; i++) begin
        send_request();
      end
      wait (rst_q == 1'b0);
      repeat (4 * k) @(posedge clk);
      send_completion();
      send_invalidation(6'd1, 1'b1);
      wait (ats_up == 1'b1);
      up_at = cycle;
      if (settle_model) begin
        fail("ats_up rose before the internal invalidation drained");
      end else if (up_at - settle_end > 16) begin
        fail($sformatf("ats_up rose %0d cycles after the drain", up_at - settle_end));
      end
      walk_cycles = 6;
      wait_quiet(3000);
      drain_cycles = 0;
    end
    if (internal_taken != 14) begin
      fail($sformatf("%0d internal invalidations, expected 14", internal_taken));
    end
    $display("NOTE port held down until the internal invalidation drained, at cycle %0d", cycle);

    // traffic works after the resets
    for (int i = 0; i < 10; i++) begin
      send_completion();
      send_request();
    end
    send_invalidation(6'd1, 1'b1);
    wait_quiet(2000);

    // event totals
    repeat (20) @(posedge clk);
    if (ev_requests != requests_on_port) begin
      fail($sformatf("%0d request events for %0d requests", ev_requests, requests_on_port));
    end
    if (ev_acks != acks_on_port) begin
      fail($sformatf("%0d invalidation events for %0d acknowledges", ev_acks, acks_on_port));
    end
    $display("NOTE %0d requests, %0d acknowledges, %0d invalidations taken, %0d internal",
             requests_on_port, acks_on_port, inv_taken, internal_taken);
    if (errors == 0) begin
      $display("PASS rbt_ats_tb");
    end else begin
      $display("FAIL rbt_ats_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL rbt_ats_tb: timeout");
    $finish;
  end

endmodule
