// Event counters and interrupt flags on the core clock.
module rbt_csr_count
  import rbt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 h_tick,
  input  event_t               events,
  output logic [11:0][31:0]     count,
  output logic [3:0]           irq_pending
);

  // EVENT REGISTER
  event_t seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
    end else begin
      seen <= events;
    end
  end

  // INCREMENTS, in register order from WRITES
  logic [1:0] step [12];

  assign step[0] = {1'b0, seen.write};
  assign step[1] = {1'b0, seen.region_fault};
  assign step[2] = seen.hit;
  assign step[3] = seen.miss;
  assign step[4] = {1'b0, seen.ats_request};
  assign step[5] = {1'b0, seen.ats_fault};
  assign step[6] = {1'b0, seen.stale_completion};
  assign step[7] = {1'b0, seen.invalidation};
  assign step[8] = {1'b0, seen.bad_message};
  assign step[9] = {1'b0, seen.cancel_stage} + {1'b0, seen.cancel_check} + {1'b0, seen.cancel_fmt};
  assign step[10] = {1'b0, seen.host_drop};
  assign step[11] = {1'b0, seen.host_write};

  // COUNTERS, each behind its own gate
  for (genvar i = 0; i < 12; i++) begin : g_count
    logic count_clk;

    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (rst | (step[i] != 2'd0)),
      .test_en   (scan_en),
      .clk_gated (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'(step[i]);
      end
    end
  end

  // INTERRUPT FLAGS
  // A flag is held until the next clk_h edge hands it to IRQ_STATUS, so a
  // one-cycle event is never lost.
  logic [3:0] irq_set;

  assign irq_set[0] = seen.region_fault;
  assign irq_set[1] = seen.ats_fault;
  assign irq_set[2] = seen.bad_message;
  assign irq_set[3] = seen.cancel_stage | seen.cancel_check | seen.cancel_fmt;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_pending <= '0;
    end else if (h_tick) begin
      irq_pending <= irq_set;
    end else begin
      irq_pending <= irq_pending | irq_set;
    end
  end

endmodule
