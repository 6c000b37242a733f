`timescale 1ns/1ps
module rbt_tb;
  import rbt_ref_pkg::*;
  import rbt_cases_pkg::*;

  // REGISTERS
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_INDEX = 12'h020;
  localparam logic [11:0] A_DATA0 = 12'h024;
  localparam logic [11:0] A_CMD = 12'h034;
  localparam logic [11:0] A_WRITES = 12'h040;
  localparam logic [11:0] A_REGION_FAULTS = 12'h044;
  localparam logic [11:0] A_HIT = 12'h048;
  localparam logic [11:0] A_MISS = 12'h04C;
  localparam logic [11:0] A_REQUESTS = 12'h050;
  localparam logic [11:0] A_ATS_FAULTS = 12'h054;
  localparam logic [11:0] A_STALE = 12'h058;
  localparam logic [11:0] A_INVALIDATIONS = 12'h05C;
  localparam logic [11:0] A_BAD = 12'h060;
  localparam logic [11:0] A_CANCELLED = 12'h064;
  localparam logic [11:0] A_HOST_DROPS = 12'h068;
  localparam logic [11:0] A_HOST_WRITES = 12'h06C;

  // CLOCKS
  real period_ns;
  realtime high_time;
  realtime low_time;
  logic clk_core;
  logic scan_clk;

  initial begin
    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_time;
    clk_core = 0;
    forever begin
      #(low_time);
      core_rise_time = $realtime;
      clk_core = 1;
      #(high_time);
      clk_core = 0;
    end
  end

  initial begin
    scan_clk = 0;
    forever #5 scan_clk = ~scan_clk;
  end

  always @(posedge clk_core) cyc = cyc + 1;

  // DESIGN
  logic rst_core_n;
  logic rst_h_n;
  logic rst_q_n;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic clk_h_out;
  logic clk_q_out;
  logic rx_valid;
  logic rx_ready;
  logic rx_sop;
  logic rx_eop;
  logic [511:0] rx_data;
  logic [31:0] rx_key;
  logic [63:0] rx_va;
  logic [12:0] rx_len;
  logic [19:0] rx_pasid;
  logic host_valid;
  logic host_sop;
  logic host_eop;
  logic [51:7] host_addr;
  logic [127:0] host_be;
  logic [1023:0] host_data;
  logic host_credit;
  logic host_up;
  logic ats_req_valid;
  logic ats_req_ready;
  logic [127:0] ats_req_data;
  logic ats_rsp_valid;
  logic ats_rsp_ready;
  logic [127:0] ats_rsp_data;
  logic ats_up;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_irq;

  rbt dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_h_out     (clk_h_out),
    .clk_q_out     (clk_q_out),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_data       (rx_data),
    .rx_key        (rx_key),
    .rx_va         (rx_va),
    .rx_len        (rx_len),
    .rx_pasid      (rx_pasid),
    .host_valid    (host_valid),
    .host_sop      (host_sop),
    .host_eop      (host_eop),
    .host_addr     (host_addr),
    .host_be       (host_be),
    .host_data     (host_data),
    .host_credit   (host_credit),
    .host_up       (host_up),
    .ats_req_valid (ats_req_valid),
    .ats_req_ready (ats_req_ready),
    .ats_req_data  (ats_req_data),
    .ats_rsp_valid (ats_rsp_valid),
    .ats_rsp_ready (ats_rsp_ready),
    .ats_rsp_data  (ats_rsp_data),
    .ats_up        (ats_up),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_irq      (axil_irq)
  );

  // AGENTS
  rbt_rx_agent u_rx (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ats_up     (ats_up),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_sop     (rx_sop),
    .rx_eop     (rx_eop),
    .rx_data    (rx_data),
    .rx_key     (rx_key),
    .rx_va      (rx_va),
    .rx_len     (rx_len),
    .rx_pasid   (rx_pasid)
  );

  rbt_host_agent u_host (
    .clk_core    (clk_core),
    .clk_h_out   (clk_h_out),
    .host_valid  (host_valid),
    .host_sop    (host_sop),
    .host_eop    (host_eop),
    .host_addr   (host_addr),
    .host_be     (host_be),
    .host_data   (host_data),
    .host_credit (host_credit),
    .host_up     (host_up)
  );

  rbt_ats_agent u_ats (
    .clk_core      (clk_core),
    .clk_q_out     (clk_q_out),
    .ats_req_valid (ats_req_valid),
    .ats_req_ready (ats_req_ready),
    .ats_req_data  (ats_req_data),
    .ats_rsp_valid (ats_rsp_valid),
    .ats_rsp_ready (ats_rsp_ready),
    .ats_rsp_data  (ats_rsp_data),
    .ats_up        (ats_up)
  );

  rbt_axil_agent u_axil (
    .clk_core     (clk_core),
    .clk_h_out    (clk_h_out),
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
    .host_up      (host_up)
  );

  rbt_tb_monitor u_monitor (
    .clk_core      (clk_core),
    .clk_h_out     (clk_h_out),
    .clk_q_out     (clk_q_out),
    .rst_core_n    (rst_core_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .rx_ready      (rx_ready),
    .host_valid    (host_valid),
    .host_up       (host_up),
    .ats_req_valid (ats_req_valid),
    .ats_rsp_ready (ats_rsp_ready),
    .ats_up        (ats_up),
    .axil_awready  (axil_awready),
    .axil_wready   (axil_wready),
    .axil_arready  (axil_arready),
    .axil_bvalid   (axil_bvalid),
    .axil_rvalid   (axil_rvalid)
  );

  // END OF RUN
  longint watchdog;
  bit finished;

  initial begin
    watchdog = 200000;
    finished = 0;
  end

  always @(negedge clk_core) begin
    #0.003;
    if (!finished && !failed && cyc > watchdog) fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog));
    if (!finished && failed) begin
      finished = 1;
      $display("BENCH FAIL %s: %s", test_name, fail_msg);
      $error("%s", fail_msg);
      $finish;
    end
  end

  // STEPS
  task automatic step();
    @(negedge clk_core);
    #0.002;
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  function automatic longint next_q_edge(longint at_least);
    longint edge_index;
    edge_index = last_q_edge_seen;
    while (edge_index < at_least) edge_index += 4;
    return edge_index;
  endfunction

  function automatic bit is_h_edge(longint edge_index);
    return ((edge_index - last_h_edge_seen) % 2) == 0;
  endfunction

  // CONTROL REGISTERS
  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int id;
    int count;
    id = axi_write(addr, data, strb);
    count = 0;
    while (!ax_done.exists(id)) begin
      step();
      count++;
      if (count > 4000) begin
        fail($sformatf("AXI write to %03h not answered", addr));
        return;
      end
    end
    if (ax_lost.exists(id)) fail($sformatf("AXI write to %03h lost", addr));
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    int count;
    id = axi_read(addr);
    count = 0;
    data = 0;
    while (!ax_done.exists(id)) begin
      step();
      count++;
      if (count > 4000) begin
        fail($sformatf("AXI read of %03h not answered", addr));
        return;
      end
    end
    if (ax_lost.exists(id)) fail($sformatf("AXI read of %03h lost", addr));
    else data = ax_rdata[id];
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, want, mask));
  endtask

  task automatic wait_row_idle();
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      csr_read(A_STATUS, status);
      count++;
      if (count > 200) begin
        fail("STATUS bit 0 (region busy) never cleared");
        return;
      end
    end while (status[0]);
  endtask

  task automatic region_write(int index, logic [127:0] row);
    for (int k = 0; k < 4; k++) csr_write(A_DATA0 + 12'(4 * k), row[32*k +: 32]);
    csr_write(A_INDEX, 32'(index));
    csr_write(A_CMD, 32'd1);
    wait_row_idle();
    region_row[index] = row;
  endtask

  task automatic region_read(int index, output logic [127:0] row);
    logic [31:0] data;
    csr_write(A_INDEX, 32'(index));
    csr_write(A_CMD, 32'd2);
    wait_row_idle();
    for (int k = 0; k < 4; k++) begin
      csr_read(A_DATA0 + 12'(4 * k), data);
      row[32*k +: 32] = data;
    end
  endtask

  // COUNTERS
  typedef struct {
    logic [31:0] writes;
    logic [31:0] region_faults;
    logic [31:0] hit;
    logic [31:0] miss;
    logic [31:0] requests;
    logic [31:0] ats_faults;
    logic [31:0] stale;
    logic [31:0] invalidations;
    logic [31:0] bad;
    logic [31:0] cancelled;
    logic [31:0] host_drops;
    logic [31:0] host_writes;
  } counters_t;

  task automatic read_counters(output counters_t c);
    csr_read(A_WRITES, c.writes);
    csr_read(A_REGION_FAULTS, c.region_faults);
    csr_read(A_HIT, c.hit);
    csr_read(A_MISS, c.miss);
    csr_read(A_REQUESTS, c.requests);
    csr_read(A_ATS_FAULTS, c.ats_faults);
    csr_read(A_STALE, c.stale);
    csr_read(A_INVALIDATIONS, c.invalidations);
    csr_read(A_BAD, c.bad);
    csr_read(A_CANCELLED, c.cancelled);
    csr_read(A_HOST_DROPS, c.host_drops);
    csr_read(A_HOST_WRITES, c.host_writes);
  endtask

  function automatic void expect_count(string name, logic [31:0] seen, int low, int high);
    if (int'(seen) < low || int'(seen) > high) begin
      if (low == high) fail($sformatf("%s reads %0d, expected %0d", name, seen, low));
      else fail($sformatf("%s reads %0d, expected %0d to %0d", name, seen, low, high));
    end
  endfunction

  task automatic check_counters();
    counters_t c;
    read_counters(c);
    expect_count("WRITES", c.writes, e_writes, e_writes);
    expect_count("REGION_FAULTS", c.region_faults, e_region_faults, e_region_faults);
    expect_count("HIT_PIECES + MISS_PIECES", c.hit + c.miss, e_pieces, e_pieces);
    expect_count("ATS_REQUESTS", c.requests, e_requests, e_requests);
    expect_count("ATS_FAULTS", c.ats_faults, e_ats_faults_min, e_ats_faults_max);
    expect_count("STALE_COMPLETIONS", c.stale, e_stale_min, e_stale_max);
    expect_count("INVALIDATIONS", c.invalidations, e_invalidations, e_invalidations);
    expect_count("BAD_MESSAGES", c.bad, e_bad, e_bad);
    expect_count("CANCELLED + HOST_DROPS", c.cancelled + c.host_drops, e_skipped, e_skipped);
    if (e_h_resets == 0) expect_count("HOST_DROPS without an h reset", c.host_drops, 0, 0);
    if (e_cancel_sources == 0) expect_count("CANCELLED without an invalidation, fault or q reset", c.cancelled, 0, 0);
    expect_count("HOST_WRITES", c.host_writes, e_host_writes, e_host_writes + e_host_cut);
    note($sformatf("counters: writes %0d faults %0d hit %0d miss %0d requests %0d ats_faults %0d stale %0d inval %0d bad %0d cancelled %0d drops %0d host_writes %0d",
                   c.writes, c.region_faults, c.hit, c.miss, c.requests, c.ats_faults, c.stale, c.invalidations, c.bad,
                   c.cancelled, c.host_drops, c.host_writes));
  endtask

  // TRAFFIC
  logic [44:0] next_vpn;

  function automatic logic [63:0] va_of(logic [44:0] vpn, int offset);
    logic [56:0] va;
    va = {vpn, 12'(offset)};
    return {{7{va[56]}}, va};
  endfunction

  function automatic logic [44:0] fresh_vpn(int bank = -1);
    logic [44:0] vpn;
    while (bank >= 0 && int'(next_vpn % NBANKS) != bank) next_vpn++;
    vpn = next_vpn;
    next_vpn++;
    return vpn;
  endfunction

  function automatic logic [44:0] fresh_block(int pages);
    logic [44:0] vpn;
    next_vpn = (next_vpn + 45'(pages) - 1) & ~(45'(pages) - 1);
    vpn = next_vpn;
    next_vpn += 45'(pages);
    return vpn;
  endfunction

  function automatic int send(logic [31:0] key, logic [63:0] va, int len, logic [19:0] pasid);
    int id;
    id = new_write(key, va, len, pasid);
    rx_q.push_back(id);
    return id;
  endfunction

  function automatic int send_a(logic [44:0] vpn, int offset, int len);
    return send(KEY_A, va_of(vpn, offset), len, PASID_A);
  endfunction

  function automatic int send_b(logic [44:0] vpn, int offset, int len);
    return send(KEY_B, va_of(vpn, offset), len, PASID_B);
  endfunction

  function automatic page_t page_a(logic [44:0] vpn);
    return page_of(PASID_A, vpn);
  endfunction

  function automatic page_t page_b(logic [44:0] vpn);
    return page_of(PASID_B, vpn);
  endfunction

  function automatic int send_mc(logic [44:0] vpn, int offset, int len);
    return send(KEY_MC, va_of(vpn, offset), len, PASID_MC);
  endfunction

  function automatic page_t page_mc(logic [44:0] vpn);
    return page_of(PASID_MC, vpn);
  endfunction

  task automatic wait_received(int id, int limit = 5000);
    int count;
    count = 0;
    while (!writes[id].received) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("write %0d not taken by the receive port after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_settled(int id, int limit = 20000);
    int count;
    count = 0;
    while (!write_settled(id)) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("write %0d (va %016h, %0d bytes) not delivered after %0d cycles", id, writes[id].va,
                       writes[id].len, limit));
        return;
      end
    end
  endtask

  task automatic wait_all_settled(int ids [$], int limit = 40000);
    foreach (ids[k]) wait_settled(ids[k], limit);
  endtask

  task automatic wait_request(page_t page, longint since, int limit = 4000);
    int count;
    count = 0;
    while (!ats_requested_since(page, since)) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("no ATS request for %s after %0d cycles", page_name(page), limit));
        return;
      end
    end
  endtask

  task automatic wait_inv(int n, int limit = 3000);
    int count;
    count = 0;
    while (!inv_done(n)) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("invalidation %02h not acknowledged after %0d cycles", invs[n].itag, limit));
        return;
      end
    end
  endtask

  // Offer a held invalidation at the next clk_q edge.
  function automatic void ats_send_now(int n);
    foreach (aout[k]) if (aout[k].kind == M_INV && aout[k].index == n) aout[k].due = cyc;
  endfunction

  task automatic wait_completion(page_t page, longint since, int limit = 2000);
    int count;
    count = 0;
    while (ats_completed_at(page, since) < 0) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("no completion for %s taken after %0d cycles", page_name(page), limit));
        return;
      end
    end
  endtask

  task automatic wait_open_requests(int count, int limit = 3000);
    int waited;
    waited = 0;
    while (areqs.size() < count) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d ATS requests open after %0d cycles, expected %0d", areqs.size(), limit, count));
        return;
      end
    end
  endtask

  // One one-beat write to each of 8 new pages per bank, with their requests held, so that every
  // miss entry is waiting.
  task automatic fill_every_entry(output int ids [$], output logic [44:0] base);
    ids.delete();
    base = fresh_block(8 * NBANKS);
    ats_hold = 1;
    for (int k = 0; k < 8 * NBANKS; k++) ids.push_back(send_a(base + 45'(k), 12'h080, 64));
    wait_open_requests(8 * NBANKS);
    ats_hold = 0;
    cycles(20);
  endtask

  function automatic bit traffic_busy();
    return rx_q.size() > 0 || rx_busy || pending_strict() > 0 || areqs.size() > 0 || aout.size() > 0 || fab_open;
  endfunction

  task automatic wait_quiet(int limit = 40000, int quiet = 200);
    int count;
    longint since;
    count = 0;
    since = cyc;
    forever begin
      step();
      count++;
      if (traffic_busy()) since = cyc;
      if (fab_last_beat > since) since = fab_last_beat;
      if (ats_last_activity > since) since = ats_last_activity;
      if (cyc - since >= quiet) break;
      if (count > limit) begin
        fail($sformatf("traffic not quiet after %0d cycles: %0d writes queued, %0d pieces pending, %0d ATS requests open",
                       limit, rx_q.size(), pending_strict(), areqs.size()));
        return;
      end
    end
  endtask

  // Pieces that may be cancelled are taken as cancelled once nothing has moved for a while.
  task automatic settle(int quiet = 120);
    wait_quiet(40000, quiet);
    resolve_pending();
  endtask

  task automatic settle_and_check();
    wait_quiet();
    resolve_pending();
    check_counters();
  endtask

  task automatic prefill(logic [44:0] vpns [$], bit both = 0);
    int ids [$];
    foreach (vpns[k]) begin
      ids.push_back(send_a(vpns[k], 12'h040, 64));
      if (both) ids.push_back(send_b(vpns[k], 12'h040, 64));
    end
    wait_all_settled(ids);
    foreach (ids[k])
      if (!write_sent(ids[k])) fail($sformatf("prefill write %0d was not delivered", ids[k]));
  endtask

  // Restore the fabric to its normal behaviour, with the credits it owes.
  task automatic fabric_normal();
    fab_hold = 0;
    fab_credit_cap = 64;
    fab_drain_pct = 100;
    fab_drain_max = 0;
    fab_drain_at.delete();
    if (fab_manual) begin
      fab_manual = 0;
      fab_occupancy = 0;
      fab_owed = fab_buffer - block_credits;
      if (fab_owed < 0) fab_owed = 0;
    end
  endtask

  // Leave the block with exactly "keep" credits and the fabric returning none.
  task automatic fabric_starve(logic [44:0] filler_vpn, int keep, bit mc = 0);
    int need;
    int beats;
    int id;
    int ids [$];
    int count;
    fab_manual = 1;
    fab_owed = 0;
    fab_grants = 0;
    cycles(8);
    need = block_credits - keep;
    while (need > 0) begin
      beats = need > 32 ? 32 : need;
      id = mc ? send_mc(filler_vpn, 0, beats * 128) : send_a(filler_vpn, 0, beats * 128);
      ids.push_back(id);
      need -= beats;
    end
    wait_all_settled(ids);
    count = 0;
    while (block_credits != keep) begin
      step();
      count++;
      if (count > 500) begin
        fail($sformatf("block holds %0d credits, expected %0d after the filler", block_credits, keep));
        return;
      end
    end
  endtask

  // RESETS
  task automatic power_on();
    rst_core_n = 0;
    rst_h_n = 0;
    rst_q_n = 0;
    cycles(16);
    rst_core_n = 1;
    rst_h_n = 1;
    rst_q_n = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!(rx_ready_now === 1'b1 && host_up_now === 1'b1 && ats_up_now === 1'b1 && fab_up)) begin
      step();
      count++;
      if (count > 1000) begin
        fail("block not ready 1000 cycles after the reset");
        return;
      end
    end
    wait_row_idle();
  endtask

  task automatic setup_regions();
    region_write(ROW_A, make_row(BASE_A, LENGTH_A, PASID_A, TAG_A, 1, 1, 1));
    region_write(ROW_B, make_row(BASE_A, LENGTH_A, PASID_B, TAG_B, 1, 0, 1));
  endtask

  // Pulse a reset pin low for a number of core cycles from the next edge on.
  task automatic pulse_reset(int which, int length);
    if (which == 0) rst_core_n = 0;
    if (which == 1) rst_h_n = 0;
    if (which == 2) rst_q_n = 0;
    cycles(length);
    if (which == 0) rst_core_n = 1;
    if (which == 1) rst_h_n = 1;
    if (which == 2) rst_q_n = 1;
  endtask

  // WORKLOAD
  function automatic int piece_rate(int ids [$], output int window);
    longint start;
    longint stop;
    int pieces;
    start = writes[ids[0]].rx_edge;
    stop = rx_first_stall >= 0 ? rx_first_stall : writes[ids[ids.size() - 1]].rx_edge + 1;
    pieces = 0;
    foreach (ids[k]) if (writes[ids[k]].rx_edge < stop) pieces += writes[ids[k]].npieces;
    window = int'(stop - start);
    if (verbose) foreach (ids[k]) if (k < 40) note($sformatf("write %0d first beat at %0d", k, writes[ids[k]].rx_edge - start));
    if (stop <= start) return 0;
    return int'(longint'(pieces) * 1000 / (stop - start));
  endfunction

  task automatic wait_rx_beats(longint target, int limit);
    int count;
    count = 0;
    while (rx_beats < target) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("receive port took %0d of %0d beats in %0d cycles", rx_beats, target, limit));
        return;
      end
    end
  endtask

  task automatic test_workload();
    logic [44:0] base;
    logic [44:0] vpns [$];
    int ids [$];
    int all [$];
    longint start_beats;
    longint c0;
    longint c1;
    longint b0;
    longint b1;
    int rx_rate;
    int hit_rate;
    int random_rate;
    int sustained_rate;
    int window;
    int pieces;
    counters_t counts_before;
    counters_t counts_after;
    base = fresh_block(WORKLOAD_BLOCK);
    for (int k = 0; k < WORKLOAD_CACHED; k++) vpns.push_back(base + 45'(k));
    prefill(vpns);
    wait_quiet();
    read_counters(counts_before);

    // sustained 4 KiB writes at random alignment
    for (int k = 0; k < WORKLOAD_WRITES; k++) ids.push_back(send_a(base + 45'(range(0, WORKLOAD_TARGETS - 1)), range(0, 4095), 4096));
    start_beats = rx_beats;
    wait_rx_beats(start_beats + WORKLOAD_WINDOW_FROM * 64, 2000);
    c0 = cyc;
    b0 = rx_beats;
    wait_rx_beats(start_beats + WORKLOAD_WINDOW_TO * 64, 6000);
    c1 = cyc;
    b1 = rx_beats;
    rx_rate = int'((b1 - b0) * 1000 / (c1 - c0));
    wait_all_settled(ids);
    all = ids;

    // lookup rate, page-crossing one-beat writes to cached pages
    wait_quiet();
    ids.delete();
    rx_first_stall = -1;
    rx_armed_beats = 0;
    rx_stall_armed = 1;
    for (int k = 0; k < LOOKUP_WRITES; k++) ids.push_back(send_a(base + 45'(k % WORKLOAD_TARGETS), LOOKUP_OFFSET, LOOKUP_LEN));
    wait_all_settled(ids);
    rx_stall_armed = 0;
    hit_rate = piece_rate(ids, window);
    note($sformatf("lookup window %0d cycles before the first receive stall, %0d pieces per 1000 cycles", window, hit_rate));
    foreach (ids[k]) all.push_back(ids[k]);

    // the same at random cached pages
    wait_quiet();
    ids.delete();
    rx_first_stall = -1;
    rx_armed_beats = 0;
    rx_stall_armed = 1;
    for (int k = 0; k < LOOKUP_WRITES; k++)
      ids.push_back(send_a(base + 45'(range(0, WORKLOAD_TARGETS - 1)), 4096 - range(RANDOM_TAIL_MIN, RANDOM_TAIL_MAX), LOOKUP_LEN));
    wait_all_settled(ids);
    rx_stall_armed = 0;
    random_rate = piece_rate(ids, window);
    note($sformatf("random-page window %0d cycles before the first receive stall, %0d pieces per 1000 cycles", window, random_rate));
    foreach (ids[k]) all.push_back(ids[k]);

    // The same writes sustained. Past the first cycles every piece waits for the host port, so
    // this is the rate of the port and not of the lookup stage.
    wait_quiet();
    ids.delete();
    for (int k = 0; k < SUSTAINED_WRITES; k++) ids.push_back(send_a(base + 45'(k % WORKLOAD_TARGETS), LOOKUP_OFFSET, LOOKUP_LEN));
    wait_all_settled(ids);
    sustained_rate = int'(longint'(2 * (SUSTAINED_TO - SUSTAINED_FROM)) * 1000
                          / (writes[ids[SUSTAINED_TO]].rx_edge - writes[ids[SUSTAINED_FROM]].rx_edge));
    foreach (ids[k]) all.push_back(ids[k]);

    wait_quiet();
    read_counters(counts_after);
    pieces = 0;
    foreach (all[k]) begin
      if (!write_sent(all[k])) fail($sformatf("workload write %0d not delivered", all[k]));
      pieces += writes[all[k]].npieces;
    end
    expect_count("HIT_PIECES during the workload", counts_after.hit - counts_before.hit, pieces, pieces);
    expect_count("MISS_PIECES during the workload", counts_after.miss - counts_before.miss, 0, 0);
    expect_count("ATS_REQUESTS during the workload", counts_after.requests - counts_before.requests, 0, 0);

    $display("FIGURE rx_beats_per_kcycle %0d", rx_rate);
    $display("FIGURE hit_pieces_per_kcycle %0d", hit_rate);
    $display("FIGURE random_page_pieces_per_kcycle %0d", random_rate);
    $display("FIGURE sustained_hit_pieces_per_kcycle %0d", sustained_rate);
    if (rx_rate < 800) fail($sformatf("rx_beats_per_kcycle %0d is below 800", rx_rate));
    if (hit_rate < 2000) fail($sformatf("hit_pieces_per_kcycle %0d is below 2000", hit_rate));
  endtask

  // LATENCY
  task automatic test_latency();
    logic [44:0] base;
    logic [44:0] vpns [$];
    int id;
    int len;
    int offset;
    int latency;
    int worst;
    int count;
    bit phase_seen [2];
    int phase;
    base = fresh_block(LATENCY_BLOCK);
    for (int k = 0; k < LATENCY_PAGES; k++) vpns.push_back(base + 45'(k));
    prefill(vpns);
    wait_quiet();
    worst = 0;
    phase_seen[0] = 0;
    phase_seen[1] = 0;
    count = 0;
    for (int want = 0; want < 2; want++) begin
      for (int m = 0; m < LATENCY_STEPS; m++) begin
        for (int shape = 0; shape < $size(LATENCY_SHAPES); shape++) begin
          len = LATENCY_SHAPES[shape].len;
          offset = LATENCY_SHAPES[shape].offset + LATENCY_STRIDE * m;
          cycles(2);
          while (is_h_edge(cyc + 2) != (want == 0)) step();
          id = send_a(base + 45'(count % LATENCY_ROTATE), offset, len);
          count++;
          wait_settled(id, 2000);
          if (!write_sent(id)) begin
            fail($sformatf("latency write %0d not delivered", id));
            return;
          end
          latency = int'(write_first_visible(id) - writes[id].rx_edge);
          phase = is_h_edge(writes[id].rx_edge) ? 0 : 1;
          phase_seen[phase] = 1;
          note($sformatf("hit latency %0d cycles: first beat on %s edge, va mod 128 = %0d, %0d bytes%s", latency,
                         phase == 0 ? "an h" : "a core-only", offset % 128, len, LATENCY_SHAPES[shape].crossing ? ", page crossing" : ""));
          if (latency > worst) worst = latency;
          cycles(40);
        end
      end
    end
    if (!phase_seen[0] || !phase_seen[1]) fail("latency sweep did not cover both clk_h phases");
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 16) fail($sformatf("hit latency %0d cycles is above 16", worst));
    if (!failed) test_lanes();
  endtask

  // HOST PORT UNDER ONE-PIECE WRITES
  // A write takes at least one core cycle and a piece at least one clk_h cycle, so once the receive
  // port has refused a beat the block holds more than the host port can send, and host_valid must
  // stay high at every clk_h edge while writes are still offered.
  task automatic test_lanes();
    logic [44:0] base;
    logic [44:0] vpns [$];
    int ids [$];
    int bank;
    int len;
    int count;
    int piece_count;
    int window_pieces;
    longint start;
    longint stop;
    int beat_rate;
    int piece_rate;
    counters_t counts_before;
    counters_t counts_after;
    base = fresh_block(LANE_PAGES);
    for (int k = 0; k < LANE_PAGES; k++) vpns.push_back(base + 45'(k));
    prefill(vpns);
    wait_quiet();
    read_counters(counts_before);

    // one-piece writes at random banks, lengths and offsets
    rx_first_stall = -1;
    rx_armed_beats = 0;
    rx_stall_armed = 1;
    for (int k = 0; k < LANE_WRITES; k++) begin
      bank = range(0, NBANKS - 1);
      len = chance(LANE_ONE_BEAT_PCT) ? range(1, 64) : range(65, LANE_LEN_MAX);
      ids.push_back(send_a(base + 45'(NBANKS * range(0, LANE_PAGES / NBANKS - 1) + bank), range(0, 4096 - len), len));
    end

    // queue full at the first refusal
    count = 0;
    while (rx_first_stall < 0) begin
      step();
      count++;
      if (count > LANE_FILL_LIMIT) begin
        fail($sformatf("receive port refused no beat in %0d cycles of back-to-back writes", LANE_FILL_LIMIT));
        return;
      end
    end
    rx_stall_armed = 0;

    // host_valid at every clk_h edge of the window
    port_h_edges = 0;
    port_beats = 0;
    port_first_idle = -1;
    port_watch = 1;
    start = cyc;
    count = 0;
    while (port_h_edges < LANE_WINDOW) begin
      step();
      count++;
      if (port_first_idle >= 0) begin
        port_watch = 0;
        fail($sformatf("host_valid low at the clk_h edge of core edge %0d, clk_h cycle %0d of the window that opened at core edge %0d",
                       port_first_idle, port_h_edges, start));
        return;
      end
      if (count > 4 * LANE_WINDOW) begin
        port_watch = 0;
        fail($sformatf("%0d clk_h edges in %0d core cycles", port_h_edges, count));
        return;
      end
    end
    port_watch = 0;
    stop = cyc;
    if (rx_q.size() == 0) fail("bench: the writes ran out before the window closed");
    note($sformatf("port window: first receive refusal at core edge %0d, window from core edge %0d to %0d, %0d host beats at %0d clk_h edges, %0d writes still queued",
                   rx_first_stall, start, stop, port_beats, port_h_edges, rx_q.size()));

    wait_all_settled(ids);
    wait_quiet();
    read_counters(counts_after);
    piece_count = 0;
    window_pieces = 0;
    foreach (ids[k]) begin
      if (!write_sent(ids[k])) fail($sformatf("one-piece write %0d not delivered", ids[k]));
      if (writes[ids[k]].npieces != 1) fail($sformatf("bench: write %0d made %0d pieces", ids[k], writes[ids[k]].npieces));
      piece_count += writes[ids[k]].npieces;
      if (pieces[writes[ids[k]].piece0].sop_edge > start && pieces[writes[ids[k]].piece0].sop_edge <= stop) window_pieces++;
    end
    expect_count("HIT_PIECES during the one-piece writes", counts_after.hit - counts_before.hit, piece_count, piece_count);
    expect_count("MISS_PIECES during the one-piece writes", counts_after.miss - counts_before.miss, 0, 0);
    beat_rate = int'(port_beats * 1000 / (2 * port_h_edges));
    piece_rate = int'(longint'(window_pieces) * 1000 / (stop - start));
    note($sformatf("port window: %0d pieces started, %0d pieces per 1000 core cycles", window_pieces, piece_rate));
    $display("FIGURE lane_host_beats_per_kcycle %0d", beat_rate);
  endtask

  // MISSES
  task automatic test_miss();
    logic [44:0] v;
    logic [44:0] c;
    logic [44:0] c2;
    logic [44:0] h;
    logic [44:0] p;
    logic [44:0] vpns [$];
    int ids [$];
    int id;
    int a;
    int b;
    int w;
    int bank;
    int requests;
    int offset_low;
    int offset_high;
    longint t0;
    longint t_c;
    longint t_b;
    longint done_at;
    longint c0;
    longint b0;
    int rate;

    // misses, joins and replay order
    ats_lat_min = 40;
    ats_lat_max = 40;
    v = fresh_vpn();
    void'(fresh_vpn());
    t0 = cyc;
    ids.push_back(send_a(v, 12'h100, 512));
    ids.push_back(send_a(v, 12'h300, 200));
    ids.push_back(send_a(v, 12'hF00, 512));
    ids.push_back(send_a(v + 1, 12'h000, 64));
    ids.push_back(send_a(v, 12'h010, 16));
    wait_all_settled(ids);
    requests = 0;
    foreach (req_log_page[k]) if (req_log_edge[k] >= t0 && req_log_page[k] == page_a(v)) requests++;
    if (requests != 1) fail($sformatf("%0d requests for one page whose pieces should have joined", requests));
    t0 = cyc;
    id = send_a(v, 12'h700, 100);
    wait_settled(id);
    if (ats_requested_since(page_a(v), t0)) fail("a filled page missed again");

    ats_lat_min = 4;
    ats_lat_max = 400;
    ids.delete();
    for (int k = 0; k < RANDOM_MISS_PAGES; k++) begin
      v = fresh_vpn();
      void'(fresh_vpn());
      ids.push_back(send_a(v, range(0, 4095), range(1, 4096)));
      if (chance(50)) ids.push_back(send_a(v, range(0, 4095), range(1, 600)));
    end
    wait_all_settled(ids);
    wait_quiet();

    // DR-1: a full bank behind a piece that hits
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    c = fresh_vpn();
    void'(fresh_vpn());
    h = fresh_vpn();
    void'(fresh_vpn());
    c2 = fresh_vpn();
    void'(fresh_vpn());
    vpns.delete();
    vpns.push_back(c);
    vpns.push_back(h);
    vpns.push_back(h + 1);
    vpns.push_back(c2);
    prefill(vpns);
    wait_quiet();
    ats_lat_min = 2000;
    ats_lat_max = 2000;
    bank = int'((c + 1) % NBANKS);
    ids.delete();
    t0 = cyc;
    for (int k = 0; k < 8; k++) begin
      v = fresh_vpn(bank);
      ids.push_back(send_a(v, 12'h080, 64));
      wait_request(page_a(v), t0);
    end
    w = send_a(c, 12'hE00, 1024);
    ids.push_back(w);
    for (int k = 0; k < 4; k++) ids.push_back(send_a(h, range(0, 4095), 4096));
    cycles(300);
    if (ats_requested_since(page_a(c + 1), t0)) fail("a ninth miss entry was used in a full bank");
    wait_all_settled(ids, 8000);
    foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write %0d behind the full bank was not delivered", ids[k]));
    wait_quiet();

    // DR-1: staging full behind seven parked misses, then a write whose second piece misses
    ids.delete();
    for (int k = 0; k < 7; k++) begin
      v = fresh_vpn();
      void'(fresh_vpn());
      ids.push_back(send_a(v, range(1, 4095), 4096));
    end
    ids.push_back(send_a(fresh_vpn(), 12'h000, 3072));
    ids.push_back(send_a(c2, 12'h400, 4096));
    ids.push_back(send_a(h, 12'h000, 4096));
    ids.push_back(send_a(h, range(1, 4095), 4096));
    wait_all_settled(ids, 10000);
    foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write %0d behind the full staging was not delivered", ids[k]));
    wait_quiet();

    // staging back to full: 495 slots of misses must all be taken before any completion
    ats_lat_min = 1500;
    ats_lat_max = 1500;
    ids.delete();
    t0 = cyc;
    for (int k = 0; k < 7; k++) begin
      v = fresh_vpn();
      void'(fresh_vpn());
      ids.push_back(send_a(v, range(1, 4095), 4096));
    end
    ids.push_back(send_a(fresh_vpn(), 12'h000, 2048));
    foreach (ids[k]) wait_received(ids[k], 3000);
    if (writes[ids[ids.size() - 1]].rx_edge > t0 + 1400)
      fail("staging did not take 495 slots of misses: slots were not all freed");
    wait_all_settled(ids, 6000);
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    wait_quiet();
    ids.delete();
    for (int k = 0; k < 12; k++) ids.push_back(send_a(h, range(0, 4095), 4096));
    wait_rx_beats(rx_beats + 2 * 64, 1000);
    c0 = cyc;
    b0 = rx_beats;
    wait_rx_beats(b0 + 8 * 64, 3000);
    rate = int'((rx_beats - b0) * 1000 / (cyc - c0));
    note($sformatf("hit throughput after the misses: %0d beats per 1000 cycles", rate));
    if (rate < 800) fail($sformatf("hit throughput after the misses is %0d beats per 1000 cycles", rate));
    wait_all_settled(ids);
    wait_quiet();

    // DR-2: completion from -2 to +70 cycles around a joining write
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    offset_low = 1000;
    offset_high = -1000;
    for (int size = 0; size < $size(DR2_JOINS); size++) begin
      for (int d = DR2_FIRST; d <= DR2_LAST; d++) begin
        p = fresh_vpn();
        ats_hold = 1;
        t0 = cyc;
        a = send_a(p, 12'h000, 256);
        wait_request(page_a(p), t0);
        ats_hold = 0;
        t_c = next_q_edge(cyc + 8 > cyc + 3 + d ? cyc + 8 : cyc + 3 + d);
        t_b = t_c - d;
        void'(ats_release_page(page_a(p), t_c - 4));
        while (cyc < t_b - 2) step();
        b = send_a(p, DR2_JOINS[size].offset, DR2_JOINS[size].len);
        id = send_a(p, 12'h800, 64);
        wait_settled(a);
        wait_settled(b);
        wait_settled(id);
        if (!write_sent(a) || !write_sent(b) || !write_sent(id)) fail($sformatf("DR-2 case %0d lost a piece", d));
        done_at = ats_completed_at(page_a(p), t0);
        if (done_at - writes[b].rx_edge < offset_low) offset_low = int'(done_at - writes[b].rx_edge);
        if (done_at - writes[b].rx_edge > offset_high) offset_high = int'(done_at - writes[b].rx_edge);
      end
    end
    note($sformatf("DR-2 sweep: completion from %0d to %0d cycles after the joining write's first beat",
                   offset_low, offset_high));
    wait_quiet();

    // pages whose sets differ in one bit share a tag, in every bank; each must keep its own line
    v = fresh_block(512);
    vpns.delete();
    for (int bank_index = 0; bank_index < NBANKS; bank_index++) begin
      vpns.push_back(v + 45'(bank_index));
      for (int bit_index = 0; bit_index < 6; bit_index++) vpns.push_back(v + 45'(bank_index) + 45'(8 << bit_index));
      vpns.push_back(v + 45'(bank_index) + 45'(8 * 63));
    end
    prefill(vpns);
    for (int round = 0; round < 2; round++) begin
      t0 = cyc;
      ids.delete();
      for (int k = 0; k < vpns.size(); k++) begin
        p = vpns[round == 0 ? vpns.size() - 1 - k : k];
        ids.push_back(send_a(p, 12'h200 + 12'(16 * k), 64));
      end
      wait_all_settled(ids);
      foreach (vpns[k]) if (ats_requested_since(page_a(vpns[k]), t0)) fail($sformatf("%s missed although cached", page_name(page_a(vpns[k]))));
    end
    wait_quiet();

    // entries of one bank freed and taken again back to back
    ats_lat_min = 4;
    ats_lat_max = 16;
    ids.delete();
    for (int k = 0; k < CHURN_WRITES; k++) begin
      v = fresh_vpn(1);
      ids.push_back(send_a(v, 12'h040, 64));
      if (k % 3 == 0) ids.push_back(send_a(v, 12'h800, 128));
    end
    wait_all_settled(ids);
    foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write %0d of the entry churn was not delivered", ids[k]));
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    wait_quiet();

    miss_behind_full_bank();
    miss_piece_queue_full();
    miss_park_behind_last_read();
    miss_entry_reuse();

    // MODEL CASES
    mc_region();
    if (mc_wanted(5)) mc5_miss();
    if (mc_wanted(7)) mc7_miss();
    if (mc_wanted(6)) mc6_miss();
    setup_regions();

    // A PAGE FILLED TWICE
    miss_filled_twice_behind_hits();
    miss_filled_twice_behind_walk();
  endtask

  // MISSES BEHIND A FULL BANK
  // Eight held misses take every entry of one bank, so a new page of that bank waits at
  // admission while more writes on it line up behind it. Once entries free, each of those
  // writes is admitted with the next one already waiting in the bank. The three-beat writes at
  // offset 0x20 need four staging slots each, and a slot count that goes wrong here shows in
  // MC-7 later in the run. A round puts 14 pieces into the bank, so three rounds place the
  // writes at every position of the bank's queue.
  task automatic miss_behind_full_bank();
    logic [44:0] v;
    longint t0;
    int ids [$];
    for (int bank = 0; bank < NBANKS; bank++) begin
      for (int round = 0; round < 3; round++) begin
        ids.delete();
        ats_hold = 1;
        t0 = cyc;
        for (int k = 0; k < 8; k++) ids.push_back(send_a(fresh_vpn(bank), 12'h080, 64));
        wait_open_requests(8);
        v = fresh_vpn(bank);
        ids.push_back(send_a(v, 12'h000, 64));
        for (int k = 1; k < 6; k++) ids.push_back(send_a(v, 12'h020 + 12'(256 * k), 192));
        cycles(40);
        if (ats_requested_since(page_a(v), t0)) fail("bench: a new page was admitted while its bank had no free entry");
        ats_hold = 0;
        ats_release_all(cyc);
        wait_all_settled(ids);
        foreach (ids[k])
          if (!write_sent(ids[k])) fail($sformatf("write %0d behind the full bank %0d was not delivered", ids[k], bank));
        wait_quiet();
      end
    end
  endtask

  // PIECE QUEUE NEARLY FULL
  // Bank 0 is full as above and holds Q at admission with two more writes on Q behind it, which
  // fills the bank's queue. The next write on Q stops the splitter's piece queue, and one-beat
  // writes across the end of Q fill it until the fourth of them is taken with six pieces
  // waiting. Their second pieces differ in length, so a piece written into the wrong place
  // shows. A round takes 19 pieces, so in eight rounds that fourth write meets every position
  // of the piece queue.
  task automatic miss_piece_queue_full();
    logic [44:0] q;
    longint t0;
    int ids [$];
    int last;
    for (int round = 0; round < 8; round++) begin
      ids.delete();
      ats_hold = 1;
      t0 = cyc;
      for (int k = 0; k < 8; k++) ids.push_back(send_a(fresh_vpn(0), 12'h080, 64));
      wait_open_requests(8);
      q = fresh_vpn(0);
      for (int k = 0; k < 3; k++) ids.push_back(send_a(q, 12'h100 + 12'(64 * k), 64));
      for (int k = 0; k < 4; k++) ids.push_back(send_a(q, 12'hFC8 + 12'(8 * k), 64));
      last = ids[ids.size() - 1];
      wait_received(last, 300);
      cycles(20);
      if (ats_requested_since(page_a(q), t0)) fail("bench: Q was admitted while bank 0 had no free entry");
      ats_hold = 0;
      ats_release_all(cyc);
      wait_all_settled(ids);
      foreach (ids[k])
        if (!write_sent(ids[k])) fail($sformatf("write %0d of the full piece queue, round %0d, was not delivered", ids[k], round));
      wait_quiet();
    end
  endtask

  // A PIECE PARKED WHILE THE LAST SLOT OF ITS ENTRY IS READ
  // With no host credits the replay of A stops once the formatter is full, with the read of one
  // slot held. A of 5 to 7 slots puts the last slot of its entry there, and B on the same page
  // then parks as a new list while that read is held. B's odd bytes make a wrong start of its
  // list visible. More entries are held in each round, so that A meets every entry of every
  // bank. The fabric grants exactly the credits that A and B need.
  task automatic miss_park_behind_last_read();
    logic [44:0] filler;
    logic [44:0] p;
    logic [44:0] v;
    longint t0;
    int held [$];
    int a;
    int b;
    int count;
    filler = fresh_vpn();
    prefill('{filler});
    wait_quiet();
    fabric_starve(filler, 0);
    for (int bank = 0; bank < NBANKS; bank++) begin
      held.delete();
      for (int entry = 0; entry < 8; entry++) begin
        for (int slots = 5; slots <= 7; slots++) begin
          p = fresh_vpn(bank);
          t0 = cyc;
          a = send_a(p, 12'h000, 64 * slots);
          count = 0;
          while (ats_completed_at(page_a(p), t0) < 0 && count < 400) begin
            step();
            count++;
          end
          if ((request_tag(page_a(p)) & 7) != entry) fail($sformatf("bench: A took entry %0d of bank %0d, not %0d",
                                                                    request_tag(page_a(p)) & 7, bank, entry));
          cycles(80);
          b = send_a(p, 12'(64 * slots + 17), 35);
          cycles(60);
          fab_grants += (slots + 1) / 2 + 1;
          wait_settled(a);
          wait_settled(b);
          if (!write_sent(a) || !write_sent(b))
            fail($sformatf("A of %0d slots in entry %0d of bank %0d, or B behind its last read, was not delivered", slots, entry, bank));
          cycles(40);
        end
        if (entry < 7) begin
          v = fresh_vpn(bank);
          ats_hold = 1;
          t0 = cyc;
          held.push_back(send_a(v, 12'h080, 64));
          wait_request(page_a(v), t0);
          ats_hold = 0;
        end
      end
      ats_release_all(cyc);
      fab_grants += held.size();
      wait_all_settled(held);
    end
    fabric_normal();
    wait_quiet();
  endtask

  // ENTRY TAKEN AGAIN AFTER ITS FREE
  // Entries 0 and 1 of a bank are held, so a miss on M takes entry 2. M is answered at a clk_q
  // edge, and a one-beat miss on N in the same bank is taken e cycles after that handshake. N
  // takes entry 3 while M's entry is still in use and entry 2 once it is free again. The first
  // e at which N takes entry 2 is found by bisection in every bank. It must be the same in all
  // of them, because nothing on the way from a completion to the free depends on the bank.
  task automatic reuse_step(int bank, int e, output int entry, output int offset);
    logic [44:0] mv;
    logic [44:0] nv;
    longint t0;
    longint t_c;
    int a;
    int b;
    mv = fresh_vpn(bank);
    nv = fresh_vpn(bank);
    ats_hold = 1;
    t0 = cyc;
    a = send_a(mv, 12'h000, 64);
    wait_request(page_a(mv), t0);
    ats_hold = 0;
    if ((request_tag(page_a(mv)) & 7) != 2) fail($sformatf("bench: M took entry %0d of bank %0d, not 2", request_tag(page_a(mv)) & 7, bank));
    t_c = next_q_edge(cyc + 12);
    void'(ats_release_page(page_a(mv), t_c - 4));
    while (cyc < t_c + e - 2) step();
    b = send_a(nv, 12'h200, 64);
    wait_settled(a);
    wait_settled(b);
    if (!write_sent(a) || !write_sent(b)) fail($sformatf("M or N of the entry reuse step %0d in bank %0d was not delivered", e, bank));
    entry = request_tag(page_a(nv)) & 7;
    offset = int'(writes[b].rx_edge - ats_completed_at(page_a(mv), t0));
    cycles(60);
  endtask

  task automatic miss_entry_reuse();
    int ids [$];
    int low;
    int high;
    int middle;
    int entry;
    int offset;
    int edge_offset;
    int first_edge;
    string found;
    found = "";
    first_edge = -1;
    for (int bank = 0; bank < NBANKS; bank++) begin
      wait_quiet();
      ids.delete();
      ats_hold = 1;
      for (int k = 0; k < 2; k++) ids.push_back(send_a(fresh_vpn(bank), 12'h080, 64));
      wait_open_requests(2);
      low = 0;
      high = 64;
      reuse_step(bank, low, entry, offset);
      if (entry == 2) fail($sformatf("N took the entry of M %0d cycles after M's completion in bank %0d", offset, bank));
      reuse_step(bank, high, entry, edge_offset);
      if (entry != 2) fail($sformatf("N did not take the entry of M %0d cycles after M's completion in bank %0d", edge_offset, bank));
      while (high - low > 1) begin
        middle = (low + high) / 2;
        reuse_step(bank, middle, entry, offset);
        if (entry == 2) begin
          high = middle;
          edge_offset = offset;
        end else begin
          low = middle;
        end
      end
      found = {found, $sformatf(" %0d", edge_offset)};
      if (first_edge < 0) first_edge = edge_offset;
      else if (edge_offset != first_edge)
        fail($sformatf("a freed entry is taken again from %0d cycles after the completion in bank %0d, from %0d in bank 0",
                       edge_offset, bank, first_edge));
      ats_release_all(cyc);
      ats_hold = 0;
      wait_all_settled(ids);
    end
    note($sformatf("entry reuse: N takes M's entry from this many cycles after M's completion, by bank:%s", found));
    wait_quiet();
  endtask

  // A PAGE FILLED TWICE
  // The controller may answer two requests for one page with different PPNs, when the mapping
  // has changed and its invalidation is still on the way. Here the change is made while the
  // block holds no host credit and its invalidation is held back until the end. Whatever the
  // cache then holds, a later hit on the page may use only a PPN that a completion gave, and
  // the scoreboard fails a host write to any other PPN.
  // In the first case a miss A on P waits for its completion, h hits on other pages fill the
  // host path and a write B on P is looked up behind them, for h from 6 to 14. A's completion
  // fills P, the mapping changes, and once credits return B may miss and request P again.
  task automatic miss_filled_twice_behind_hits();
    logic [44:0] base;
    logic [44:0] p;
    logic [44:0] filler;
    logic [44:0] vpns [$];
    longint t0;
    int ids [$];
    int a;
    int b;
    int c;
    int n;
    int requests;
    string outcome;

    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    base = fresh_block(16);
    filler = base + 45'd15;
    for (int k = 0; k < 16; k++) vpns.push_back(base + 45'(k));
    prefill(vpns);
    outcome = "";
    for (int h = 6; h <= 14; h++) begin
      wait_quiet();
      p = fresh_vpn();
      fabric_starve(filler, 0);
      ats_hold = 1;
      t0 = cyc;
      a = send_a(p, 12'h100, 64);
      wait_request(page_a(p), t0);
      ats_hold = 0;
      ids.delete();
      for (int k = 0; k < h; k++) ids.push_back(send_a(base + 45'(k), 12'h200, 64));
      b = send_a(p, 12'h300, 64);
      wait_received(b);
      cycles(20);
      void'(ats_release_page(page_a(p), cyc));
      wait_completion(page_a(p), t0);
      cycles(20);

      // the mapping of P changes now, and its invalidation is sent at the end
      n = ats_invalidate(p, 0, PASID_A, 0, FAR);
      mark_write(a, 1, 0);
      mark_write(b, 1, 0);
      foreach (ids[k]) mark_write(ids[k], 1, 0);
      fabric_normal();
      wait_settled(a);
      wait_settled(b);
      wait_all_settled(ids);
      c = send_a(p, 12'h400, 64);
      wait_received(c);
      mark_write(c, 1, 0);
      wait_settled(c);
      requests = 0;
      foreach (req_log_page[k]) if (req_log_edge[k] >= t0 && req_log_page[k] == page_a(p)) requests++;
      outcome = {outcome, $sformatf(" %0d:%0d", h, requests)};
      ats_send_now(n);
      wait_inv(n);
      settle();
    end
    note($sformatf("page filled twice behind hits, requests for P by hits ahead of B:%s", outcome));
  endtask

  // In the second case every page of X is cached, the mapping of X changes, and hits on X wait
  // for admission behind a full host path while an invalidation of a page of another PASID is
  // walked. Waiting hits may then be admitted as misses and request their pages again.
  task automatic miss_filled_twice_behind_walk();
    logic [44:0] x;
    logic [44:0] u;
    logic [44:0] filler;
    logic [44:0] vpns [$];
    longint t0;
    int ids [$];
    int later [$];
    int id;
    int n;
    int m;
    int requests;

    x = fresh_block(8);
    u = x + 45'd4;
    filler = x + 45'd5;
    for (int k = 0; k < 4; k++) vpns.push_back(x + 45'(k));
    vpns.push_back(filler);
    prefill(vpns);
    id = send_b(u, 12'h040, 64);
    wait_settled(id);
    wait_quiet();
    fabric_starve(filler, 0);

    t0 = cyc;
    n = ats_invalidate(x, 2, PASID_A, 0, FAR);
    for (int r = 0; r < 4; r++) for (int k = 0; k < 4; k++) ids.push_back(send_a(x + 45'(k), 12'h100 + 12'(64 * r), 64));
    cycles(40);
    m = ats_invalidate(u, 0, PASID_B, 0, cyc);
    wait_taken(m);
    cycles(60);
    fabric_normal();
    wait_inv(m);
    foreach (ids[k]) begin
      wait_received(ids[k]);
      mark_write(ids[k], 1, 0);
    end
    wait_all_settled(ids);
    for (int k = 0; k < 4; k++) later.push_back(send_a(x + 45'(k), 12'h800, 64));
    foreach (later[k]) begin
      wait_received(later[k]);
      mark_write(later[k], 1, 0);
    end
    wait_all_settled(later);
    requests = 0;
    foreach (req_log_page[k]) if (req_log_edge[k] >= t0 && req_log_page[k][64:45] == PASID_A) requests++;
    note($sformatf("pages filled twice behind a walk: %0d requests for the pages of X", requests));
    ats_send_now(n);
    wait_inv(n);
    settle();
  endtask

  // INVALIDATIONS
  // LOOKUPS NEXT TO A WALK READ
  // Set k of bank 0 holds Q in way 0 and P, invalidated before, in way 1. A write on P (variant
  // 0) or Q (variant 1) is taken e cycles after the handshake of an invalidation of Q, so one
  // of them reads the set while the walk clear is still on its way to the valid bits. P must
  // never hit its revoked line. Q must miss and be sent with its new PPN from WALK_MISS_EDGE on.
  // The value is measured at the ports on this RTL (Q is cancelled at 1 to 10 and misses from 11),
  // so a later walk or an unmasked pending clear moves the edge and fails the run.
  localparam int WALK_MISS_EDGE = 11;

  task automatic inv_walk_neighbours();
    logic [44:0] base;
    logic [44:0] p;
    logic [44:0] q;
    logic [44:0] vpns [$];
    longint t_i;
    int n;
    int m;
    int id;
    int pid;
    int offset;
    string outcomes;
    string outcome;

    n = ats_invalidate(45'h0, 45, 20'h0, 1, cyc);
    wait_inv(n);
    settle();
    base = fresh_block(1024);
    for (int variant = 0; variant < 2; variant++) begin
      outcomes = "";
      for (int e = 0; e < WALK_OFFSETS; e++) begin
        p = base + 45'(8 * (variant * WALK_OFFSETS + e));
        q = p + 45'd512;
        vpns.delete();
        vpns.push_back(q);
        prefill(vpns);
        vpns.delete();
        vpns.push_back(p);
        prefill(vpns);
        m = ats_invalidate(p, 0, PASID_A, 0, cyc);
        wait_inv(m);
        cycles(20);
        t_i = next_q_edge(cyc + 12);
        n = ats_invalidate(q, 0, PASID_A, 0, t_i - 4);
        while (cyc < t_i + e - 2) step();
        id = send_a(variant == 0 ? p : q, 12'h100, 64);
        wait_received(id);
        if (variant == 0) mark_write(id, 1, 0);
        wait_inv(n);
        settle();
        pid = piece_id(id, 0);
        offset = int'(writes[id].rx_edge - invs[n].accepted);
        if (pieces[pid].state != P_SENT) outcome = "cancelled";
        else if (pieces[pid].ppn == page_ppn(pieces[pid].page)) outcome = "new";
        else outcome = "old";
        outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome)};
        if (variant == 1 && offset >= WALK_MISS_EDGE
            && (outcome != "new" || !ats_requested_since(page_a(q), invs[n].accepted)))
          fail($sformatf("write on Q taken %0d cycles after the handshake of its invalidation was %s, not missed",
                         offset, outcome));
      end
      note($sformatf("walk neighbours, write on %s (offset:outcome):%s", variant == 0 ? "P" : "Q", outcomes));
    end
    wait_quiet();
  endtask

  function automatic int request_tag(page_t page);
    for (int k = req_log_page.size() - 1; k >= 0; k--)
      if (req_log_page[k] == page) return int'(req_log_tag[k]);
    return -1;
  endfunction

  // FREES AROUND THE STALE MARKS
  // A miss on M is answered at a clk_q edge and an invalidation of M follows 4 or 8 cycles
  // later, while replays of 64 to 512 bytes empty M's list around the compare and apply cycles.
  // A miss on N in the same bank is taken 5, 7 or 9 cycles after the handshake, so that its
  // allocation falls near the stale marks and may take the entry that M frees. N's page is not
  // in the range, so N is always sent and its completion never discarded.
  task automatic inv_free_in_apply();
    logic [44:0] mv;
    logic [44:0] nv;
    longint t0;
    longint t_x;
    longint t_i;
    int a;
    int b;
    int n;
    int stale_before;
    int stale_after;
    int reused;

    reused = 0;
    read_count(A_STALE, stale_before);
    for (int k = 0; k < FREE_STEPS; k++) begin
      mv = fresh_vpn(0);
      nv = fresh_vpn(0);
      ats_hold = 1;
      t0 = cyc;
      a = send_a(mv, 12'h000, 64 * (1 + k % 8));
      wait_request(page_a(mv), t0);
      ats_hold = 0;
      t_x = next_q_edge(cyc + 12);
      void'(ats_release_page(page_a(mv), t_x - 4));
      t_i = t_x + 12;
      n = ats_invalidate(mv, 0, PASID_A, 0, t_i - 4);
      while (cyc < t_i + FREE_OFFSET + FREE_OFFSET_STEP * (k / 8) - 2) step();
      b = send_a(nv, 12'h200, 64);
      wait_received(b);
      mark_write(b, 1, 0);
      wait_inv(n);
      settle();
      if (!write_sent(b)) fail($sformatf("miss behind a freed entry (step %0d) was not sent", k));
      if (request_tag(page_a(nv)) == request_tag(page_a(mv))) reused++;
    end
    note($sformatf("frees around the stale marks: N took the entry of M in %0d of %0d steps", reused, FREE_STEPS));
    if (reused == 0) fail("no miss behind the stale marks took the entry that M freed");
    read_count(A_STALE, stale_after);
    if (stale_after != stale_before)
      fail($sformatf("%0d completions discarded while no request of an invalidated page was open",
                     stale_after - stale_before));
    wait_quiet();
  endtask

  // FORMATTER CHECK AT THE TAKE
  // Hits on X and on Y are taken back to back e cycles around the handshake of an invalidation
  // of X, with credits held, so X is captured just before or just after the check sees the
  // invalidation. A piece of X that starts with its old PPN must start at most FMT_START_EDGE
  // cycles after the handshake, and Y is never cancelled. The value is measured at the ports on
  // this RTL (X taken at 0 starts at 12, X taken at 1 is cancelled), and a piece let through by
  // a late check starts at 14 or later.
  localparam int FMT_START_EDGE = 12;

  task automatic inv_formatter_edge();
    logic [44:0] x;
    logic [44:0] y;
    logic [44:0] vpns [$];
    longint t_i;
    int a;
    int b;
    int n;
    int pid;
    int start;
    int latest;
    string outcomes;

    x = fresh_vpn(0);
    y = fresh_vpn(1);
    latest = -100;
    outcomes = "";
    for (int e = FMT_FIRST; e <= FMT_LAST; e++) begin
      vpns.delete();
      vpns.push_back(x);
      vpns.push_back(y);
      prefill(vpns);
      cycles(20);
      t_i = next_q_edge(cyc + 24);
      n = ats_invalidate(x, 0, PASID_A, 0, t_i - 4);
      while (cyc < t_i + e - 2) step();
      a = send_a(x, 12'h100, 64);
      b = send_a(y, 12'h100, 64);
      wait_received(b);
      mark_write(b, 1, 0);
      wait_inv(n);
      settle();
      pid = piece_id(a, 0);
      if (pieces[pid].state == P_SENT && pieces[pid].ppn != page_ppn(pieces[pid].page)) begin
        start = int'(pieces[pid].sop_edge - invs[n].accepted);
        if (start > latest) latest = start;
        outcomes = {outcomes, $sformatf(" %0d:%0d", int'(writes[a].rx_edge - invs[n].accepted), start)};
        if (start > FMT_START_EDGE)
          fail($sformatf("piece of X taken %0d cycles from the handshake started %0d cycles after it with the old PPN",
                         int'(writes[a].rx_edge - invs[n].accepted), start));
      end else begin
        outcomes = {outcomes, $sformatf(" %0d:%s", int'(writes[a].rx_edge - invs[n].accepted),
                                        pieces[pid].state == P_SENT ? "new" : "cancelled")};
      end
    end
    note($sformatf("formatter at the take, X received:started or outcome:%s; latest start %0d", outcomes, latest));
    wait_quiet();
  endtask

  // ACKNOWLEDGE BEHIND A STARTED PIECE
  // The block has spent its credits on another page and the fabric returns two of them. A 4 KiB
  // hit on P starts on them and stops after its second beat, and P is invalidated about 90 cycles
  // after the first beat. The fabric returns no credit for 300 more cycles. The acknowledge may
  // be taken only after the edge that takes the last of the piece's 32 beats.
  task automatic start_behind_credits(output logic [44:0] p, output int id);
    logic [44:0] filler;
    logic [44:0] vpns [$];
    longint b0;
    int count;
    p = fresh_vpn();
    filler = fresh_vpn();
    vpns.push_back(p);
    vpns.push_back(filler);
    prefill(vpns);
    wait_quiet();
    fabric_starve(filler, 0);
    fab_grants = 2;
    cycles(8);
    b0 = fab_beats;
    id = send_a(p, 12'h000, 4096);
    count = 0;
    while (fab_beats - b0 < 2) begin
      step();
      count++;
      if (count > 500) begin
        fail("the 4 KiB hit did not start on two credits");
        return;
      end
    end
    while (cyc < fab_last_sop_visible + 90) step();
  endtask

  task automatic inv_behind_started_piece();
    logic [44:0] p;
    longint last_beat;
    int id;
    int n;
    start_behind_credits(p, id);
    mark_write(id, 1, 0);
    n = ats_invalidate(p, 0, PASID_A, 0, cyc);
    wait_taken(n);
    cycles(300);
    fabric_normal();
    wait_inv(n);
    wait_settled(id);
    last_beat = fab_last_beat;
    if (!write_sent(id)) fail("the started 4 KiB piece was not sent whole");
    else if (invs[n].acked <= last_beat)
      fail($sformatf("invalidation acknowledged at edge %0d, not after the edge %0d that took the last beat of its started piece",
                     invs[n].acked, last_beat));
    wait_quiet();
  endtask

  // COMPLETIONS BEHIND A WAITING INVALIDATION
  // A write of 3,986 bytes at 0xF50 misses on P and P+1 (P odd), and both requests are held.
  // At successive clk_q edges the block then takes an invalidation I1 of another cached page,
  // an invalidation I2 of the four pages around P and, k edges after I2, P's completion. P+1's
  // completion follows three edges later. Both completions come after I2, so both are
  // discarded and counted in STALE_COMPLETIONS and both pieces are cancelled. With k from 1 to
  // 4, P's completion meets I2 while I1 is still walking and later.
  // The block queues completions in four slots, filled in turn from the first completion after
  // ats_up rises. Each round prefills as many fresh pages as put P's completion in slot k - 1,
  // because a completion waits on its own slot's count of invalidations ahead of it.
  task automatic inv_completion_behind_waiting();
    logic [44:0] p;
    logic [44:0] o;
    logic [44:0] vpns [$];
    longint t0;
    longint t;
    longint taken;
    int a;
    int b;
    int n1;
    int n2;
    int stale0;
    int stale1;
    int cancelled0;
    int cancelled1;
    int extra;
    int number;

    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    for (int k = 1; k <= 4; k++) begin
      p = fresh_block(4) + 45'd1;
      o = fresh_block(2);
      vpns.delete();
      vpns.push_back(o);
      extra = ((k - 2 - cpl_since_up) % 4 + 4) % 4;
      for (int m = 0; m < extra; m++) vpns.push_back(fresh_vpn());
      prefill(vpns);
      wait_quiet();
      read_count(A_STALE, stale0);
      read_count(A_CANCELLED, cancelled0);
      ats_hold = 1;
      t0 = cyc;
      a = send_a(p, 12'hF50, 3986);
      wait_request(page_a(p), t0);
      wait_request(page_a(p + 1), t0);
      ats_hold = 0;
      mark_write(a, 0, 1);
      t = next_q_edge(cyc + 12);
      n1 = ats_invalidate(o, 1, PASID_A, 0, t - 4);
      n2 = ats_invalidate(p, 2, PASID_A, 0, t - 4);
      void'(ats_release_page(page_a(p), t + 4 * k));
      void'(ats_release_page(page_a(p + 1), t + 4 * k + 12));
      wait_inv(n1);
      wait_inv(n2);
      settle();
      cycles(300);
      taken = ats_first_completed_at(page_a(p), t0);
      if (invs[n2].accepted != t + 4 || taken != t + 4 + 4 * k)
        fail($sformatf("bench: I2 taken at %0d and P's completion at %0d, planned at %0d and %0d", invs[n2].accepted, taken,
                       t + 4, t + 4 + 4 * k));
      number = ats_first_completion_number(page_a(p), t0);
      if (number % 4 != k - 1)
        fail($sformatf("bench: P's completion is number %0d since ats_up rose, planned for slot %0d", number, k - 1));
      read_count(A_STALE, stale1);
      read_count(A_CANCELLED, cancelled1);
      if (stale1 - stale0 != 2)
        fail($sformatf("completions of P and P+1 after their invalidation (P's %0d clk_q edges behind it): STALE_COMPLETIONS went up by %0d, expected 2",
                       k, stale1 - stale0));
      if (cancelled1 - cancelled0 != 2)
        fail($sformatf("completions of P and P+1 after their invalidation (P's %0d clk_q edges behind it): CANCELLED went up by %0d, expected 2",
                       k, cancelled1 - cancelled0));

      // P is requested again and sent with its new PPN
      t0 = cyc;
      b = send_a(p, 12'h100, 64);
      wait_settled(b);
      expect_sent(b, 0, page_ppn(page_a(p)), "write on P after its invalidation");
      if (!ats_requested_since(page_a(p), t0)) fail("P hit after its invalidation");
    end
    wait_quiet();
  endtask

  // ACKNOWLEDGE WITH NO PIECE STARTED
  // Pages A1 to A6 and P are cached and the block has spent its credits on another page. Six
  // one-beat writes are taken on successive cycles and wait for credits, and P is invalidated
  // 150 cycles later. The fabric returns no credit for ACK_CREDITS cycles after that, so no
  // piece starts and the acknowledge may not wait for one. In variant 1 the sixth write is on P
  // and must be cancelled. In variant 2 the six writes miss and park, and their completions are
  // taken, so the replayed pieces wait in the formatter and in staging's replay path.
  // With at most two such writes waiting, the acknowledge comes about 34 cycles after the
  // invalidation is sent. ACK_BOUND leaves room for the crossing and the check and is far short
  // of the credit return.
  localparam int ACK_BOUND = 100;
  localparam int ACK_CREDITS = 1000;
  int ack_only;                                  // +ack=N runs only that case, 1 to 3 here and 4 in +test=reset_h

  task automatic inv_ack_unstarted(int variant);
    logic [44:0] a;
    logic [44:0] p;
    logic [44:0] filler;
    logic [44:0] vpns [$];
    string what;
    longint t0;
    longint sent;
    int ids [$];
    int n;
    int delay;
    int cancelled0;
    int cancelled1;
    int drops0;
    int drops1;

    what = variant == 0 ? "six hits" : variant == 1 ? "six hits, the last on P," : "six replayed pieces";
    a = fresh_block(8);
    p = a + 45'd6;
    filler = fresh_vpn();
    vpns.push_back(p);
    vpns.push_back(filler);
    if (variant != 2) for (int k = 0; k < 6; k++) vpns.push_back(a + 45'(k));
    prefill(vpns);
    wait_quiet();
    fabric_starve(filler, 0);
    read_count(A_CANCELLED, cancelled0);
    read_count(A_HOST_DROPS, drops0);

    // six writes waiting for credits
    ats_hold = variant == 2;
    t0 = cyc;
    for (int k = 0; k < 6; k++) ids.push_back(send_a(variant == 1 && k == 5 ? p : a + 45'(k), 12'h040, 64));
    foreach (ids[k]) wait_received(ids[k]);
    if (variant == 2) begin
      for (int k = 0; k < 6; k++) wait_request(page_a(a + 45'(k)), t0);
      ats_hold = 0;
      ats_release_all(cyc);
      for (int k = 0; k < 6; k++) wait_completion(page_a(a + 45'(k)), t0);
    end
    cycles(150);

    // invalidation of P, credits held back
    n = ats_invalidate(p, 0, PASID_A, 0, cyc);
    sent = cyc;
    foreach (ids[k]) mark_write(ids[k], !(variant == 1 && k == 5), variant == 1 && k == 5);
    while (cyc < sent + ACK_CREDITS) step();
    fabric_normal();
    wait_inv(n);
    delay = int'(invs[n].acked - sent);
    note($sformatf("acknowledge with %s waiting for credits: %0d cycles after the invalidation was sent", what, delay));
    if (invs[n].state != I_ACKED || delay > ACK_BOUND)
      fail($sformatf("invalidation of P with %s waiting for credits and none started was acknowledged %0d cycles after it was sent, %0d after the credits came back, not within %0d",
                     what, delay, delay - ACK_CREDITS, ACK_BOUND));

    // waiting pieces sent, the one on P cancelled
    settle();
    foreach (ids[k]) begin
      if (variant == 1 && k == 5) begin
        if (write_sent(ids[k])) fail("the piece on P was sent after its invalidation was acknowledged");
      end else if (!write_sent(ids[k])) begin
        fail($sformatf("the write on A%0d that waited through the invalidation of P was not sent", k + 1));
      end
    end
    read_count(A_CANCELLED, cancelled1);
    read_count(A_HOST_DROPS, drops1);
    if (cancelled1 - cancelled0 != int'(variant == 1) || drops1 != drops0)
      fail($sformatf("acknowledge with %s waiting: CANCELLED went up by %0d and HOST_DROPS by %0d, expected %0d and 0",
                     what, cancelled1 - cancelled0, drops1 - drops0, int'(variant == 1)));
    wait_quiet();
  endtask

  task automatic test_invalidate();
    logic [44:0] v;
    logic [44:0] other;
    logic [44:0] p;
    logic [44:0] o1;
    logic [44:0] vpns [$];
    int ids [$];
    int queued [$];
    int s;
    int f;
    int wt;
    int nw;
    int n;
    int m;
    int id;
    int a;
    int count;
    longint t0;
    longint t_i;
    longint t_x;
    int step_size;

    if (ack_only > 0) begin
      if (ack_only <= 3) inv_ack_unstarted(ack_only - 1);
      return;
    end

    // POINTS IN A PIECE'S LIFE, with the host port starved
    v = fresh_block(4);
    other = fresh_vpn();
    vpns.push_back(v);
    vpns.push_back(v + 1);
    vpns.push_back(other);
    prefill(vpns);
    wait_quiet();
    fabric_starve(other, 1);
    s = send_a(v, 12'h000, 512);
    count = 0;
    while (!(fab_open && block_credits == 0)) begin
      step();
      count++;
      if (count > 500) begin
        fail("the 4 KiB hit did not start on the single credit");
        return;
      end
    end
    for (int k = 0; k < 3; k++) queued.push_back(send_a(v + 1, 12'h100 * (k + 1), 64));
    foreach (queued[k]) wait_received(queued[k]);
    ats_lat_min = 20;
    ats_lat_max = 20;
    t0 = cyc;
    f = send_a(v + 3, 12'h200, 256);
    wait_request(page_a(v + 3), t0);
    count = 0;
    while (ats_completed_at(page_a(v + 3), t0) < 0 && count < 400) begin
      step();
      count++;
    end
    cycles(60);
    ats_hold = 1;
    wt = send_a(v + 2, 12'h300, 256);
    wait_request(page_a(v + 2), t0);
    ats_hold = 0;
    cycles(20);
    mark_write(s, 1, 0);
    foreach (queued[k]) mark_write(queued[k], 0, 1);
    mark_write(f, 0, 1);
    mark_write(wt, 0, 1);
    // The started piece needs host credits to finish, and the acknowledge waits for it.
    n = ats_invalidate(v, 2, PASID_A, 0, cyc);
    cycles(200);
    fabric_normal();
    wait_inv(n, 2000);
    if (invs[n].state != I_ACKED) fail("invalidation not acknowledged once the started piece had credits");
    void'(ats_release_page(page_a(v + 2), cyc));
    cycles(40);
    t0 = cyc;
    nw = send_a(v + 1, 12'h600, 128);
    wait_received(nw);
    mark_write(nw, 1, 0);
    wait_request(page_a(v + 1), t0);
    cycles(100);
    fabric_normal();
    wait_settled(s);
    wait_settled(nw);
    if (!write_sent(s)) fail("a started piece was not sent whole");
    if (!write_sent(nw)) fail("a piece translated after the invalidation was not sent");
    wait_quiet();

    // DR-6: invalidation from -4 to +20 cycles around a hit, a replay start and a join
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    for (int kind = 0; kind < 3; kind++) begin
      step_size = kind == 1 ? DR6_REPLAY_STEP : 1;
      for (int d = DR6_FIRST; d <= DR6_LAST; d += step_size) begin
        p = fresh_vpn();
        if (kind == 0) begin
          vpns.delete();
          vpns.push_back(p);
          prefill(vpns);
          cycles(20);
          t_i = next_q_edge(cyc + 8 > cyc + 3 + d ? cyc + 8 : cyc + 3 + d);
          t_x = t_i - d;
          n = ats_invalidate(p, 0, PASID_A, 0, t_i - 4);
          while (cyc < t_x - 2) step();
          id = send_a(p, 12'h100, 256);
        end else if (kind == 1) begin
          ats_hold = 1;
          t0 = cyc;
          id = send_a(p, 12'h100, 512);
          wait_request(page_a(p), t0);
          ats_hold = 0;
          t_x = next_q_edge(cyc + 12);
          void'(ats_release_page(page_a(p), t_x - 4));
          n = ats_invalidate(p, 0, PASID_A, 0, t_x + d - 4);
        end else begin
          ats_hold = 1;
          t0 = cyc;
          a = send_a(p, 12'h100, 512);
          wait_request(page_a(p), t0);
          ats_hold = 0;
          mark_write(a, 0, 1);
          t_i = next_q_edge(cyc + 8 > cyc + 3 + d ? cyc + 8 : cyc + 3 + d);
          t_x = t_i - d;
          n = ats_invalidate(p, 0, PASID_A, 0, t_i - 4);
          while (cyc < t_x - 2) step();
          id = send_a(p, 12'h400, 256);
        end
        wait_inv(n);
        if (kind == 2) void'(ats_release_page(page_a(p), cyc));
        settle();
        t0 = cyc;
        m = send_a(p, 12'h800, 128);
        wait_settled(m);
        if (!write_sent(m)) fail($sformatf("write after the acknowledge (case %0d, offset %0d) was not sent", kind, d));
        if (!ats_requested_since(page_a(p), invs[n].accepted))
          fail($sformatf("page still cached after its invalidation (case %0d, offset %0d)", kind, d));
      end
    end
    wait_quiet();

    // LARGE RANGES AND ANY PASID
    v = fresh_block(64);
    o1 = fresh_vpn();
    vpns.delete();
    for (int k = 0; k < 20; k++) vpns.push_back(v + 45'(k));
    vpns.push_back(o1);
    prefill(vpns, 1);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      if (round == 0) n = ats_invalidate(v, 4, PASID_A, 0, cyc);
      if (round == 1) n = ats_invalidate(v + 5, 6, PASID_B, 1, cyc);
      if (round == 2) n = ats_invalidate(45'h1234, 45, 20'h0, 1, cyc);
      wait_inv(n);
      t0 = cyc;
      ids.delete();
      foreach (vpns[k]) begin
        ids.push_back(send_a(vpns[k], 12'h100, 64));
        ids.push_back(send_b(vpns[k], 12'h100, 64));
      end
      wait_all_settled(ids);
      foreach (vpns[k]) begin
        bit want_a;
        bit want_b;
        want_a = round == 2 || (vpns[k] != o1 && (round == 1 || k < 16));
        want_b = round == 2 || (vpns[k] != o1 && round == 1);
        if (ats_requested_since(page_a(vpns[k]), t0) != want_a)
          fail($sformatf("invalidation round %0d: %s %s", round, page_name(page_a(vpns[k])),
                         want_a ? "still hit" : "was invalidated without being covered"));
        if (ats_requested_since(page_b(vpns[k]), t0) != want_b)
          fail($sformatf("invalidation round %0d: %s %s", round, page_name(page_b(vpns[k])),
                         want_b ? "still hit" : "was invalidated without being covered"));
      end
      wait_quiet();
    end

    // page-crossing writes back to back while every bank walks, so the piece queue fills
    v = fresh_block(64);
    vpns.delete();
    for (int k = 0; k < 16; k++) vpns.push_back(v + 45'(k));
    prefill(vpns);
    wait_quiet();
    n = ats_invalidate(45'h0, 45, 20'h0, 1, cyc);
    wait_taken(n);
    cycles(10);
    ids.delete();
    for (int k = 0; k < 48; k++) ids.push_back(send_a(v + 45'(k % 15), 12'hFE0 - 12'(16 * (k % 4)), 64 + 16 * (k % 3)));
    foreach (ids[k]) begin
      wait_received(ids[k]);
      mark_write(ids[k], 1, 0);
    end
    wait_inv(n);
    wait_all_settled(ids);
    wait_quiet();

    // Every entry stale and still waiting for its completion. New misses must wait for free
    // entries, because a tag may not go out again while the controller still holds it.
    fill_every_entry(ids, v);
    n = ats_invalidate(v, $clog2(8 * NBANKS), PASID_A, 0, cyc);
    wait_inv(n);
    foreach (ids[k]) mark_write(ids[k], 0, 1);
    queued.delete();
    other = fresh_block(8 * NBANKS);
    for (int k = 0; k < 8 * NBANKS; k++) queued.push_back(send_a(other + 45'(k), 12'h100, 64));
    cycles(300);
    ats_release_all(cyc);
    wait_all_settled(queued);
    foreach (queued[k]) if (!write_sent(queued[k])) fail("a miss behind the stale entries was not delivered");
    settle();

    // A piece whose first beat waits in the formatter is checked by its own page, not by the
    // piece offered behind it. The host port has no credit, one piece waits for the host
    // port, one in the formatter and one is offered to it.
    p = fresh_block(4);
    vpns.delete();
    for (int k = 0; k < 4; k++) vpns.push_back(p + 45'(k));
    prefill(vpns);
    for (int variant = 0; variant < 2; variant++) begin
      wait_quiet();
      fabric_starve(p + 3, 0);
      ids.delete();
      for (int k = 0; k < 3; k++) ids.push_back(send_a(p + 45'(k), 12'h040 * (k + 1), 64));
      foreach (ids[k]) wait_received(ids[k]);
      cycles(40);
      n = ats_invalidate(p + 45'(variant + 1), 0, PASID_A, 0, cyc);
      wait_inv(n);
      mark_write(ids[0], 1, 0);
      mark_write(ids[1], variant == 1, variant == 0);
      mark_write(ids[2], 0, variant == 1);
      cycles(20);
      fabric_normal();
      settle();
      if (!write_sent(ids[0]) || write_sent(ids[1]) == (variant == 0))
        fail($sformatf("waiting pieces in the formatter: wrong pieces sent after invalidating page %0d", variant + 1));
    end

    // A piece that waits in the formatter through the end of one invalidation is checked by
    // the next one by its own page. G waits for a credit, A and C wait behind it, and an
    // invalidation I1 of another page is taken. D is written after I1's walk, and one credit
    // then lets G go, so I1 ends with C in the formatter entry and D offered behind it. An
    // invalidation I2 then covers C's page or D's, and only that piece may be cancelled.
    for (int variant = 0; variant < 2; variant++) begin
      p = fresh_block(8);
      vpns.delete();
      for (int k = 0; k < 5; k++) vpns.push_back(p + 45'(k));
      prefill(vpns);
      wait_quiet();
      fabric_starve(p + 4, 0);
      ids.delete();
      for (int k = 0; k < 3; k++) ids.push_back(send_a(p + 45'(k), 12'h040 * (k + 1), 64));
      foreach (ids[k]) wait_received(ids[k]);
      cycles(40);
      n = ats_invalidate(p + 6, 0, PASID_A, 0, cyc);
      wait_taken(n);
      cycles(30);
      ids.push_back(send_a(p + 3, 12'h100, 64));
      wait_received(ids[3]);
      cycles(40);
      fab_grants = 1;
      wait_inv(n);
      cycles(20);
      m = ats_invalidate(p + 45'(variant + 2), 0, PASID_A, 0, cyc);
      wait_taken(m);
      cycles(40);
      mark_write(ids[0], 1, 0);
      mark_write(ids[1], 1, 0);
      mark_write(ids[2], variant == 1, variant == 0);
      mark_write(ids[3], variant == 0, variant == 1);
      fabric_normal();
      wait_inv(m);
      settle();
      expect_sent(ids[0], 0, page_ppn(page_a(p)), "piece G that waited for a credit through two invalidations");
      expect_sent(ids[1], 0, page_ppn(page_a(p + 1)), "piece A that waited through two invalidations");
      if (variant == 0) expect_sent(ids[3], 0, page_ppn(page_a(p + 3)), "piece D offered behind C, outside I2");
      else expect_sent(ids[2], 0, page_ppn(page_a(p + 2)), "piece C in the formatter entry, outside I2");
      if (write_sent(ids[variant + 2]))
        fail($sformatf("piece %s sent after an invalidation of its page", variant == 0 ? "C" : "D"));
    end

    // PIPELINE TIMING OF THE WALK, THE STALE MARKS AND THE FORMATTER CHECK
    inv_walk_neighbours();
    inv_free_in_apply();
    inv_formatter_edge();

    // MODEL CASES
    mc_region();
    if (mc_wanted(3)) mc3_invalidate();
    if (mc_wanted(8)) mc8_invalidate();
    if (mc_wanted(10)) for (int variant = 0; variant < 3; variant++) mc10_invalidate(variant);
    if (mc_wanted(12)) mc12_invalidate();
    setup_regions();

    // STARTED PIECES AND WAITING INVALIDATIONS
    inv_behind_started_piece();
    inv_completion_behind_waiting();

    // ACKNOWLEDGE WITH NO PIECE STARTED
    for (int variant = 0; variant < 3; variant++) inv_ack_unstarted(variant);
  endtask
  // FAULTS
  int fault_ids [$];
  bit fault_want [$];

  function automatic void fault_case(logic [31:0] key, logic [63:0] va, int len, logic [19:0] pasid, bit pass);
    fault_ids.push_back(send(key, va, len, pasid));
    fault_want.push_back(pass);
  endfunction

  task automatic expect_irq(logic [3:0] status, string where);
    logic [31:0] data;
    logic [31:0] enable;
    csr_read(A_IRQ_STATUS, data);
    if (data[3:0] != status) fail($sformatf("%s: IRQ_STATUS is %01h, expected %01h", where, data[3:0], status));
    csr_read(A_IRQ_ENABLE, enable);
    cycles(8);
    if (axil_irq_now !== |(data[3:0] & enable[3:0]))
      fail($sformatf("%s: axil_irq is %0d with IRQ_STATUS %01h and IRQ_ENABLE %01h", where, axil_irq_now, data[3:0], enable[3:0]));
  endtask

  task automatic test_faults();
    logic [56:0] base_c;
    logic [44:0] base;
    logic [31:0] key_c;
    logic [31:0] key_wide;
    logic [31:0] key_top;
    logic [63:0] va;
    logic [44:0] f1;
    logic [44:0] f2;
    logic [44:0] s1;
    logic [127:0] data;
    logic [9:0] tag;
    int ids [$];
    int id;
    int k;
    longint t0;

    csr_write(A_IRQ_ENABLE, 32'h0);
    csr_write(A_IRQ_STATUS, 32'hF);
    expect_irq(4'h0, "before the faults");

    // REGION FAULTS
    base_c = BASE_A + 57'h0100_0800;
    key_c = {6'b0, TAG_C, 10'(ROW_C)};
    key_wide = {6'b0, 16'h4444, 10'(ROW_WIDE)};
    key_top = {6'b0, 16'hFFFF, 10'(ROW_TOP)};
    region_write(ROW_C, make_row(base_c, 32'h0001_0000, PASID_C, TAG_C, 1, 0, 1));
    region_write(ROW_WIDE, make_row(57'h0, 32'hFFFF_FFFF, PASID_WIDE, 16'h4444, 1, 1, 1));
    region_write(ROW_TOP, make_row(BASE_TOP, 32'hFFFF_FFFF, PASID_TOP, 16'hFFFF, 1, 1, 1));
    region_write(ROW_OFF, make_row(BASE_A, LENGTH_A, 20'h60606, 16'h6666, 1, 1, 0));
    region_write(ROW_RO, make_row(BASE_A, LENGTH_A, 20'h70707, 16'h7777, 0, 1, 1));

    va = {7'b0, base_c};
    fault_case(key_c, va + 64'hFFFF, 1, PASID_C, 1);
    fault_case(key_c, va + 64'h1_0000, 1, PASID_C, 0);
    fault_case(key_c, va + 64'hFFF8, 16, PASID_C, 0);
    fault_case(key_c, va - 64'h1, 2, PASID_C, 0);
    fault_case(key_c, va, 4096, PASID_C, 1);
    fault_case({6'b0, TAG_C ^ 16'h8000, 10'(ROW_C)}, va + 64'h100, 64, PASID_C, 0);
    fault_case(key_c | 32'h0400_0000, va + 64'h100, 64, PASID_C, 0);
    fault_case(key_c | 32'h8000_0000, va + 64'h100, 64, PASID_C, 0);
    fault_case(key_c, va + 64'h100, 64, PASID_C ^ 20'h00001, 0);
    fault_case(key_c, va + 64'h100, 64, PASID_C ^ 20'h80000, 0);
    fault_case({6'b0, 16'h6666, 10'(ROW_OFF)}, va_of(fresh_vpn(), 12'h100), 64, 20'h60606, 0);
    fault_case({6'b0, 16'h7777, 10'(ROW_RO)}, va_of(fresh_vpn(), 12'h100), 64, 20'h70707, 0);
    fault_case(key_c, va + 64'h200, 0, PASID_C, 0);
    fault_case(key_c, va + 64'h200, 4097, PASID_C, 0);
    fault_case(key_c, va + 64'h200, 8191, PASID_C, 0);
    fault_case(key_c, va | 64'h0200_0000_0000_0000, 64, PASID_C, 0);
    fault_case(key_c, va | 64'h0100_0000_0000_0000, 64, PASID_C, 0);
    fault_case(key_wide, 64'hFFFF_FFFE, 1, PASID_WIDE, 1);
    fault_case(key_wide, 64'hFFFF_FFFF, 1, PASID_WIDE, 0);
    fault_case(key_wide, 64'hFFFF_F000, 4096, PASID_WIDE, 0);
    fault_case(key_wide, 64'hFFFF_E000, 4096, PASID_WIDE, 1);
    fault_case(key_wide, 64'h0, 64, PASID_WIDE, 1);
    fault_case(key_top, 64'hFFFF_FFFF_FFFF_FFFF, 1, PASID_TOP, 1);
    fault_case(key_top, 64'hFFFF_FFFF_FFFF_FFF0, 32, PASID_TOP, 0);
    fault_case(key_top, 64'hFFFF_FFFF_FFFF_F000, 4096, PASID_TOP, 1);
    fault_case(key_top, 64'hFFFF_FFFF_FFFF_EFF8, 16, PASID_TOP, 1);
    fault_case(key_top, 64'h01FF_FFFF_FFFF_F000, 64, PASID_TOP, 0);
    foreach (fault_ids[n]) wait_received(fault_ids[n]);
    foreach (fault_ids[n])
      if ((writes[fault_ids[n]].verdict == V_PASS) != fault_want[n])
        fail($sformatf("region case %0d: reference verdict %0d disagrees with the case", n, writes[fault_ids[n]].verdict));
    wait_quiet();
    expect_irq(4'h1, "after region faults");
    csr_write(A_IRQ_ENABLE, 32'h1);
    expect_irq(4'h1, "region fault enabled");
    csr_write(A_IRQ_STATUS, 32'h1);
    expect_irq(4'h0, "region fault cleared");
    check_counters();

    // ATS FAULT COMPLETIONS
    csr_write(A_IRQ_ENABLE, 32'hA);
    f1 = fresh_vpn();
    f2 = fresh_vpn();
    void'(fresh_vpn());
    set_fault(page_a(f1), 1);
    set_fault(page_a(f2), 1);
    ids.delete();
    ids.push_back(send_a(f1, 12'h100, 300));
    ids.push_back(send_a(f1, 12'h800, 100));
    ids.push_back(send_a(f2, 12'hF00, 512));
    foreach (ids[n]) wait_received(ids[n]);
    mark_page_pending(page_a(f1), 0, 0, 1);
    mark_page_pending(page_a(f2), 0, 0, 1);
    wait_quiet();
    expect_irq(4'hA, "after ATS faults");
    csr_write(A_IRQ_STATUS, 32'h2);
    expect_irq(4'h8, "ATS fault cleared");
    csr_write(A_IRQ_STATUS, 32'h8);
    expect_irq(4'h0, "cancel cleared");

    // UNEXPECTED MESSAGES
    csr_write(A_IRQ_ENABLE, 32'h4);
    for (int t = 0; t < 16; t++) begin
      if (t == 1 || t == 2) continue;
      data = {rand32(), rand32(), rand32(), rand32()};
      data[3:0] = 4'(t);
      ats_push(data, M_BAD, -1, cyc);
    end
    wait_quiet();
    expect_irq(4'h4, "after unexpected messages");
    csr_write(A_IRQ_STATUS, 32'h4);
    expect_irq(4'h0, "unexpected message cleared");
    settle_and_check();

    // STALE COMPLETIONS
    s1 = fresh_vpn();
    ats_hold = 1;
    t0 = cyc;
    id = send_a(s1, 12'h100, 128);
    wait_request(page_a(s1), t0);
    ats_hold = 0;
    k = ats_find(page_a(s1));
    tag = areqs[k].tag;
    data = '0;
    data[3:0] = 4'd1;
    data[13:4] = {4'(tag[9:6] + 4'd5), tag[5:0]};
    data[55:16] = fresh_ppn();
    ats_push(data, M_STALE, -1, cyc);
    cycles(80);
    void'(ats_release_page(page_a(s1), cyc));
    wait_settled(id);
    if (!write_sent(id)) fail("write lost after a completion of the wrong generation");
    wait_quiet();
    data[13:4] = tag;
    data[55:16] = fresh_ppn();
    ats_push(data, M_STALE, -1, cyc);
    cycles(40);
    data[13:4] = {tag[9:6], 3'(range(0, NBANKS - 1)), 3'(range(0, 7))};
    data[55:16] = fresh_ppn();
    ats_push(data, M_STALE, -1, cyc);
    wait_quiet();
    id = send_a(s1, 12'h400, 64);
    wait_settled(id);
    if (!write_sent(id)) fail("write to a page after stale completions not delivered");
    t0 = cyc;
    id = send_a(s1, 12'h600, 64);
    wait_settled(id);
    if (ats_requested_since(page_a(s1), t0)) fail("page missed again after stale completions");

    // a completion whose tag names a bank that does not exist
    data[13:4] = {tag[9:6], 3'b111, 3'(range(0, 7))};
    data[55:16] = fresh_ppn();
    ats_push(data, M_STALE, -1, cyc);
    wait_quiet();

    // fault completions of parked and of arriving pieces, more slots than staging holds, then every slot and entry free
    mc_region();
    ids.delete();
    for (int n = 0; n < 10; n++) begin
      f1 = 45'h10800 + 45'(NBANKS * n);
      mc_prepare('{f1});
      set_fault(page_mc(f1), 1);
      ats_hold = n % 2;
      t0 = cyc;
      id = send_mc(f1, 12'h000, 4096);
      ids.push_back(id);
      ids.push_back(send_mc(f1, 12'h100, 256));
      wait_request(page_mc(f1), t0);
      if (n % 2 == 1) begin
        wait_received(id);
        cycles(100);
        void'(ats_release_page(page_mc(f1), cyc));
      end
      ats_hold = 0;
      foreach (ids[k]) if (writes[ids[k]].received) mark_write(ids[k], 0, 1);
    end
    foreach (ids[k]) wait_received(ids[k]);
    foreach (ids[k]) mark_write(ids[k], 0, 1);
    ats_release_all(cyc);
    settle();
    check_resources(45'h10A00, "after the fault completions");
    settle_and_check();
    setup_regions();

    // fault completions for every entry, then every entry taken again
    for (int round = 0; round < 2; round++) begin
      ats_hold = 1;
      base = fresh_block(8 * NBANKS);
      ids.delete();
      for (int k = 0; k < 8 * NBANKS; k++) begin
        if (round == 0) set_fault(page_a(base + 45'(k)), 1);
        ids.push_back(send_a(base + 45'(k), 12'h100, 256));
      end
      wait_open_requests(8 * NBANKS);
      ats_hold = 0;
      foreach (ids[k]) mark_write(ids[k], round == 1, round == 0);
      cycles(20);
      ats_release_all(cyc);
      if (round == 1) wait_all_settled(ids);
      settle();
    end
  endtask

  // CREDITS
  task automatic test_credits();
    logic [44:0] h;
    logic [44:0] vpns [$];
    int ids [$];
    longint b0;
    longint s0;
    int credits_before;
    h = fresh_block(16);
    for (int k = 0; k < 10; k++) vpns.push_back(h + 45'(k));
    prefill(vpns);
    wait_quiet();
    if (block_credits != 64) fail($sformatf("block holds %0d credits when idle, expected 64", block_credits));

    // long stretches without credits
    for (int round = 0; round < 3; round++) begin
      wait_quiet();
      ids.delete();
      credits_before = block_credits;
      b0 = fab_beats;
      s0 = rx_stall_edges;
      fab_hold = 1;
      for (int k = 0; k < 12; k++) ids.push_back(send_a(h + 45'(range(0, 8)), range(0, 4095), 4096));
      cycles(1500);
      if (fab_beats - b0 != credits_before)
        fail($sformatf("block sent %0d beats on %0d credits", fab_beats - b0, credits_before));
      if (rx_stall_edges == s0) fail("back-pressure from the host port never reached rx_ready");
      fab_hold = 0;
      cycles(range(50, 300));
      fab_hold = 1;
      cycles(range(200, 600));
      fab_hold = 0;
      wait_all_settled(ids);
    end
    wait_quiet();

    // one credit at a time
    fab_credit_cap = 1;
    ids.delete();
    for (int k = 0; k < 4; k++) ids.push_back(send_a(h + 45'(range(0, 8)), range(0, 4095), range(1, 4096)));
    wait_all_settled(ids);

    // The same with one-beat writes that all start in bank 0, half of them across a page. Bank 0
    // holds up the lanes, so the piece queue stays nearly full while writes of one and two
    // pieces are taken.
    ids.delete();
    for (int k = 0; k < 96; k++) begin
      if (chance(50)) ids.push_back(send_a(h + 45'(NBANKS * range(0, 1)), 4096 - range(1, 63), 64));
      else ids.push_back(send_a(h + 45'(NBANKS * range(0, 2)), 64 * range(0, 62), range(1, 64)));
    end
    wait_all_settled(ids);
    foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("short write %0d not delivered one credit at a time", k));
    fab_credit_cap = 64;
    wait_quiet();

    // exact grants
    fabric_starve(h + 9, 0);
    ids.delete();
    for (int k = 0; k < 2; k++) ids.push_back(send_a(h + 45'(k), 12'h000, 4096));
    for (int grant = 1; grant <= 6; grant++) begin
      b0 = fab_beats;
      fab_grants = grant;
      cycles(120);
      if (fab_beats - b0 != grant) fail($sformatf("block sent %0d beats on %0d granted credits", fab_beats - b0, grant));
    end
    fabric_normal();
    wait_all_settled(ids);
    wait_quiet();

    // random drain, credits at their maximum in between
    fab_drain_pct = 30;
    ids.delete();
    for (int k = 0; k < 10; k++) ids.push_back(send_a(h + 45'(range(0, 8)), range(0, 4095), range(1, 4096)));
    wait_all_settled(ids);
    fab_drain_pct = 100;
    wait_quiet();
    if (block_credits != 64) fail($sformatf("block holds %0d credits after the traffic, expected 64", block_credits));

    // too many credits, returned while the host port is idle
    fabric_starve(h + 9, 60);
    credits_before = fab_credits_dropped;
    fab_over_return = 1;
    fab_credit_cap = 1000;
    fab_grants = 20;
    cycles(100);
    fab_over_return = 0;
    fab_credit_cap = 64;
    if (block_credits != 64 || fab_credits_dropped - credits_before != 16)
      fail($sformatf("after 20 credits on 60: model holds %0d, dropped %0d", block_credits, fab_credits_dropped - credits_before));

    // afterwards exactly 64 beats leave, then one per granted credit
    ids.delete();
    b0 = fab_beats;
    for (int k = 0; k < 3; k++) ids.push_back(send_a(h + 45'(k), 12'h000, 4096));
    cycles(800);
    if (fab_beats - b0 != 64) fail($sformatf("block sent %0d beats on 64 credits after too many were returned", fab_beats - b0));
    for (int grant = 1; grant <= 3; grant++) begin
      b0 = fab_beats;
      fab_grants = grant;
      cycles(120);
      if (fab_beats - b0 != grant) fail($sformatf("block sent %0d beats on %0d credits granted after the overflow", fab_beats - b0, grant));
    end
    fabric_normal();
    wait_all_settled(ids);
    wait_quiet();
    if (block_credits != 64) fail($sformatf("block holds %0d credits after the overflow case, expected 64", block_credits));

    // PARKED PIECES BEFORE LATER HITS
    credits_parked_before_hits();
  endtask

  // PARKED PIECES BEFORE LATER HITS
  // A fabric of two credits drains each beat 0 to 10 clk_h cycles after it arrives. One to five
  // writes on an uncached page P park behind its request, and 16 writes on P follow 5 to 60
  // cycles apart once the completion is taken, half of them one beat long, so that they join
  // the entry while its replays last and hit once it is free. Pieces of one page leave in
  // receive order, which the scoreboard checks, so no later hit passes a piece that joined.
  task automatic credits_parked_before_hits();
    logic [44:0] p;
    logic [44:0] filler;
    logic [44:0] vpns [$];
    longint t0;
    int ids [$];
    int len;
    int parked;
    filler = fresh_vpn();
    vpns.push_back(filler);
    prefill(vpns);
    wait_quiet();
    fabric_starve(filler, 2);
    fab_manual = 0;
    fab_owed = 0;
    fab_occupancy = 0;
    fab_drain_max = 10;
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    for (int round = 0; round < 16; round++) begin
      p = fresh_vpn();
      ids.delete();
      ats_hold = 1;
      t0 = cyc;
      parked = range(1, 5);
      for (int k = 0; k < parked; k++) begin
        len = range(1, 1024);
        ids.push_back(send_a(p, range(0, 4096 - len), len));
      end
      wait_request(page_a(p), t0);
      foreach (ids[k]) wait_received(ids[k]);
      cycles(range(0, 20));
      void'(ats_release_page(page_a(p), cyc));
      ats_hold = 0;
      wait_completion(page_a(p), t0);
      for (int k = 0; k < 16; k++) begin
        cycles(range(5, 60));
        len = chance(50) ? range(1, 64) : range(65, 512);
        ids.push_back(send_a(p, range(0, 4096 - len), len));
      end
      wait_all_settled(ids);
      foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write %0d on a page with parked pieces was not delivered", ids[k]));
    end

    // The same with a piece of 512 bytes and one of 8 bytes parked, so that the first waits for
    // credits on the host port while the second is replayed, and a 29-byte write taken d cycles
    // after the completion, for d from 5 to 60.
    for (int d = 5; d <= 60; d++) begin
      p = fresh_vpn();
      ids.delete();
      ats_hold = 1;
      t0 = cyc;
      ids.push_back(send_a(p, 12'h000, 512));
      ids.push_back(send_a(p, 12'hCC3, 8));
      wait_request(page_a(p), t0);
      foreach (ids[k]) wait_received(ids[k]);
      void'(ats_release_page(page_a(p), cyc));
      ats_hold = 0;
      wait_completion(page_a(p), t0);
      while (cyc < ats_completed_at(page_a(p), t0) + d - 2) step();
      ids.push_back(send_a(p, 12'hD27, 29));
      wait_all_settled(ids);
      foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write %0d on a page with parked pieces was not delivered", ids[k]));
    end

    // A parked piece of 512 bytes and one of 8 bytes, and no credit. After the completion the
    // fabric grants g credits, for g from 0 to 4, and a 29-byte write on P is taken 100 cycles
    // later, while the 8-byte piece may still wait to be replayed.
    fab_manual = 1;
    fabric_normal();
    for (int g = 0; g <= 4; g++) begin
      wait_quiet();
      fabric_starve(filler, 0);
      p = fresh_vpn();
      ids.delete();
      ats_hold = 1;
      t0 = cyc;
      ids.push_back(send_a(p, 12'h000, 512));
      ids.push_back(send_a(p, 12'hCC3, 8));
      wait_request(page_a(p), t0);
      foreach (ids[k]) wait_received(ids[k]);
      void'(ats_release_page(page_a(p), cyc));
      ats_hold = 0;
      wait_completion(page_a(p), t0);
      cycles(100);
      fab_grants = g;
      cycles(100);
      ids.push_back(send_a(p, 12'hD27, 29));
      cycles(100);
      fabric_normal();
      wait_all_settled(ids);
      foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write %0d on a page with parked pieces was not delivered", ids[k]));
    end
    wait_quiet();
  endtask

  // CONTROL REGISTERS
  task automatic test_csr();
    logic [11:0] ro [$];
    logic [11:0] unmapped [$];
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] want;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] snapshot [8];
    logic [127:0] row;
    logic [127:0] back;
    logic [44:0] v;
    logic [3:0] strb;
    int rd;
    int wr;
    int id;
    int count;
    bit busy_seen;

    ax_stall = 5;
    csr_expect(A_ID, 32'h5242_5401);
    csr_expect(A_CONFIG, {16'd512, 8'd8, 8'(NBANKS)});
    csr_expect(A_STATUS, 32'h0000_0006, 32'h0000_0007);
    csr_expect(A_CMD, 32'h0, 32'h1);

    // read-only registers ignore writes
    ro = '{A_ID, A_CONFIG, A_STATUS, A_WRITES, A_REGION_FAULTS, A_HIT, A_MISS, A_REQUESTS, A_ATS_FAULTS, A_STALE,
           A_INVALIDATIONS, A_BAD, A_CANCELLED, A_HOST_DROPS, A_HOST_WRITES};
    foreach (ro[k]) begin
      csr_read(ro[k], value);
      csr_write(ro[k], ~value);
      csr_expect(ro[k], value);
    end

    // RW registers and their byte strobes
    for (int r = 0; r < 6; r++) begin
      addr = r < 4 ? A_DATA0 + 12'(4 * r) : r == 4 ? A_INDEX : A_IRQ_ENABLE;
      mask = r < 4 ? 32'hFFFF_FFFF : r == 4 ? 32'h0000_03FF : 32'h0000_000F;
      want = rand32();
      csr_write(addr, want);
      csr_expect(addr, want, mask);
      for (int n = 0; n < 8; n++) begin
        strb = n < 4 ? 4'(1 << n) : 4'(rand32());
        value = rand32();
        csr_write(addr, value, strb);
        for (int b = 0; b < 4; b++) if (strb[b]) want[8*b +: 8] = value[8*b +: 8];
        csr_expect(addr, want, mask);
      end
      csr_write(addr, ~want, 4'h0);
      csr_expect(addr, want, mask);
    end
    csr_write(A_IRQ_ENABLE, 32'h0);

    // write one to clear, and the interrupt
    csr_write(A_IRQ_STATUS, 32'hF);
    expect_irq(4'h0, "cleared");
    id = send(KEY_A ^ 32'h0000_0400, va_of(fresh_vpn(), 0), 64, PASID_A);
    data = '0;
    data[3:0] = 4'h9;
    ats_push(data, M_BAD, -1, cyc);
    wait_quiet();
    expect_irq(4'h5, "region fault and unexpected message");
    csr_write(A_IRQ_STATUS, 32'h0);
    expect_irq(4'h5, "write of zero");
    csr_write(A_IRQ_ENABLE, 32'h4);
    expect_irq(4'h5, "unexpected message enabled");
    csr_write(A_IRQ_STATUS, 32'h1);
    expect_irq(4'h4, "region fault cleared");
    csr_write(A_IRQ_ENABLE, 32'h1);
    expect_irq(4'h4, "enable moved away");
    csr_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_irq(4'h0, "all cleared");
    csr_write(A_IRQ_ENABLE, 32'h0);

    // unmapped addresses
    for (int r = 0; r < 4; r++) csr_write(A_DATA0 + 12'(4 * r), rand32());
    csr_write(A_INDEX, 32'h0000_0123);
    csr_write(A_IRQ_ENABLE, 32'h0000_0002);
    for (int r = 0; r < 4; r++) csr_read(A_DATA0 + 12'(4 * r), snapshot[r]);
    csr_read(A_INDEX, snapshot[4]);
    csr_read(A_IRQ_ENABLE, snapshot[5]);
    foreach (CSR_UNMAPPED[k]) unmapped.push_back(CSR_UNMAPPED[k]);
    foreach (unmapped[k]) begin
      csr_expect(unmapped[k], 32'h0);
      csr_write(unmapped[k], 32'hFFFF_FFFF);
      csr_expect(unmapped[k], 32'h0);
    end
    for (int r = 0; r < 4; r++) csr_expect(A_DATA0 + 12'(4 * r), snapshot[r]);
    csr_expect(A_INDEX, snapshot[4], 32'h3FF);
    csr_expect(A_IRQ_ENABLE, snapshot[5], 32'hF);
    csr_write(A_IRQ_ENABLE, 32'h0);

    // row write and read commands
    for (int n = 0; n < 6; n++) begin
      rd = n == 0 ? 0 : n == 1 ? 1023 : range(2, 1022);
      if (rd == ROW_A || rd == ROW_B) rd = 3;
      row = {rand32(), rand32(), rand32(), rand32()};
      region_write(rd, row);
      for (int r = 0; r < 4; r++) csr_write(A_DATA0 + 12'(4 * r), 32'h0);
      region_read(rd, back);
      if (back != row) fail($sformatf("row %0d reads back %032h, written %032h", rd, back, row));
    end

    // busy: a status read right behind a row command
    busy_seen = 0;
    for (int n = 0; n < 4; n++) begin
      csr_write(A_INDEX, 32'd5);
      wr = axi_write(A_CMD, 32'd2, 4'hF);
      rd = axi_read(A_STATUS);
      count = 0;
      while (!(ax_done.exists(wr) && ax_done.exists(rd)) && count < 2000) begin
        step();
        count++;
      end
      if (ax_rdata.exists(rd) && ax_rdata[rd][0]) busy_seen = 1;
      wait_row_idle();
    end
    note($sformatf("row access busy %s seen by a status read behind the command", busy_seen ? "was" : "was not"));

    // a row write is seen by every write received after it finishes
    v = fresh_vpn();
    id = send_a(v, 12'h100, 64);
    wait_settled(id);
    if (!write_sent(id)) fail("write before the row change not delivered");
    region_write(ROW_A, make_row(BASE_A, LENGTH_A, PASID_A, TAG_A, 0, 1, 1));
    id = send_a(v, 12'h200, 64);
    wait_settled(id);
    if (writes[id].verdict == V_PASS) fail("bench: write after the row change was not expected to pass");
    region_write(ROW_A, make_row(BASE_A, LENGTH_A, PASID_A, TAG_A, 1, 1, 1));
    id = send_a(v, 12'h300, 64);
    wait_settled(id);
    if (!write_sent(id)) fail("write after the row was restored not delivered");

    // a read and a write at once, with stalls on every channel
    for (int n = 0; n < 20; n++) begin
      value = rand32();
      wr = axi_write(A_DATA0 + 12'(4 * (n % 4)), value, 4'hF);
      rd = axi_read(A_ID);
      count = 0;
      while (!(ax_done.exists(wr) && ax_done.exists(rd)) && count < 2000) begin
        step();
        count++;
      end
      if (!ax_rdata.exists(rd) || ax_rdata[rd] != 32'h5242_5401) fail("ID read beside a write returned a wrong value");
      csr_expect(A_DATA0 + 12'(4 * (n % 4)), value);
    end
    ax_stall = 0;
  endtask
  // CORE RESET
  task automatic wait_idle(int limit = 20000);
    int count;
    count = 0;
    while (traffic_busy()) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("traffic not idle after %0d cycles", limit));
        return;
      end
    end
    cycles(20);
  endtask

  task automatic wait_axi(int id, int limit = 1000);
    int count;
    count = 0;
    while (!ax_done.exists(id)) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("AXI transaction %0d not answered after the reset", id));
        return;
      end
    end
    if (ax_lost.exists(id)) fail($sformatf("AXI transaction %0d held through the reset was lost", id));
  endtask

  task automatic random_traffic(logic [44:0] hot, int count);
    logic [44:0] v;
    for (int k = 0; k < count; k++) begin
      if (chance(50)) v = hot + 45'(range(0, 3));
      else begin
        v = fresh_vpn();
        void'(fresh_vpn());
      end
      void'(send_a(v, range(0, 4095), chance(30) ? range(1, 4096) : range(1, 512)));
    end
  endtask

  task automatic test_reset_core();
    logic [44:0] h;
    logic [44:0] vpns [$];
    logic [31:0] status;
    int leftover;
    int rd;
    int n;
    int count;
    bit busy_seen;
    for (int round = 0; round < 3; round++) begin
      h = fresh_block(8);
      vpns.delete();
      for (int k = 0; k < 4; k++) vpns.push_back(h + 45'(k));
      prefill(vpns);
      ats_lat_min = 20;
      ats_lat_max = 300;
      random_traffic(h, 16);
      cycles(range(150, 500));

      // reset in mid-traffic, with a write, a read and an ATS message waiting at the ports
      rx_q.delete();
      ax_hold_in_reset = 1;
      ats_hold_in_reset = 1;
      rst_core_n = 0;
      cycles(3);
      leftover = send_a(h, 12'h100, 64);
      rd = axi_read(A_ID);
      cycles(range(1, 12));
      rst_core_n = 1;
      wait_axi(rd);
      if (ax_rdata.exists(rd) && ax_rdata[rd] != 32'h5242_5401) fail("ID read in the first cycle after the reset is wrong");
      ax_hold_in_reset = 0;
      ats_hold_in_reset = 0;
      busy_seen = 0;
      count = 0;
      do begin
        csr_read(A_STATUS, status);
        if (status[0]) busy_seen = 1;
        count++;
      end while (status[0] && count < 200);
      if (!busy_seen) fail("STATUS bit 0 was not seen during the region clear");
      wait_ready();
      wait_received(leftover);
      n = ats_invalidate(h, 0, PASID_A, 0, cyc);
      wait_inv(n);
      settle_and_check();
      if (e_writes != 1 || e_region_faults != 1) fail("bench: the write waiting at the port was not the only one after the reset");

      // after the reset the table is empty until it is written again
      setup_regions();
      ats_lat_min = 8;
      ats_lat_max = 60;
      random_traffic(h, 12);
      wait_quiet();
    end
    ats_up_case(0, -1);
    ats_up_case(3, -1);
    if (mc_wanted(1)) mc1_core_reset();
    scan_clocks();
  endtask

  // SCAN MODE CLOCKS
  // In scan mode every domain runs on scan_clk, so each forwarded clock edge is a scan_clk edge
  // while clk_core keeps running.
  int scan_rises;
  int scan_h_rises;
  int scan_q_rises;

  always @(posedge scan_clk) if (scan_test == 2) scan_rises++;

  always @(posedge clk_h_out) begin
    if (scan_test == 2) begin
      scan_h_rises++;
      if (scan_clk !== 1'b1) fail("clk_h_out rises while scan_clk is low in scan mode");
    end
  end

  always @(posedge clk_q_out) begin
    if (scan_test == 2) begin
      scan_q_rises++;
      if (scan_clk !== 1'b1) fail("clk_q_out rises while scan_clk is low in scan mode");
    end
  end

  task automatic scan_clocks();
    wait_quiet();
    scan_test = 1;
    rst_core_n = 0;
    rst_h_n = 0;
    rst_q_n = 0;
    cycles(8);
    scan_mode = 1;
    cycles(20);
    scan_rises = 0;
    scan_h_rises = 0;
    scan_q_rises = 0;
    scan_test = 2;
    cycles(120);
    scan_test = 1;
    if (scan_rises < 6) fail($sformatf("bench: %0d scan_clk edges in the scan mode window", scan_rises));
    if (scan_h_rises != scan_rises || scan_q_rises != scan_rises)
      fail($sformatf("in scan mode clk_h_out rose %0d and clk_q_out %0d times on %0d scan_clk edges", scan_h_rises,
                     scan_q_rises, scan_rises));
    scan_mode = 0;
    cycles(8);
    scan_test = 0;
    rst_core_n = 1;
    rst_h_n = 1;
    rst_q_n = 1;
    wait_ready();
    setup_regions();
  endtask

  // H RESET
  task automatic test_reset_h();
    logic [44:0] h;
    logic [44:0] p;
    logic [44:0] r;
    logic [44:0] vpns [$];
    longint b0;
    longint t0;
    int id;
    int pk;
    int hr;
    int count;

    if (ack_only > 0) begin
      if (ack_only == 4) for (int variant = 0; variant < 2; variant++) h_reset_ack_unstarted(variant);
      return;
    end

    h = fresh_block(8);
    vpns.push_back(h);
    vpns.push_back(h + 1);
    prefill(vpns);
    wait_quiet();
    for (int kind = 0; kind < 2; kind++) begin
      for (int beat = 0; beat < 32; beat++) begin
        p = fresh_vpn();
        ats_hold = 1;
        t0 = cyc;
        pk = send_a(p, 12'h100, 256);
        wait_request(page_a(p), t0);
        ats_hold = 0;
        b0 = fab_beats;
        if (kind == 0) id = send_a(h, 12'h000, 4096);
        else begin
          r = fresh_vpn();
          id = send_a(r, 12'h000, 4096);
        end
        count = 0;
        while (fab_beats - b0 < beat + 1) begin
          step();
          count++;
          if (count > 3000) begin
            fail($sformatf("host beat %0d of the %s never came", beat, kind == 0 ? "hit" : "replay"));
            return;
          end
        end
        rst_h_n = 0;
        cycles(12);
        hr = send_a(h + 1, 12'h200, 128);
        cycles(range(0, 6));
        rst_h_n = 1;
        count = 0;
        while (host_up_now !== 1'b1 && count < 100) begin
          step();
          count++;
        end
        mark_write(pk, 1, 0);
        void'(ats_release_page(page_a(p), cyc + 10));
        wait_settled(pk);
        wait_settled(hr);
        if (!write_sent(pk)) fail("parked piece lost by an h reset");
        if (!write_sent(hr)) fail("write received during the h reset was lost");
        settle();
      end
    end
    ats_up_case(1, -1);
    csr_expect(A_ID, 32'h5242_5401);

    // A PIECE CANCELLED AS THE H RESET STARTS
    h_reset_after_invalidation();

    // PARKED PIECE AND A HIT DURING AN H RESET
    h_reset_parked_before_hit();

    // ACKNOWLEDGE DURING AN H RESET
    for (int variant = 0; variant < 2; variant++) h_reset_ack_unstarted(variant);
  endtask

  // A PIECE CANCELLED AS THE H RESET STARTS
  // P is cached and the block holds no credit, so a one-beat hit on P waits in the formatter. The
  // block takes an invalidation of P, and rst_h_n falls d cycles later and is held 8 cycles, for
  // d from 0 to 47. The piece is never sent, and it is counted once, in CANCELLED or in
  // HOST_DROPS.
  task automatic h_reset_after_invalidation();
    logic [44:0] p;
    logic [44:0] filler;
    logic [44:0] vpns [$];
    longint t_i;
    int id;
    int n;
    int skipped0;
    int cancelled0;
    int cancelled1;
    int drops0;
    int drops1;
    int count;
    filler = fresh_vpn();
    for (int d = 0; d < 48; d++) begin
      p = fresh_vpn();
      vpns.delete();
      vpns.push_back(p);
      vpns.push_back(filler);
      prefill(vpns);
      wait_quiet();
      fabric_starve(filler, 0);
      read_count(A_CANCELLED, cancelled0);
      read_count(A_HOST_DROPS, drops0);
      skipped0 = e_skipped;
      id = send_a(p, 12'h100, 64);
      wait_received(id);
      cycles(30);
      t_i = next_q_edge(cyc + 8);
      n = ats_invalidate(p, 0, PASID_A, 0, t_i - 4);
      while (cyc < t_i + d - 1) step();
      mark_write(id, 0, 1);
      pulse_reset(1, 8);
      count = 0;
      while (host_up_now !== 1'b1 && count < 100) begin
        step();
        count++;
      end
      fabric_normal();
      wait_inv(n);
      settle();
      if (invs[n].accepted != t_i) fail($sformatf("bench: invalidation taken at %0d, planned at %0d", invs[n].accepted, t_i));
      read_count(A_CANCELLED, cancelled1);
      read_count(A_HOST_DROPS, drops1);
      if (cancelled1 - cancelled0 + drops1 - drops0 != e_skipped - skipped0)
        fail($sformatf("h reset %0d cycles after an invalidation: %0d piece gone, CANCELLED went up by %0d and HOST_DROPS by %0d",
                       d, e_skipped - skipped0, cancelled1 - cancelled0, drops1 - drops0));
    end
    wait_quiet();
  endtask

  // PARKED PIECE AND A HIT DURING AN H RESET
  // A 4-byte write at 0x91C misses on P and parks. Its completion is taken, and rst_h_n falls o
  // cycles later, for o from 6 to 16, and is held 8 cycles. An 815-byte write at 0x3C6 on P is
  // offered as the pin falls and hits. Parked pieces stay through an h reset and pieces of one
  // page leave in receive order, so the parked piece is sent first.
  task automatic h_reset_parked_before_hit();
    logic [44:0] p;
    longint t0;
    longint t_c;
    int a;
    int b;
    for (int o = 6; o <= 16; o++) begin
      p = fresh_vpn();
      ats_hold = 1;
      t0 = cyc;
      a = send_a(p, 12'h91C, 4);
      wait_request(page_a(p), t0);
      ats_hold = 0;
      t_c = next_q_edge(cyc + 12);
      void'(ats_release_page(page_a(p), t_c - 4));
      while (cyc < t_c + o - 1) step();
      rst_h_n = 0;
      b = send_a(p, 12'h3C6, 815);
      cycles(8);
      rst_h_n = 1;
      wait_received(b);
      mark_write(a, 1, 0);
      mark_write(b, 1, 0);
      wait_settled(a);
      wait_settled(b);
      if (ats_first_completed_at(page_a(p), t0) != t_c) fail("bench: completion of the parked piece not taken at its planned edge");
      if (!write_sent(a) || !write_sent(b)) fail($sformatf("parked piece or hit lost by an h reset %0d cycles after the completion", o));
      else if (pieces[piece_id(b, 0)].visible_edge < pieces[piece_id(a, 0)].visible_edge)
        fail($sformatf("hit on P received during an h reset %0d cycles after the completion left before the older parked piece", o));
      settle();
    end
  endtask

  // ACKNOWLEDGE DURING AN H RESET
  // Pages A1 to A6 and P are cached and rst_h_n is held low for H_ACK_RESET cycles. In variant 0
  // six one-beat writes are taken on successive cycles from 20 cycles into the reset, so every
  // piece must be sent after it. In variant 1 they wait for credits when the pin falls, and the
  // reset may drop the pieces in the formatter. P is invalidated 150 cycles after the last
  // write or the fall, whichever is later. No piece can start while the pin is low, so the
  // acknowledge must come within ACK_BOUND cycles, long before the pin rises.
  localparam int H_ACK_RESET = 5000;

  task automatic h_reset_ack_unstarted(int variant);
    logic [44:0] a;
    logic [44:0] p;
    logic [44:0] filler;
    logic [44:0] vpns [$];
    longint fall;
    longint rise;
    longint sent;
    string what;
    int ids [$];
    int n;
    int delay;
    int count;

    what = variant == 0 ? "received in it" : "waiting for credits at the fall";
    a = fresh_block(8);
    p = a + 45'd6;
    filler = fresh_vpn();
    vpns.push_back(p);
    vpns.push_back(filler);
    for (int k = 0; k < 6; k++) vpns.push_back(a + 45'(k));
    prefill(vpns);
    wait_quiet();
    if (variant == 1) begin
      fabric_starve(filler, 0);
      for (int k = 0; k < 6; k++) ids.push_back(send_a(a + 45'(k), 12'h040, 64));
      foreach (ids[k]) wait_received(ids[k]);
      cycles(150);
    end
    rst_h_n = 0;
    fall = cyc;
    if (variant == 0) begin
      cycles(20);
      for (int k = 0; k < 6; k++) ids.push_back(send_a(a + 45'(k), 12'h040, 64));
      foreach (ids[k]) begin
        wait_received(ids[k]);
        mark_write(ids[k], 1, 0);
      end
    end
    cycles(150);

    // invalidation of P while the pin is low
    n = ats_invalidate(p, 0, PASID_A, 0, cyc);
    sent = cyc;
    while (cyc < fall + H_ACK_RESET) step();
    rst_h_n = 1;
    rise = cyc;
    count = 0;
    while (host_up_now !== 1'b1 && count < 100) begin
      step();
      count++;
    end
    fabric_normal();
    wait_inv(n);
    delay = int'(invs[n].acked - sent);
    note($sformatf("acknowledge during an h reset with six hits %s: %0d cycles after the invalidation was sent", what, delay));
    if (invs[n].state != I_ACKED || delay > ACK_BOUND || invs[n].acked >= rise)
      fail($sformatf("invalidation of P sent during an h reset with six hits %s was acknowledged %0d cycles after it was sent, %0d after rst_h_n rose, not within %0d",
                     what, delay, int'(invs[n].acked - rise), ACK_BOUND));
    settle();
    if (variant == 0)
      foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("the write on A%0d received during the h reset was not sent", k + 1));
  endtask

  // Q RESET
  task automatic test_reset_q();
    logic [44:0] v;
    logic [44:0] p;
    logic [44:0] q;
    logic [44:0] other;
    logic [44:0] vpns [$];
    int ids [$];
    int queued [$];
    longint t0;
    longint t_c;
    longint t_i;
    int a;
    int n;
    int s;
    int f;
    int wt;
    int count;
    ats_replay_forgotten = 1;

    // each cycle of a completion crossing
    for (int o = -4; o <= 16; o++) begin
      p = fresh_vpn();
      ats_hold = 1;
      t0 = cyc;
      a = send_a(p, 12'h100, 256);
      wait_request(page_a(p), t0);
      ats_hold = 0;
      t_c = next_q_edge(cyc + 12);
      void'(ats_release_page(page_a(p), t_c - 4));
      while (cyc < t_c + o - 1) step();
      rst_q_n = 0;
      cycles(16);
      rst_q_n = 1;
      if (ats_completed_at(page_a(p), t0) < 0) mark_write(a, 1, 0);
      count = 0;
      while (ats_up_now !== 1'b1 && count < 200) begin
        step();
        count++;
      end
      cycles(160);
      q = fresh_vpn(int'(p % NBANKS));
      ids.delete();
      ids.push_back(send_a(q, 12'h100, 64));
      ids.push_back(send_a(p, 12'h300, 64));
      wait_all_settled(ids);
      foreach (ids[k]) if (!write_sent(ids[k])) fail($sformatf("write after the q reset (offset %0d) not delivered", o));
      settle();
    end

    // each cycle of an invalidation in progress
    for (int o = 0; o <= 40; o += 4) begin
      v = fresh_block(8);
      vpns.delete();
      for (int k = 0; k < 8; k++) vpns.push_back(v + 45'(k));
      prefill(vpns);
      n = ats_invalidate(v, 3, PASID_A, 0, cyc);
      count = 0;
      while (invs[n].state == I_QUEUED && count < 400) begin
        step();
        count++;
      end
      t_i = invs[n].accepted;
      while (cyc < t_i + o - 1) step();
      rst_q_n = 0;
      cycles(16);
      rst_q_n = 1;
      count = 0;
      while (ats_up_now !== 1'b1 && count < 200) begin
        step();
        count++;
      end
      cycles(160);
      t0 = cyc;
      ids.delete();
      foreach (vpns[k]) ids.push_back(send_a(vpns[k], 12'h500, 64));
      wait_all_settled(ids);
      foreach (vpns[k]) begin
        if (!write_sent(ids[k])) fail($sformatf("write after the q reset (offset %0d) not delivered", o));
        if (!ats_requested_since(page_a(vpns[k]), t0))
          fail($sformatf("%s hit after a q reset during its invalidation (offset %0d)", page_name(page_a(vpns[k])), o));
      end
      wait_idle();
    end

    // filled pieces not yet sent are cancelled, waiting requests go again
    v = fresh_block(4);
    other = fresh_vpn();
    vpns.delete();
    vpns.push_back(v);
    vpns.push_back(v + 1);
    vpns.push_back(other);
    prefill(vpns);
    wait_quiet();
    fabric_starve(other, 1);
    s = send_a(v, 12'h000, 512);
    count = 0;
    while (!(fab_open && block_credits == 0) && count < 500) begin
      step();
      count++;
    end
    for (int k = 0; k < 3; k++) queued.push_back(send_a(v + 1, 12'h100 * (k + 1), 64));
    foreach (queued[k]) wait_received(queued[k]);
    ats_lat_min = 20;
    ats_lat_max = 20;
    t0 = cyc;
    f = send_a(v + 2, 12'h200, 256);
    wait_request(page_a(v + 2), t0);
    count = 0;
    while (ats_completed_at(page_a(v + 2), t0) < 0 && count < 400) begin
      step();
      count++;
    end
    cycles(60);
    ats_hold = 1;
    wt = send_a(v + 3, 12'h300, 256);
    wait_request(page_a(v + 3), t0);
    ats_hold = 0;
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;
    cycles(20);
    rst_q_n = 0;
    cycles(1);
    mark_write(s, 1, 0);
    foreach (queued[k]) mark_write(queued[k], 0, 1);
    mark_write(f, 0, 1);
    mark_write(wt, 1, 0);
    cycles(15);
    rst_q_n = 1;
    t0 = cyc;
    cycles(100);
    fabric_normal();
    wait_request(page_a(v + 3), t0, 1000);
    wait_settled(s);
    wait_settled(wt);
    if (!write_sent(s)) fail("a started piece was not sent whole across a q reset");
    if (!write_sent(wt)) fail("a waiting piece was not sent after its request went again");
    wait_quiet();


    // MODEL CASES, with a controller that answers no request from before ats_up fell
    ats_replay_forgotten = 0;
    ats_lat_min = 20;
    ats_lat_max = 20;
    mc_region();
    if (mc_wanted(2)) mc2_completion_reset();
    if (mc_wanted(4)) mc_inv_q_reset(MC_VPN1, MC4_DELAY, MC4_COUNT, "MC-4");
    if (mc_wanted(11)) begin
      foreach (MC11_OFFSETS[k]) mc11_reset_q(MC11_OFFSETS[k]);
      check_resources(45'h10400, "after MC-11");
    end
    if (mc_wanted(13)) mc13_reset_q();
    if (mc_wanted(9)) mc_inv_q_reset(MC_VPN0, MC9_DELAY, MC9_COUNT, "MC-9");
    setup_regions();
    ats_replay_forgotten = 1;
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;

    // every entry waiting: each request goes again and each piece is sent
    fill_every_entry(ids, v);
    pulse_reset(2, 16);
    foreach (ids[k]) mark_write(ids[k], 1, 0);
    wait_ats_up();
    wait_all_settled(ids);
    settle();

    ats_up_case(2, -1);
    ats_up_case(2, ATS_UP_GRANTS[0]);
    ats_up_case(2, ATS_UP_SHORT_GRANT, ATS_UP_SHORT_LEN, 1);
    for (int len = ATS_UP_LEN_FIRST; len <= ATS_UP_LEN_LAST; len += ATS_UP_LEN_STEP)
      foreach (ATS_UP_GRANTS[k]) ats_up_case(2, ATS_UP_GRANTS[k], len, 1);

    q_reset_old_translations();

    // STARTED PIECE ACROSS A LOST INVALIDATION
    q_reset_behind_started_piece();
  endtask

  // STARTED PIECE ACROSS A LOST INVALIDATION
  // The started 4 KiB hit on P of the invalidation run, and a q reset that falls 4 cycles after
  // the block has taken the invalidation of P, before its acknowledge. The controller takes the
  // lost invalidation as done when ats_up rises, so ats_up may rise only after the edge that
  // takes the piece's last beat, which waits for credits until 300 cycles after the release.
  task automatic q_reset_behind_started_piece();
    logic [44:0] p;
    longint last_beat;
    int id;
    int n;
    wait_quiet();
    start_behind_credits(p, id);
    mark_write(id, 1, 0);
    lost_inv_done_at_up = 1;
    n = ats_invalidate(p, 0, PASID_A, 0, cyc);
    wait_taken(n);
    while (cyc < invs[n].accepted + 3) step();
    pulse_reset(2, 16);
    cycles(300);
    fabric_normal();
    wait_ats_up();
    wait_settled(id);
    last_beat = fab_last_beat;
    if (!write_sent(id)) fail("the started 4 KiB piece was not sent whole across a q reset");
    else if (ats_up_rose <= last_beat)
      fail($sformatf("ats_up rose at edge %0d after a q reset, not after the edge %0d that took the last beat of the started piece",
                     ats_up_rose, last_beat));
    settle();
    lost_inv_done_at_up = 0;
  endtask

  // Writes received during a q reset find an empty cache, so they miss and are sent after the
  // reset with a new translation. Every set of every bank gets a page in way 0, which a fill
  // after the reset's cache clear takes first.
  // The rounds then write those pages while the q reset is held, and a sweep puts the start
  // of a q reset on a fill of another page of the same set.
  task automatic q_reset_old_translations();
    logic [44:0] base;
    logic [44:0] fresh;
    logic [44:0] v;
    logic [44:0] vpns [$];
    int ids [$];
    int a;
    longint t0;
    longint t_c;
    pulse_reset(2, 16);
    wait_ats_up();
    base = fresh_block(64 * 8);
    for (int s = 0; s < 64; s++) for (int b = 0; b < NBANKS; b++) vpns.push_back(base + 45'(s * 8 + b));
    prefill(vpns);
    wait_quiet();

    // a round of 8 sets per bank, written while the q reset is held
    for (int r = 0; r < 8; r++) begin
      rst_q_n = 0;
      cycles(12);
      ids.delete();
      for (int s = 8 * r; s < 8 * r + 8; s++) for (int b = 0; b < NBANKS; b++) ids.push_back(send_a(base + 45'(s * 8 + b), 12'h0C0, 64));
      cycles(100);
      rst_q_n = 1;
      foreach (ids[k]) mark_write(ids[k], 1, 0);
      wait_ats_up();
      wait_all_settled(ids);
      settle();
    end

    // One-beat writes across a page in the first 16 cycles after a q reset, which start at a
    // clk_q edge. Lookups stop soon after the release for the walk of every set, so each pass
    // moves every page 2 cycles later in the burst, and every page meets each cycle.
    for (int pass = 0; pass < 8; pass++) begin
      for (int i = 0; i < 8; i++) begin
        t_c = next_q_edge(cyc + 4);
        while (cyc < t_c - 1) step();
        pulse_reset(2, 16);
        ids.delete();
        for (int k = 0; k < 16; k++) begin
          a = i * 16 + (k + 2 * pass) % 16;
          ids.push_back(send_a(base + 45'((a / 2) * 8 + (a % 2) * 2), 4096 - 32, 64));
          step();
        end
        foreach (ids[k]) mark_write(ids[k], 1, 0);
        wait_ats_up();
        wait_all_settled(ids);
        settle();
      end
    end

    // q reset at each cycle around the completion of a page in a set whose way 0 holds another page
    fresh = fresh_block(64 * 8);
    for (int b = 0; b < NBANKS; b++) begin
      for (int o = -2; o <= 9; o++) begin
        v = 45'((o + 2) * 8 + b);
        ats_hold = 1;
        t0 = cyc;
        a = send_a(fresh + v, 12'h100, 64);
        wait_request(page_a(fresh + v), t0);
        ats_hold = 0;
        t_c = next_q_edge(cyc + 12);
        void'(ats_release_page(page_a(fresh + v), t_c - 4));
        while (cyc < t_c + o - 1) step();
        rst_q_n = 0;
        cycles(12);
        ids.delete();
        for (int k = 0; k < 6; k++) begin
          ids.push_back(send_a(base + v, 12'h200 + 12'(k * 64), 64));
          cycles(6);
        end
        cycles(20);
        rst_q_n = 1;
        foreach (ids[k]) mark_write(ids[k], 1, 0);
        if (ats_completed_at(page_a(fresh + v), t0) < 0) mark_write(a, 1, 0);
        wait_ats_up();
        wait_all_settled(ids);
        settle();
      end
      fresh = fresh_block(64 * 8);
    end
  endtask

  // ATS_UP AFTER EACH RESET
  // Kind 0 is a core reset, 1 an h reset, 2 a q reset and 3 all three together, each at its
  // minimum length. With grant at 0 or more, a hit of len bytes has started on the host port
  // and waits for credits, which the fabric grants that many cycles after the release. With
  // behind set, a one-beat hit of another page waits in staging behind the started one.
  task automatic ats_up_case(int kind, int grant, int len = 512, bit behind = 0);
    logic [44:0] v;
    logic [44:0] vpns [$];
    int id;
    int back;
    int count;
    bit core;
    bit q;
    bit granted;
    longint released;
    longint rose_before;
    longint last_beat;
    longint due;
    core = kind == 0 || kind == 3;
    q = kind == 2 || kind == 3;
    wait_quiet();
    id = -1;
    if (grant >= 0) begin
      v = fresh_block(2);
      vpns.push_back(v);
      vpns.push_back(v + 1);
      prefill(vpns);
      wait_quiet();
      fabric_starve(v + 1, 1);
      id = send_a(v, 12'h000, len);
      count = 0;
      while (!(fab_open && block_credits == 0) && count < 500) begin
        step();
        count++;
      end
      if (!fab_open) fail("ats_up case: the hit did not start on the host port");
      if (behind) begin
        back = send_a(v + 1, 12'h100, 64);
        wait_received(back);
        cycles(20);
      end
    end

    rose_before = ats_up_rose;
    if (core) rst_core_n = 0;
    if (kind == 1 || kind == 3) rst_h_n = 0;
    if (q) rst_q_n = 0;
    cycles(1);
    if (id >= 0) mark_write(id, 1, 0);
    cycles(kind == 1 ? 7 : 15);
    rst_core_n = 1;
    rst_h_n = 1;
    rst_q_n = 1;
    released = cyc + 1;

    // an h reset alone leaves the ATS side up
    if (kind == 1) begin
      for (int k = 0; k < 200; k++) begin
        if (ats_up_now !== 1'b1) fail("ats_up fell during or after an h reset alone");
        step();
      end
      wait_ready();
      return;
    end

    count = 0;
    granted = 0;
    while (ats_up_rose == rose_before) begin
      if (id >= 0 && cyc == released + grant) begin
        fab_grants = len / 128 - 1;
        granted = 1;
      end
      step();
      count++;
      if (count > 1000) begin
        fail($sformatf("ats_up case %0d: ats_up not back 1000 cycles after the release", kind));
        return;
      end
    end
    last_beat = -1;
    if (id >= 0) begin
      if (!granted) fab_grants = len / 128 - 1;
      wait_settled(id);
      if (!write_sent(id)) fail("ats_up case: the started piece was not sent whole");
      last_beat = fab_last_beat;
    end
    due = ats_up_edge(core ? released : -1, q ? released : -1, last_beat, last_q_edge_seen);
    note($sformatf("ats_up case %0d: released at edge %0d, q logic out of reset at %0d, started piece of %0d bytes ends at %0d%s, ats_up rose at %0d, rule %0d, last beat to rise %0d",
                   kind, released, q_leave_edge(core ? released : -1, q ? released : -1, last_q_edge_seen), len, last_beat,
                   behind ? " with a hit behind it" : "", ats_up_rose, due, ats_up_rose - last_beat));
    if (ats_up_rose != due)
      fail($sformatf("ats_up rose at edge %0d after reset kind %0d, the rule gives %0d", ats_up_rose, kind, due));
    if (id >= 0) fabric_normal();
    wait_ready();
    if (core) setup_regions();
    settle();
  endtask

  // MINIMUM RESETS
  task automatic min_reset(int kind);
    bit core;
    bit h;
    bit q;
    int rd;
    int wr;
    int held;
    logic [31:0] data;
    core = kind == 0 || kind == 3;
    h = kind == 1 || kind == 3;
    q = kind == 2 || kind == 3;
    rd = -1;
    wr = -1;
    held = -1;
    ax_hold_in_reset = 1;
    ats_hold_in_reset = 1;
    if (core) rst_core_n = 0;
    if (h) rst_h_n = 0;
    if (q) rst_q_n = 0;
    for (int k = 1; k <= 16; k++) begin
      step();
      if (k == 3) begin
        rd = axi_read(A_ID);
        wr = axi_write(A_IRQ_ENABLE, 32'h5, 4'hF);
        if (core) begin
          rx_q.delete();
          held = send_a(fresh_vpn(), 12'h100, 64);
        end
      end
      if (k == 4 && core) rst_core_n = 1;
      if (k == 8 && h) rst_h_n = 1;
      if (k == 16 && q) rst_q_n = 1;
    end
    wait_axi(rd);
    wait_axi(wr);
    if (ax_rdata.exists(rd) && ax_rdata[rd] != 32'h5242_5401) fail("ID read held through a reset is wrong");
    ax_hold_in_reset = 0;
    ats_hold_in_reset = 0;
    wait_ready();
    csr_expect(A_IRQ_ENABLE, 32'h5, 32'hF);
    csr_write(A_IRQ_ENABLE, 32'h0);
    if (core) begin
      wait_received(held);
      if (writes[held].verdict == V_PASS) fail("bench: the write held through the core reset should fault");
      setup_regions();
    end
  endtask

  task automatic traffic_after_reset();
    logic [44:0] p;
    int ids [$];
    int n;
    p = fresh_vpn();
    void'(fresh_vpn());
    ids.push_back(send_a(p, 12'hF00, 512));
    ids.push_back(send_a(p, 12'h100, 256));
    wait_all_settled(ids);
    ids.push_back(send_a(p, 12'h300, 128));
    wait_all_settled(ids);
    foreach (ids[k]) if (!write_sent(ids[k])) fail("traffic after a minimum reset was not delivered");
    n = ats_invalidate(p, 0, PASID_A, 0, cyc);
    wait_inv(n);
    csr_expect(A_ID, 32'h5242_5401);
    wait_idle();
  endtask

  task automatic test_reset_min();
    logic [44:0] p;
    longint t0;
    longint anchor;
    int id;
    int count;
    ats_lat_min = ATS_LATENCY_MIN;
    ats_lat_max = ATS_LATENCY_MAX;

    // each reset alone and together, at each core cycle within a clk_q period
    for (int kind = 0; kind < 4; kind++) begin
      for (int o = 0; o < 4; o++) begin
        wait_idle();
        void'(send_a(fresh_vpn(), 12'h000, 64));
        void'(send_a(fresh_vpn(), 12'h000, 64));
        while (((cyc + 1 - last_q_edge_seen) % 4) != o) step();
        min_reset(kind);
        traffic_after_reset();
      end
    end

    // each cycle of a transfer between clocks: host beat (core to h), completion (q to core)
    for (int kind = 0; kind < 3; kind++) begin
      for (int o = 0; o < 8; o++) begin
        wait_idle();
        p = fresh_vpn();
        void'(fresh_vpn());
        ats_hold = 1;
        t0 = cyc;
        id = send_a(p, 12'h000, 1024);
        wait_request(page_a(p), t0);
        ats_hold = 0;
        if (kind == 1) begin
          void'(ats_release_page(page_a(p), cyc));
          count = 0;
          while (fab_last_sop_visible < t0 && count < 2000) begin
            step();
            count++;
          end
          anchor = fab_last_sop_visible;
        end else begin
          anchor = next_q_edge(cyc + 12);
          void'(ats_release_page(page_a(p), anchor - 4));
        end
        while (cyc < anchor + o - 1) step();
        min_reset(kind);
        traffic_after_reset();
      end
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    logic [44:0] pool [$];
    logic [44:0] v;
    logic [44:0] base;
    logic [44:0] vpns [$];
    logic [127:0] data;
    int len;
    int kind;
    int n;
    base = fresh_block(RANDOM_BLOCK);
    for (int k = 0; k < RANDOM_POOL; k++) pool.push_back(base + 45'(k));
    for (int k = 0; k < RANDOM_POOL; k += 2) vpns.push_back(pool[k]);
    prefill(vpns, 1);
    set_fault(page_a(pool[RANDOM_POOL - 3]), 1);
    set_fault(page_b(pool[RANDOM_POOL - 2]), 1);
    wait_quiet();
    rx_gap_pct = RANDOM_RX_GAP_PCT;
    ats_lat_min = RANDOM_ATS_LATENCY_MIN;
    ats_lat_max = RANDOM_ATS_LATENCY_MAX;
    ats_ready_pct = RANDOM_ATS_READY_PCT;
    ax_stall = RANDOM_AXI_STALL;
    for (int step_index = 0; step_index < RANDOM_STEPS; step_index++) begin
      kind = range(0, 99);
      if (kind < RANDOM_MIX_WRITE) begin
        v = pool[range(0, RANDOM_POOL - 1)];
        len = chance(40) ? range(1, 256) : chance(50) ? range(257, 2048) : range(2049, 4096);
        if (kind < RANDOM_MIX_BAD_KEY) void'(send(KEY_A ^ 32'(1 << range(10, 31)), va_of(v, range(0, 4095)), len, PASID_A));
        else if (chance(60)) void'(send_a(v, range(0, 4095), len));
        else void'(send_b(v, range(0, 4095), len));
      end else if (kind < RANDOM_MIX_INVALIDATE) begin
        v = pool[range(0, RANDOM_POOL - 1)];
        n = ats_invalidate(v, range(0, 3), chance(50) ? PASID_A : PASID_B, chance(20), cyc);
      end else if (kind < RANDOM_MIX_BAD_MESSAGE) begin
        data = {rand32(), rand32(), rand32(), rand32()};
        data[3:0] = 4'(range(3, 15));
        ats_push(data, M_BAD, -1, cyc);
      end else if (kind < RANDOM_MIX_STATUS_READ) begin
        void'(axi_read(A_STATUS));
      end else begin
        fab_drain_pct = range(30, 100);
      end
      if (step_index % RANDOM_FABRIC_HOLD_EVERY == RANDOM_FABRIC_HOLD_EVERY - 1) begin
        fab_hold = 1;
        cycles(range(50, 300));
        fab_hold = 0;
      end
      cycles(range(0, 30));
    end
    rx_gap_pct = 0;
    ats_ready_pct = 100;
    fab_drain_pct = 100;
    ax_stall = 0;
  endtask

  // MODEL CASES
  int mc_only;                                   // +mc=N runs only that model case of the run

  function automatic bit mc_wanted(int n);
    return mc_only == 0 || mc_only == n;
  endfunction

  function automatic logic [39:0] ppn_old(logic [44:0] vpn);
    return MC_OLD_PPN + 40'(vpn - MC_VPN0);
  endfunction

  function automatic logic [39:0] ppn_new(logic [44:0] vpn);
    return MC_NEW_PPN + 40'(vpn - MC_VPN0);
  endfunction

  function automatic int piece_id(int id, int k);
    return writes[id].piece0 + k;
  endfunction

  function automatic int ppn_count(logic [39:0] ppn);
    return ppn_writes.exists(ppn) ? ppn_writes[ppn] : 0;
  endfunction

  function automatic void expect_sent(int id, int k, logic [39:0] ppn, string what);
    int pid;
    if (!writes[id].received || writes[id].verdict != V_PASS || writes[id].npieces <= k) begin
      fail($sformatf("%s was not received as a passing write", what));
      return;
    end
    pid = piece_id(id, k);
    if (pieces[pid].state != P_SENT) fail($sformatf("%s was not sent", what));
    else if (pieces[pid].ppn != ppn) fail($sformatf("%s was sent with PPN %010h, expected %010h", what, pieces[pid].ppn, ppn));
  endfunction

  task automatic read_count(logic [11:0] addr, output int value);
    logic [31:0] data;
    csr_read(addr, data);
    value = int'(data);
  endtask

  task automatic wait_ats_up(int limit = 1000);
    int count;
    count = 0;
    while (ats_up_now !== 1'b1) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("ats_up still 0 %0d cycles after the q reset", limit));
        return;
      end
    end
  endtask

  task automatic wait_taken(int n, int limit = 400);
    int count;
    count = 0;
    while (invs[n].state == I_QUEUED) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("invalidation %02h not taken after %0d cycles", invs[n].itag, limit));
        return;
      end
    end
  endtask

  task automatic wait_piece_sent(int pid, string what, int limit = 3000);
    int count;
    count = 0;
    while (pieces[pid].state != P_SENT) begin
      step();
      count++;
      if (count > limit) begin
        fail($sformatf("%s not sent after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic mc_region();
    region_write(ROW_A, make_row(BASE_MC, LENGTH_MC, PASID_MC, TAG_MC, 1, 0, 1));
  endtask

  // Leave the pages uncached and mapped to their first PPN, with the second PPN for the next change.
  task automatic mc_prepare(logic [44:0] vpns [$]);
    int ns [$];
    foreach (vpns[k])
      if (page_seen.exists(page_mc(vpns[k]))) ns.push_back(ats_invalidate(vpns[k], 0, PASID_MC, 0, cyc));
    foreach (ns[k]) wait_inv(ns[k]);
    foreach (vpns[k]) begin
      map_page(page_mc(vpns[k]), ppn_old(vpns[k]));
      remap_to[page_mc(vpns[k])] = ppn_new(vpns[k]);
      set_fault(page_mc(vpns[k]), 0);
    end
  endtask

  // Every staging slot and every miss entry of bank 0 must be free again: eight held 4 KiB misses fill the slots,
  // and eight held one-beat misses in bank 0 each need an entry.
  task automatic check_resources(logic [44:0] base, string where);
    logic [44:0] vpns [$];
    longint t0;
    int ids [$];
    int count;
    for (int k = 0; k < 8; k++) vpns.push_back(base + 45'(k));
    for (int k = 0; k < 8; k++) vpns.push_back(base + 45'h100 + 45'(NBANKS * k));
    mc_prepare(vpns);
    ats_hold = 1;
    t0 = cyc;
    for (int k = 0; k < 8; k++) ids.push_back(send_mc(vpns[k], 12'h000, 4096));
    count = 0;
    while (writes[ids[7]].last_edge < 0 && count < 1500) begin
      step();
      count++;
    end
    if (writes[ids[7]].last_edge < 0) fail($sformatf("%s: eight held 4 KiB misses did not fit into the staging slots", where));
    ats_release_all(cyc);
    ats_hold = 0;
    wait_all_settled(ids);
    ids.delete();
    ats_hold = 1;
    t0 = cyc;
    for (int k = 8; k < 16; k++) ids.push_back(send_mc(vpns[k], 12'h000, 64));
    foreach (ids[k]) wait_request(page_mc(vpns[k + 8]), t0, 400);
    ats_release_all(cyc);
    ats_hold = 0;
    foreach (ids[k]) mark_write(ids[k], 1, 0);
    wait_all_settled(ids);
  endtask

  // MC-1: a request held across a core reset, and its tag used again after it
  task automatic mc1_core_reset();
    logic [44:0] va;
    logic [44:0] vb;
    logic [9:0] tag_a;
    logic [9:0] tag_b;
    logic prev_up;
    bit low_seen;
    longint t0;
    int a;
    int b;
    int old_writes;
    va = MC_VPN1;
    vb = 45'h10009;
    mc_region();
    mc_prepare('{va, vb});
    ats_lat_min = 20;
    ats_lat_max = 20;
    ats_hold = 1;
    t0 = cyc;
    a = send_mc(va, 12'h000, 64);
    wait_request(page_mc(va), t0);
    ats_hold = 0;
    tag_a = req_log_tag[req_log_tag.size() - 1];
    old_writes = ppn_count(ppn_old(va));

    prev_up = ats_up_now;
    low_seen = 0;
    rst_core_n = 0;
    for (int k = 0; k < 1000; k++) begin
      step();
      if (k == 3) rst_core_n = 1;
      if (last_q_edge_seen == cyc && prev_up !== 1'b1) low_seen = 1;
      prev_up = ats_up_now;
      if (k > 8 && ats_up_now === 1'b1) break;
    end
    if (!low_seen) begin
      fail($sformatf("MC-1: ats_up was 1 at every clk_q edge of the core reset, so the request %03h is still open", tag_a));
      return;
    end
    wait_ready();
    mc_region();
    map_page(page_mc(vb), ppn_new(vb));
    t0 = cyc;
    b = send_mc(vb, 12'h000, 64);
    wait_request(page_mc(vb), t0);
    tag_b = req_log_tag[req_log_tag.size() - 1];
    if (tag_b != tag_a) note($sformatf("MC-1: B's request has tag %03h and A's had %03h", tag_b, tag_a));
    wait_settled(b);
    expect_sent(b, 0, ppn_new(vb), "MC-1 write B");
    if (ppn_count(ppn_old(va)) != old_writes) fail("MC-1: a host write carried A's PPN after the core reset");
    settle_and_check();
    setup_regions();
  endtask

  // MC-2: a q reset 0 to 7 cycles after a completion, with and without a fault
  task automatic mc2_completion_reset();
    logic [44:0] v;
    logic [9:0] tag0;
    longint t0;
    longint t_c;
    int a;
    int faults0;
    int faults1;
    int stale0;
    int stale1;
    int cancelled0;
    int cancelled1;
    int count;
    bit retry;
    bit sent;
    string outcome;
    v = MC_VPN1;
    ats_lat_min = 20;
    ats_lat_max = 20;
    outcome = "";
    for (int fault = 0; fault < 2; fault++) begin
      for (int k = 0; k < 8; k++) begin
        mc_prepare('{v});
        set_fault(page_mc(v), fault);
        read_count(A_ATS_FAULTS, faults0);
        read_count(A_STALE, stale0);
        read_count(A_CANCELLED, cancelled0);
        ats_hold = 1;
        t0 = cyc;
        a = send_mc(v, 12'h000, 64);
        wait_request(page_mc(v), t0);
        ats_hold = 0;
        tag0 = req_log_tag[req_log_tag.size() - 1];
        t_c = next_q_edge(cyc + 12);
        void'(ats_release_page(page_mc(v), t_c - 4));
        while (cyc < t_c + k - 1) step();
        rst_q_n = 0;
        cycles(16);
        rst_q_n = 1;
        if (ats_first_completed_at(page_mc(v), t0) != t_c) fail("bench: MC-2 completion not taken at its planned edge");
        set_fault(page_mc(v), 0);
        wait_ats_up();
        count = 0;
        while (!ats_requested_since(page_mc(v), t_c + 1) && count < 200) begin
          step();
          count++;
        end
        retry = ats_requested_since(page_mc(v), t_c + 1);
        if (retry) begin
          mark_write(a, 1, 0);
          if (req_log_tag[req_log_tag.size() - 1] == tag0) fail($sformatf("MC-2: request tag %03h sent twice", tag0));
        end
        settle();
        read_count(A_ATS_FAULTS, faults1);
        read_count(A_STALE, stale1);
        read_count(A_CANCELLED, cancelled1);
        sent = write_sent(a);
        if (faults1 - faults0 != ((fault && !retry) ? 1 : 0))
          fail($sformatf("MC-2 fault %0d k %0d: ATS_FAULTS went up by %0d", fault, k, faults1 - faults0));
        if (stale1 - stale0 > 1 || (stale1 != stale0 && !retry))
          fail($sformatf("MC-2 fault %0d k %0d: STALE_COMPLETIONS went up by %0d, request sent again %0d", fault, k,
                         stale1 - stale0, retry));
        if (!sent && cancelled1 - cancelled0 != 1)
          fail($sformatf("MC-2 fault %0d k %0d: A was not sent and CANCELLED went up by %0d", fault, k, cancelled1 - cancelled0));
        outcome = {outcome, $sformatf(" %0d%0d:", fault, k)};
        if (sent) outcome = {outcome, "sent"};
        else outcome = {outcome, "dropped"};
        if (retry) outcome = {outcome, "+again"};
      end
    end
    note($sformatf("MC-2 outcomes (fault, k):%s", outcome));
  endtask

  // MC-4 and MC-9: a q reset right after an invalidation is taken, which the controller then counts as done
  task automatic mc_inv_q_reset(logic [44:0] v, int delay, int count, string name);
    int ids [$];
    int a;
    int n;
    int first;
    longint t_i;
    mc_prepare('{v});
    a = send_mc(v, 12'h000, 64);
    wait_settled(a);
    expect_sent(a, 0, ppn_old(v), {name, " write A"});
    wait_quiet(40000, 60);
    q_reset_remap = 0;
    lost_inv_done_at_up = 1;
    n = ats_invalidate(v, 0, PASID_MC, 0, cyc);
    wait_taken(n);
    t_i = invs[n].accepted;
    while (cyc < t_i + delay - 1) step();
    rst_q_n = 0;
    while (ats_up_now === 1'b1) step();
    rx_wait_ats_up = 1;
    first = send_mc(v, 12'h000, 64);
    ids.push_back(first);
    while (cyc < t_i + delay + 15) step();
    rst_q_n = 1;
    wait_received(first, 2000);
    rx_wait_ats_up = 0;
    if (writes[first].rx_edge != ats_up_rose + 1)
      note($sformatf("%s: first write at edge %0d, ats_up rose at %0d", name, writes[first].rx_edge, ats_up_rose));
    mark_write(first, 1, 0);
    for (int k = 1; k < count; k++) begin
      while (cyc < writes[first].rx_edge + 8 * k - 2) step();
      ids.push_back(send_mc(v, 12'h000, 64));
    end
    foreach (ids[k]) begin
      wait_received(ids[k]);
      mark_write(ids[k], 1, 0);
    end
    wait_all_settled(ids);
    if (invs[n].state == I_ACKED) fail($sformatf("%s: the invalidation was acknowledged although the q reset came first", name));
    if (!ats_requested_since(page_mc(v), ats_up_rose)) fail($sformatf("%s: the first write after ats_up rose hit", name));
    foreach (ids[k]) expect_sent(ids[k], 0, ppn_new(v), $sformatf("%s write %0d after ats_up rose", name, k));
    settle();
    q_reset_remap = 1;
    lost_inv_done_at_up = 0;
  endtask

  // MC-11: a q reset while an invalidation of every page waits for a hit whose data is held back
  task automatic mc11_reset_q(int offset);
    logic [44:0] v0;
    logic [44:0] v1;
    longint t0;
    longint t_i;
    int a;
    int b;
    int n;
    v0 = MC_VPN0;
    v1 = MC_VPN1;
    mc_prepare('{v0, v1});
    q_reset_remap = 0;
    lost_inv_done_at_up = 1;
    ats_lat_min = 20;
    ats_lat_max = 20;
    ats_hold = 1;
    t0 = cyc;
    a = send_mc(v0, 12'hFC0, 128);
    wait_request(page_mc(v0), t0);
    wait_request(page_mc(v1), t0);
    ats_hold = 0;
    void'(ats_release_page(page_mc(v1), cyc));
    wait_piece_sent(piece_id(a, 1), "MC-11 piece of A on VPN 10001");
    b = send_mc(v1, 12'h000, 4096);
    writes[b].first_gap = 300;
    wait_received(b);
    n = ats_invalidate(45'h0, 45, 20'h0, 1, cyc);
    wait_taken(n);
    t_i = invs[n].accepted;
    while (cyc < t_i + offset - 1) step();
    rst_q_n = 0;
    cycles(16);
    rst_q_n = 1;
    mark_write(b, 0, 1);
    wait_ats_up();
    settle();
    note($sformatf("MC-11 offset %0d: acknowledge %s, piece of A on VPN 10000 %s", offset,
                   invs[n].state == I_ACKED ? "sent" : "lost", pieces[piece_id(a, 0)].state == P_SENT ? "sent" : "cancelled"));
    q_reset_remap = 1;
    lost_inv_done_at_up = 0;
  endtask

  // MC-13: a hit or join on a filled page d cycles after its completion, and a q reset e cycles after it
  task automatic mc13_reset_q();
    logic [44:0] v0;
    logic [44:0] v1;
    longint t0;
    longint t;
    longint reset_at;
    int a;
    int b;
    int cancelled0;
    int cancelled1;
    int skipped0;
    int sent_both;
    v0 = MC_VPN0;
    v1 = MC_VPN1;
    ats_lat_min = 20;
    ats_lat_max = 20;
    sent_both = 0;
    settle();
    for (int d = 0; d <= MC13_LAST; d++) begin
      for (int e = 0; e <= MC13_LAST; e++) begin
        mc_prepare('{v0, v1});
        read_count(A_CANCELLED, cancelled0);
        skipped0 = e_skipped;
        ats_hold = 1;
        t0 = cyc;
        a = send_mc(v0, 12'hFC0, 128);
        writes[a].first_gap = 40;
        wait_request(page_mc(v0), t0);
        wait_request(page_mc(v1), t0);
        ats_hold = 0;
        t = next_q_edge(writes[a].rx_edge + 42 > cyc + 8 ? writes[a].rx_edge + 42 : cyc + 8);
        void'(ats_release_page(page_mc(v0), t - 8));
        void'(ats_release_page(page_mc(v1), t - 4));
        b = -1;
        reset_at = -1;
        while (b < 0 || reset_at < 0) begin
          if (b < 0 && cyc >= t + d - 2) b = send_mc(v1, 12'h000, 64);
          if (reset_at < 0 && cyc >= t + e - 1) begin
            rst_q_n = 0;
            reset_at = cyc;
          end
          step();
        end
        while (cyc < reset_at + 16) step();
        rst_q_n = 1;
        wait_ats_up();
        settle();
        read_count(A_CANCELLED, cancelled1);
        if (ats_first_completed_at(page_mc(v1), t0) != t) fail("bench: MC-13 completion not taken at its planned edge");
        if (writes[b].rx_edge != t + d) note($sformatf("MC-13 d %0d e %0d: B arrived %0d cycles after the completion", d, e,
                                                       writes[b].rx_edge - t));
        if (cancelled1 - cancelled0 != e_skipped - skipped0)
          fail($sformatf("MC-13 d %0d e %0d: %0d pieces not sent, CANCELLED went up by %0d", d, e, e_skipped - skipped0,
                         cancelled1 - cancelled0));
        if (pieces[piece_id(a, 1)].state == P_SENT && write_sent(b)) sent_both++;
      end
    end
    note($sformatf("MC-13: A and B both sent on VPN 10001 in %0d of 169 cases", sent_both));
  endtask

  // MC-3: a write in the cycle after the acknowledge
  task automatic mc3_invalidate();
    logic [44:0] v;
    longint t_ack;
    int a;
    int b;
    int n;
    int count;
    int requests0;
    int requests1;
    v = MC_VPN1;
    mc_prepare('{v});
    a = send_mc(v, 12'h000, 64);
    wait_settled(a);
    expect_sent(a, 0, ppn_old(v), "MC-3 write A");
    wait_quiet(40000, 60);
    read_count(A_REQUESTS, requests0);
    n = ats_invalidate(v, 0, PASID_MC, 0, cyc);
    count = 0;
    while (!(ats_req_valid_now === 1'b1 && ats_req_data_now[3:0] == 4'd2 && (cyc + 1 - last_q_edge_seen) % 4 == 0)) begin
      step();
      count++;
      if (count > 2000) begin
        fail("MC-3: no acknowledge offered");
        return;
      end
    end
    t_ack = cyc + 1;
    b = send_mc(v, 12'h000, 64);
    wait_inv(n);
    wait_settled(b);
    if (invs[n].acked != t_ack || writes[b].rx_edge != t_ack + 1)
      note($sformatf("MC-3: acknowledge at %0d, B's first beat at %0d", invs[n].acked, writes[b].rx_edge));
    expect_sent(b, 0, ppn_new(v), "MC-3 write B");
    read_count(A_REQUESTS, requests1);
    if (requests1 - requests0 != 1) fail($sformatf("MC-3: ATS_REQUESTS went up by %0d, expected 1", requests1 - requests0));
  endtask

  // MC-8: an invalidation 4 to 20 cycles behind the completion of its page
  task automatic mc8_invalidate();
    logic [44:0] v;
    longint t0;
    longint t;
    int a;
    int n;
    int cancelled0;
    int cancelled1;
    string outcome;
    v = 45'h10008;
    ats_lat_min = 20;
    ats_lat_max = 20;
    outcome = "";
    for (int d = MC8_FIRST; d <= MC8_LAST; d += MC8_STEP) begin
      mc_prepare('{v});
      read_count(A_CANCELLED, cancelled0);
      ats_hold = 1;
      t0 = cyc;
      a = send_mc(v, 12'h000, 64);
      wait_request(page_mc(v), t0);
      ats_hold = 0;
      t = next_q_edge(cyc + 12);
      void'(ats_release_page(page_mc(v), t - 4));
      while (cyc < t - 3) step();
      n = ats_invalidate(v, 0, PASID_MC, 0, t + d - 4);
      wait_inv(n);
      settle();
      read_count(A_CANCELLED, cancelled1);
      if (ats_completed_at(page_mc(v), t0) != t || invs[n].accepted != t + d)
        note($sformatf("MC-8 d %0d: completion at %0d, invalidation at %0d", d, ats_completed_at(page_mc(v), t0) - t,
                       invs[n].accepted - t));
      if (write_sent(a)) begin
        if (pieces[piece_id(a, 0)].visible_edge > invs[n].acked) fail($sformatf("MC-8 d %0d: A started after the acknowledge", d));
        if (pieces[piece_id(a, 0)].ppn != ppn_old(v)) fail($sformatf("MC-8 d %0d: A sent with a new PPN", d));
      end else if (cancelled1 - cancelled0 != 1) begin
        fail($sformatf("MC-8 d %0d: A was not sent and CANCELLED went up by %0d", d, cancelled1 - cancelled0));
      end
      if (ats_requested_since(page_mc(v), t + 1)) fail($sformatf("MC-8 d %0d: A was requested again", d));
      outcome = {outcome, $sformatf(" %0d:", d)};
      if (write_sent(a)) outcome = {outcome, "sent"};
      else outcome = {outcome, "cancelled"};
    end
    note($sformatf("MC-8 outcomes (d):%s", outcome));
  endtask

  // MC-10: an invalidation of a piece that waits in the formatter for host credits. Variant 1 puts a hit of another
  // page behind it, and variant 2 invalidates that page instead.
  task automatic mc10_invalidate(int variant);
    logic [44:0] v;
    logic [44:0] other;
    logic [44:0] filler;
    longint t0;
    longint t_c;
    longint acked;
    int ids [$];
    int a;
    int c;
    int n;
    int count;
    int cancelled0;
    int cancelled1;
    v = MC_VPN1;
    other = 45'h10100;
    filler = 45'h10104;
    mc_prepare('{v, other, filler});
    ids.push_back(send_mc(other, 12'h040, 64));
    ids.push_back(send_mc(filler, 12'h040, 64));
    wait_all_settled(ids);
    wait_quiet(40000, 60);
    fabric_starve(filler, 0, 1);
    read_count(A_CANCELLED, cancelled0);
    ats_lat_min = 20;
    ats_lat_max = 20;
    t0 = cyc;
    a = send_mc(v, 12'h000, 64);
    count = 0;
    while (ats_completed_at(page_mc(v), t0) < 0 && count < 400) begin
      step();
      count++;
    end
    t_c = ats_completed_at(page_mc(v), t0);
    c = -1;
    if (variant > 0) begin
      cycles(10);
      c = send_mc(other, 12'h100, 64);
    end
    while (cyc < t_c + 30) step();
    if (variant < 2) begin
      mark_write(a, 0, 1);
      if (c >= 0) mark_write(c, 1, 0);
      n = ats_invalidate(v, 0, PASID_MC, 0, cyc);
    end else begin
      mark_write(a, 1, 0);
      mark_write(c, 0, 1);
      n = ats_invalidate(other, 0, PASID_MC, 0, cyc);
    end
    while (!inv_done(n) && cyc < t0 + 2000) step();
    if (!inv_done(n)) fail($sformatf("MC-10 variant %0d: no acknowledge while the block holds no host credit", variant));
    acked = cyc;
    while (cyc < acked + 200) step();
    fab_grants = 8;
    cycles(200);
    fabric_normal();
    settle();
    read_count(A_CANCELLED, cancelled1);
    if (cancelled1 - cancelled0 != 1)
      fail($sformatf("MC-10 variant %0d: CANCELLED went up by %0d, expected 1", variant, cancelled1 - cancelled0));
    if (variant == 2) expect_sent(a, 0, ppn_old(v), "MC-10 write A beside the invalidation of another page");
    if (variant == 1) expect_sent(c, 0, ppn_old(other), "MC-10 hit of another page behind A");
  endtask

  // MC-12: a write held at admission by a full bank, with its other piece on an invalidated page
  task automatic mc12_invalidate();
    logic [44:0] va;
    logic [44:0] vc;
    logic [44:0] vpns [$];
    longint t0;
    int ids [$];
    int a;
    int c;
    int n;
    int count;
    va = 45'h10049;
    vc = 45'h10048;
    vpns.push_back(va);
    vpns.push_back(vc);
    for (int k = 1; k <= 8; k++) vpns.push_back(MC_VPN0 + 45'(8 * k));
    mc_prepare(vpns);
    ats_lat_min = 20;
    ats_lat_max = 20;
    a = send_mc(va, 12'h000, 64);
    wait_settled(a);
    expect_sent(a, 0, ppn_old(va), "MC-12 write A");
    wait_quiet(40000, 60);
    ats_hold = 1;
    t0 = cyc;
    for (int k = 1; k <= 8; k++) begin
      ids.push_back(send_mc(MC_VPN0 + 45'(8 * k), 12'h000, 64));
      wait_request(page_mc(MC_VPN0 + 45'(8 * k)), t0);
    end
    c = send_mc(vc, 12'hFC0, 128);
    ids.push_back(c);
    wait_received(c);
    cycles(40);
    if (ats_requested_since(page_mc(vc), t0)) fail("MC-12: a ninth miss entry of bank 0 was used");
    n = ats_invalidate(va, 0, PASID_MC, 0, cyc);
    wait_taken(n);
    count = 0;
    while (!inv_done(n) && count < 200) begin
      step();
      count++;
    end
    if (!inv_done(n)) begin
      fail("MC-12: no acknowledge within 200 cycles while the controller holds its completions");
      return;
    end
    ats_release_all(cyc);
    ats_hold = 0;
    foreach (ids[k]) mark_write(ids[k], 1, 0);
    wait_all_settled(ids);
    expect_sent(c, 0, ppn_old(vc), "MC-12 first piece of C");
    expect_sent(c, 1, ppn_new(va), "MC-12 second piece of C");
  endtask

  // MC-5: a 4 KiB miss whose beats come one in eight cycles
  task automatic mc5_miss();
    logic [44:0] v;
    int a;
    int b;
    v = MC_VPN1;
    mc_prepare('{v});
    ats_lat_min = 10;
    ats_lat_max = 10;
    a = send_mc(v, 12'h000, 4096);
    writes[a].beat_period = 8;
    b = send_mc(v, 12'h040, 64);
    wait_settled(a, 4000);
    wait_settled(b, 4000);
    expect_sent(a, 0, ppn_old(v), "MC-5 write A");
    expect_sent(b, 0, ppn_old(v), "MC-5 write B");
    if (writes[a].last_edge - writes[a].rx_edge < 500) fail("bench: MC-5 beats were not spread");
    if (pieces[piece_id(a, 0)].visible_edge <= writes[a].last_edge) fail("MC-5: A started before its last beat was received");
    if (pieces[piece_id(b, 0)].visible_edge <= pieces[piece_id(a, 0)].visible_edge) fail("MC-5: B did not follow A");
  endtask

  // MC-7: the 512 slots filled by eight held 4 KiB misses, and a write behind them
  task automatic mc7_miss();
    logic [44:0] vpns [$];
    longint t0;
    int ids [$];
    int c;
    int count;
    for (int k = 0; k < 10; k++) vpns.push_back(MC_VPN0 + 45'(k));
    mc_prepare(vpns);
    ats_hold = 1;
    t0 = cyc;
    for (int k = 0; k < 8; k++) ids.push_back(send_mc(vpns[k], 12'h000, 4096));
    c = send_mc(45'h10008, 12'hFC0, 128);
    count = 0;
    while (writes[ids[7]].last_edge < 0 && count < 1500) begin
      step();
      count++;
    end
    if (writes[ids[7]].last_edge < 0) fail("MC-7: eight 4 KiB misses did not fit into the 512 staging slots");
    while (cyc < t0 + 2000) step();
    if (ats_requested_since(page_mc(45'h10008), t0) || ats_requested_since(page_mc(45'h10009), t0))
      fail("MC-7: write C was admitted while the staging slots were full");
    ats_release_all(cyc);
    ats_hold = 0;
    ids.push_back(c);
    foreach (ids[k]) mark_write(ids[k], 1, 0);
    wait_all_settled(ids);
    for (int k = 0; k < 8; k++) expect_sent(ids[k], 0, ppn_old(vpns[k]), $sformatf("MC-7 write %0d", k));
    expect_sent(c, 0, ppn_old(45'h10008), "MC-7 first piece of C");
    expect_sent(c, 1, ppn_old(45'h10009), "MC-7 second piece of C");
  endtask

  // MC-6: a second write on a page d cycles around the start of the first piece on it
  task automatic mc6_miss();
    logic [44:0] v0;
    logic [44:0] v1;
    longint start;
    longint first;
    int a;
    int b;
    int delta;
    int low;
    int high;
    int requests0;
    int requests1;
    v0 = MC_VPN0;
    v1 = MC_VPN1;
    ats_lat_min = 20;
    ats_lat_max = 20;
    delta = 0;
    low = 1000;
    high = -1000;
    for (int d = MC6_FIRST; d <= MC6_LAST; d++) begin
      mc_prepare('{v0, v1});
      read_count(A_REQUESTS, requests0);
      while (((cyc + 1 - last_q_edge_seen) % 4) != 0 || !is_h_edge(cyc + 1)) step();
      start = cyc;
      b = -1;
      a = send_mc(v0, 12'hFC0, 128);
      if (d > -5) begin
        while (cyc < start + delta + d - 2) step();
        b = send_mc(v0, 12'h040, 64);
        wait_settled(b);
      end
      wait_settled(a);
      expect_sent(a, 0, ppn_old(v0), "MC-6 first piece of A");
      expect_sent(a, 1, ppn_old(v1), "MC-6 second piece of A");
      first = pieces[piece_id(a, 0)].visible_edge;
      if (d == -5) begin
        delta = int'(first - start);
      end else begin
        expect_sent(b, 0, ppn_old(v0), $sformatf("MC-6 write B at d %0d", d));
        if (pieces[piece_id(b, 0)].visible_edge <= first) fail($sformatf("MC-6 d %0d: B left before A's first piece", d));
        if (writes[b].rx_edge - first < low) low = int'(writes[b].rx_edge - first);
        if (writes[b].rx_edge - first > high) high = int'(writes[b].rx_edge - first);
      end
      read_count(A_REQUESTS, requests1);
      if (requests1 - requests0 != 2) fail($sformatf("MC-6 d %0d: ATS_REQUESTS went up by %0d, expected 2", d, requests1 - requests0));
    end
    note($sformatf("MC-6: B's first beat from %0d to %0d cycles after A's first piece started", low, high));
  endtask

  // RUN
  initial begin
    int seed;
    rst_core_n = 0;
    rst_h_n = 0;
    rst_q_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    init();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = DEFAULT_SEED;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if ($test$plusargs("verbose")) verbose = 1;
    mc_only = 0;
    void'($value$plusargs("mc=%d", mc_only));
    ack_only = 0;
    void'($value$plusargs("ack=%d", ack_only));
    next_vpn = BASE_A[56:12] + FIRST_VPN_OFFSET;
    $display("rbt_tb: test %s seed %0d period %0.4f ns BANKS %0d", test_name, seed, period_ns, NBANKS);

    power_on();
    setup_regions();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "lanes": test_lanes();
      "miss": test_miss();
      "invalidate": test_invalidate();
      "faults": test_faults();
      "credits": test_credits();
      "csr": test_csr();
      "reset_core": test_reset_core();
      "reset_h": test_reset_h();
      "reset_q": test_reset_q();
      "reset_min": test_reset_min();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle_and_check();
    cycles(4);
    if (!failed) begin
      finished = 1;
      $display("rbt_tb: %0d writes, %0d host writes, %0d core cycles", writes.size(), host_writes_seen, cyc);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
