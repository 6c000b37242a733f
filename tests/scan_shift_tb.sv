// Scan shift test: a random pattern goes through every chain and leaves it after the chain's length.
`timescale 1ps/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 5000;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 8192;

  // CHAIN LENGTHS
  // One hexadecimal length a chain, in chain order, from the stitching record.
  int lengths [CHAINS];
  int longest = 0;
  string length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) $fatal(1, "FAIL scan_sim: no +lengths=FILE");
    $readmemh(length_file, lengths);
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] <= 0) $fatal(1, "FAIL scan_sim: chain %0d has no length", c);
      if (lengths[c] > longest) longest = lengths[c];
    end
    if (longest + MARGIN > MAX_CYCLES) $fatal(1, "FAIL scan_sim: chains longer than %0d", MAX_CYCLES - MARGIN);
  end

  // DESIGN IN SHIFT MODE
  logic          scan_clk = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  always #HALF_PERIOD scan_clk = ~scan_clk;

  rbt dut (
    .clk_core      (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_h_n       (1'b1),
    .rst_q_n       (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_h_out     (),
    .clk_q_out     (),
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
    .ats_req_ready (1'b0),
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
    .axil_bready   (1'b0),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   ('0),
    .axil_rvalid   (),
    .axil_rready   (1'b0),
    .axil_rdata    (),
    .axil_rresp    (),
    .axil_irq      ()
  );

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge of scan_clk.
  // After n rising edges scan_out shows the bit that went in at edge n - L.
  // Every flop has only QN, so that bit is inverted once per flop.
  logic [15:0] sent [MAX_CYCLES];
  logic [31:0] lfsr = 32'hACE1_2468;
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int failed = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_bad[c] = -1;
    end
    #1;
    for (int n = 0; n < longest + MARGIN; n++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= lengths[c]) begin
          if (scan_out[c] !== (sent[n - lengths[c]][c] ^ lengths[c][0])) begin
            if (first_bad[c] < 0) first_bad[c] = n;
            mismatches[c]++;
          end
        end
      end
      for (int b = 0; b < 16; b++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[n][b] = lfsr[0];
      end
      scan_in = sent[n];
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        $display("chain %2d: %0d flops, %0d of %0d bits wrong, first at shift %0d (scan_out %b)",
                 c, lengths[c], mismatches[c], longest + MARGIN - lengths[c], first_bad[c], scan_out[c]);
        failed++;
      end else begin
        $display("chain %2d: %0d flops, %0d bits through", c, lengths[c], longest + MARGIN - lengths[c]);
      end
    end
    if (failed != 0) $error("FAIL scan_sim: %0d of %0d chains broken", failed, CHAINS);
    else $display("PASS scan_sim: %0d chains, %0d shifts", CHAINS, longest + MARGIN);
    $finish;
  end

endmodule
