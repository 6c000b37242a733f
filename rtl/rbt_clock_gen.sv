// Root clock select, divided and forwarded clocks, and the synchronized resets of the three domains.
module rbt_clock_gen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,                          // not used here, the gates open on scan_mode
  input  logic rst_core_n,
  input  logic rst_h_n,
  input  logic rst_q_n,
  output logic clk_root,
  output logic clk_h,
  output logic clk_q,
  output logic clk_h_out,
  output logic clk_q_out,
  output logic rst_core,
  output logic rst_h,
  output logic rst_q,
  output logic h_tick,
  output logic q_tick
);

  // ROOT CLOCK
  rbt_clock_mux u_root_mux (
    .clk0 (clk_core),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_root)
  );

  // RESET SYNCHRONIZERS
  logic core_sync;
  logic h_sync;
  logic q_sync;

  rbt_reset_sync u_sync_core (
    .clk   (clk_root),
    .rst_n (rst_core_n),
    .rst   (core_sync)
  );

  rbt_reset_sync u_sync_h (
    .clk   (clk_root),
    .rst_n (rst_h_n),
    .rst   (h_sync)
  );

  rbt_reset_sync u_sync_q (
    .clk   (clk_root),
    .rst_n (rst_q_n),
    .rst   (q_sync)
  );

  // rst_core is one flop behind core_sync, so that the enables below, computed from core_sync, are already on in
  // the first cycle of a core reset and off in the first cycle after it.
  always_ff @(posedge clk_root) begin
    rst_core <= core_sync;
  end

  // PHASE COUNTER
  logic [1:0] phase;
  logic       phase_h;                           // the next core edge but one is a clk_h edge
  logic       phase_q;                           // the next core edge but one is a clk_q edge

  always_ff @(posedge clk_root) begin
    if (core_sync) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign phase_h = ~phase[0];
  assign phase_q = (phase == 2'd2);

  // GATE ENABLES AND TICKS
  // The internal gates stay open through a core reset, so that every h and q flop sees its reset at the core
  // rate. The forwarded gates close instead. The ticks equal the internal enables but are flops of their own,
  // so that the enables stay short paths beside the gates while the ticks fan out into the core logic.
  logic enable_h;
  logic enable_q;
  logic enable_h_out;
  logic enable_q_out;

  always_ff @(posedge clk_root) begin
    enable_h <= core_sync | phase_h;
    enable_q <= core_sync | phase_q;
    enable_h_out <= ~core_sync & phase_h;
    enable_q_out <= ~core_sync & phase_q;
    h_tick <= core_sync | phase_h;
    q_tick <= core_sync | phase_q;
  end

  // DIVIDED CLOCKS
  rbt_clock_gate u_gate_h (
    .clk       (clk_root),
    .en        (enable_h),
    .test_en   (scan_mode),
    .clk_gated (clk_h)
  );

  rbt_clock_gate u_gate_q (
    .clk       (clk_root),
    .en        (enable_q),
    .test_en   (scan_mode),
    .clk_gated (clk_q)
  );

  // FORWARDED CLOCKS
  rbt_clock_gate u_gate_h_out (
    .clk       (clk_root),
    .en        (enable_h_out),
    .test_en   (scan_mode),
    .clk_gated (clk_h_out)
  );

  rbt_clock_gate u_gate_q_out (
    .clk       (clk_root),
    .en        (enable_q_out),
    .test_en   (scan_mode),
    .clk_gated (clk_q_out)
  );

  // DOMAIN RESETS
  // A domain reset is held until two edges of its own clock have sampled it after every source is released.
  logic h_edge_seen;
  logic q_edge_seen;

  always_ff @(posedge clk_root) begin
    if (rst_core | h_sync) begin
      rst_h <= 1'b1;
      h_edge_seen <= 1'b0;
    end else if (rst_h & h_tick) begin
      rst_h <= ~h_edge_seen;
      h_edge_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst_core | q_sync) begin
      rst_q <= 1'b1;
      q_edge_seen <= 1'b0;
    end else if (rst_q & q_tick) begin
      rst_q <= ~q_edge_seen;
      q_edge_seen <= 1'b1;
    end
  end

endmodule
