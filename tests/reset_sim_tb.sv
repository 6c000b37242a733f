// Four-state reset test: every control output is known once the resets have run at their minimum lengths.
`timescale 1ps/1ps
module reset_sim_tb;

  localparam int HALF_PERIOD = 333;
  localparam int CORE_LOW = 4;
  localparam int H_LOW = 8;
  localparam int Q_LOW = 16;
  localparam int FIRST_CHECK = 8;                // the interface gives ports 8 core cycles to settle after a reset pin falls
  localparam int LAST_CHECK = Q_LOW + 400;
  localparam int OUTPUTS = 18;

  // CLOCKS AND STIMULUS
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic rst_q_n = 1'b0;

  always #HALF_PERIOD clk_core = ~clk_core;
  always #5000 scan_clk = ~scan_clk;

  logic [15:0]   scan_out;
  logic          clk_h_out;
  logic          clk_q_out;
  logic          rx_ready;
  logic          host_valid;
  logic          host_sop;
  logic          host_eop;
  logic [51:7]   host_addr;
  logic [127:0]  host_be;
  logic [1023:0] host_data;
  logic          host_up;
  logic          ats_req_valid;
  logic [127:0]  ats_req_data;
  logic          ats_rsp_ready;
  logic          ats_up;
  logic          axil_awready;
  logic          axil_wready;
  logic          axil_bvalid;
  logic [1:0]    axil_bresp;
  logic          axil_arready;
  logic          axil_rvalid;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_irq;

  rbt dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_h_n       (rst_h_n),
    .rst_q_n       (rst_q_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .clk_h_out     (clk_h_out),
    .clk_q_out     (clk_q_out),
    .rx_valid      (1'b0),
    .rx_ready      (rx_ready),
    .rx_sop        (1'b0),
    .rx_eop        (1'b0),
    .rx_data       ('0),
    .rx_key        ('0),
    .rx_va         ('0),
    .rx_len        ('0),
    .rx_pasid      ('0),
    .host_valid    (host_valid),
    .host_sop      (host_sop),
    .host_eop      (host_eop),
    .host_addr     (host_addr),
    .host_be       (host_be),
    .host_data     (host_data),
    .host_credit   (1'b0),
    .host_up       (host_up),
    .ats_req_valid (ats_req_valid),
    .ats_req_ready (1'b1),
    .ats_req_data  (ats_req_data),
    .ats_rsp_valid (1'b0),
    .ats_rsp_ready (ats_rsp_ready),
    .ats_rsp_data  ('0),
    .ats_up        (ats_up),
    .axil_awvalid  (1'b0),
    .axil_awready  (axil_awready),
    .axil_awaddr   ('0),
    .axil_wvalid   (1'b0),
    .axil_wready   (axil_wready),
    .axil_wdata    ('0),
    .axil_wstrb    ('0),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (1'b1),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (1'b0),
    .axil_arready  (axil_arready),
    .axil_araddr   ('0),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (1'b1),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_irq      (axil_irq)
  );

  // CONTROL OUTPUTS
  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS] = '{
    "rx_ready", "host_valid", "host_sop", "host_eop", "host_up", "ats_req_valid", "ats_rsp_ready", "ats_up",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[0]", "axil_bresp[1]", "axil_arready", "axil_rvalid",
    "axil_rresp[0]", "axil_rresp[1]", "axil_irq"
  };

  assign control = {axil_irq, axil_rresp, axil_rvalid, axil_arready, axil_bresp, axil_bvalid, axil_wready,
                    axil_awready, ats_up, ats_rsp_ready, ats_req_valid, host_up, host_eop, host_sop, host_valid,
                    rx_ready};

  // RESET PINS
  // Each pin is released at a falling edge after its minimum count of core rising edges.
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    if (cycle == CORE_LOW) rst_core_n <= 1'b1;
    if (cycle == H_LOW) rst_h_n <= 1'b1;
    if (cycle == Q_LOW) rst_q_n <= 1'b1;
  end

  // CHECKS
  // Outputs are sampled just before each rising edge. The forwarded clocks are
  // watched at every change, since they move between the sample points.
  int unknown [OUTPUTS];
  int first_known [OUTPUTS];
  int clock_unknown = 0;
  int errors = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_known[i] = -1;
    end
  end

  always @(negedge clk_core) begin
    #(HALF_PERIOD - 1);
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(control[i])) begin
        first_known[i] = -1;
        if (cycle >= FIRST_CHECK) begin
          if (unknown[i] == 0) $display("cycle %0d: %s is %b", cycle, names[i], control[i]);
          unknown[i]++;
        end
      end else if (first_known[i] < 0) begin
        first_known[i] = cycle;
      end
    end
  end

  always @(clk_h_out or clk_q_out) begin
    if (cycle >= FIRST_CHECK && $isunknown({clk_h_out, clk_q_out})) begin
      if (clock_unknown == 0) $display("cycle %0d: clk_h_out %b clk_q_out %b", cycle, clk_h_out, clk_q_out);
      clock_unknown++;
    end
  end

  initial begin
    wait (cycle == LAST_CHECK);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown in %0d of %0d cycles", names[i], unknown[i], LAST_CHECK - FIRST_CHECK);
        errors++;
      end else begin
        $display("%s known from cycle %0d", names[i], first_known[i]);
      end
    end
    if (clock_unknown != 0) begin
      $display("forwarded clocks unknown at %0d changes", clock_unknown);
      errors++;
    end
    if (errors != 0) $error("FAIL reset_sim: %0d control outputs unknown after reset", errors);
    else $display("PASS reset_sim: %0d control outputs and both forwarded clocks known from cycle %0d to %0d", OUTPUTS, FIRST_CHECK, LAST_CHECK);
    $finish;
  end

endmodule
