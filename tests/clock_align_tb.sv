// Clock alignment test: every forwarded clock edge is a core clock edge, through resets of each domain.
`timescale 1ps/1ps
module clock_align_tb;

  localparam int HALF_PERIOD = 333;
  localparam int FIRST_CHECK = 8;
  localparam int LAST_CYCLE = 1200;

  // CLOCKS AND RESET PINS
  // Power-up resets at their minimum lengths, then each reset alone.
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic rst_q_n = 1'b0;
  int cycle = 0;

  always #HALF_PERIOD clk_core = ~clk_core;
  always #5000 scan_clk = ~scan_clk;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    case (cycle)
      4: rst_core_n <= 1'b1;
      8: rst_h_n <= 1'b1;
      16: rst_q_n <= 1'b1;
      401: rst_h_n <= 1'b0;
      409: rst_h_n <= 1'b1;
      503: rst_q_n <= 1'b0;
      519: rst_q_n <= 1'b1;
      602: rst_core_n <= 1'b0;
      606: rst_core_n <= 1'b1;
      default: ;
    endcase
  end

  logic clk_h_out;
  logic clk_q_out;

  rbt dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .scan_mode     (1'b0),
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

  // EDGE CHECKS
  // A forwarded edge must fall in the time step of a core rising edge. Away
  // from a core reset clk_h_out rises every second core edge and clk_q_out
  // every fourth, on a clk_h_out edge.
  time core_rise = -1;
  int errors = 0;
  int h_rises = 0;
  int q_rises = 0;
  int h_last = -1;
  int q_last = -1;
  int core_low = -1;

  // The forwarded clocks stop a few cycles after rst_core_n falls and start a
  // few after it rises, so no gap is judged across a core reset.
  always @(posedge clk_core) begin
    core_rise = $time;
    if (!rst_core_n) core_low = cycle;
  end

  task automatic report(input string what);
    if (errors < 10) $display("cycle %0d, %0t ps: %s", cycle, $time, what);
    errors++;
  endtask

  always @(posedge clk_h_out) begin
    if (cycle >= FIRST_CHECK) begin
      if ($time != core_rise) report("clk_h_out rises off a core edge");
      if ($isunknown(clk_h_out)) report("clk_h_out unknown");
      if (h_last >= 0 && core_low < h_last - 4 && cycle - h_last != 2) report($sformatf("clk_h_out rises %0d core edges after the last", cycle - h_last));
      h_last = cycle;
      h_rises++;
    end
  end

  always @(posedge clk_q_out) begin
    if (cycle >= FIRST_CHECK) begin
      if ($time != core_rise) report("clk_q_out rises off a core edge");
      if ($isunknown(clk_q_out)) report("clk_q_out unknown");
      if (q_last >= 0 && core_low < q_last - 4 && cycle - q_last != 4) report($sformatf("clk_q_out rises %0d core edges after the last", cycle - q_last));
      #0;
      if (h_last != cycle) report("clk_q_out rises without clk_h_out");
      q_last = cycle;
      q_rises++;
    end
  end

`ifdef INTERNAL_CLOCKS
  // The internal divided clocks exist by name in the RTL only
  always @(posedge dut.u_clock_gen.clk_h) begin
    if (cycle >= FIRST_CHECK && $time != core_rise) report("clk_h rises off a core edge");
  end

  always @(posedge dut.u_clock_gen.clk_q) begin
    if (cycle >= FIRST_CHECK && $time != core_rise) report("clk_q rises off a core edge");
  end
`endif

  initial begin
    wait (cycle == LAST_CYCLE);
    if (h_rises < LAST_CYCLE / 2 - 40 || q_rises < LAST_CYCLE / 4 - 20) begin
      report($sformatf("only %0d clk_h_out and %0d clk_q_out edges", h_rises, q_rises));
    end
    if (errors != 0) $error("FAIL clock_align: %0d misaligned or missing edges", errors);
    else $display("PASS clock_align: %0d clk_h_out and %0d clk_q_out edges on core edges in %0d cycles", h_rises, q_rises, LAST_CYCLE);
    $finish;
  end

endmodule
