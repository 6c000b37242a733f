// ATS port, its core-side handoff and the invalidation control.
module rbt_ats
  import rbt_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_q,
  input  logic                 rst,
  input  logic                 rst_q,
  input  logic                 q_tick,
  input  logic                 scan_en,

  // ATS PORT, clk_q
  output logic                 ats_req_valid,
  input  logic                 ats_req_ready,
  output logic [127:0]         ats_req_data,
  input  logic                 ats_rsp_valid,
  output logic                 ats_rsp_ready,
  input  logic [127:0]         ats_rsp_data,
  output logic                 ats_up,

  // REQUESTS AND COMPLETIONS
  input  logic                 req_valid,
  input  ats_req_t             req,
  output logic                 req_ready,
  output logic                 cpl_valid,
  output ats_cpl_t             cpl,
  input  logic                 cpl_ready,

  // INVALIDATIONS
  output logic                 inv_valid,
  output inv_t                 inv,
  input  logic                 inv_ready,
  input  logic                 inv_done,
  output logic                 epoch,
  output logic                 inv_active,
  output inv_t                 inv_check,
  input  logic [1:0]           holds_xlate,
  input  logic [1:0]           holds_stage,
  input  logic [1:0]           holds_fmt,

  output event_t               events
);

  // Every handoff between the two sides happens at a core edge that is also a
  // clk_q edge (q_tick). Both sides decide it from the same registers, which
  // are stable for the whole core cycle before that edge.

  // CLK_Q SIDE
  // The q side is held in reset while the invalidation control settles after a q reset.
  // Requests taken meanwhile wait in the hold register.
  logic             settling;
  logic             q_hold;
  logic             cpl_head_valid;
  ats_cpl_t         cpl_head;
  logic             cpl_pop;
  logic             cpl_arrive;
  logic [1:0]       cpl_arrive_slot;
  logic [1:0]       cpl_head_slot;
  logic [2:0]       inv_queued;
  logic             inv_waiting;
  logic             inv_head_valid;
  logic [7:0]       inv_head_tag;
  logic [PASID_W-1:0] inv_head_pasid;
  logic             inv_head_any;
  logic [VPN_W-1:0] inv_head_vpn;
  logic [5:0]       inv_head_size;
  logic             inv_pop;
  logic             out_room;
  logic             out_push;
  logic             out_push_ack;
  ats_req_t         req_hold;
  logic [7:0]       ack_head;
  logic             sent_request;
  logic             sent_ack;
  logic             bad_message;

  assign q_hold = rst_q | settling;

  rbt_ats_q u_q (
    .clk_q          (clk_q),
    .rst            (rst),
    .rst_q          (q_hold),
    .scan_en        (scan_en),
    .ats_req_valid  (ats_req_valid),
    .ats_req_ready  (ats_req_ready),
    .ats_req_data   (ats_req_data),
    .ats_rsp_valid  (ats_rsp_valid),
    .ats_rsp_ready  (ats_rsp_ready),
    .ats_rsp_data   (ats_rsp_data),
    .ats_up         (ats_up),
    .cpl_head_valid (cpl_head_valid),
    .cpl_head       (cpl_head),
    .cpl_pop        (cpl_pop),
    .cpl_arrive     (cpl_arrive),
    .cpl_arrive_slot(cpl_arrive_slot),
    .cpl_head_slot  (cpl_head_slot),
    .inv_head_valid (inv_head_valid),
    .inv_head_tag   (inv_head_tag),
    .inv_head_pasid (inv_head_pasid),
    .inv_head_any   (inv_head_any),
    .inv_head_vpn   (inv_head_vpn),
    .inv_head_size  (inv_head_size),
    .inv_pop        (inv_pop),
    .inv_queued     (inv_queued),
    .out_room       (out_room),
    .out_push       (out_push),
    .out_push_ack   (out_push_ack),
    .out_push_req   (req_hold),
    .out_push_tag   (ack_head),
    .sent_request   (sent_request),
    .sent_ack       (sent_ack),
    .bad_message    (bad_message)
  );

  // COMPLETION ORDER
  // A completion is handed over only when every invalidation that reached the port ahead
  // of it has been taken by the walk, whose marking the miss entries then wait for. Each
  // queued completion counts those still to be taken, from the invalidation queue and
  // the one between the queue and the walk. Invalidations never wait for completions.
  logic [2:0] inv_ahead [4];
  logic [2:0] inv_untaken;
  logic       inv_take;

  assign inv_take = inv_valid & inv_ready;
  assign inv_untaken = inv_queued + 3'(inv_waiting) - 3'(inv_take);

  always_ff @(posedge clk) begin
    if (rst || q_hold) begin
      for (int i = 0; i < 4; i++) begin
        inv_ahead[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (q_tick && cpl_arrive && cpl_arrive_slot == 2'(i)) begin
          inv_ahead[i] <= inv_untaken;
        end else if (inv_take && inv_ahead[i] != '0) begin
          inv_ahead[i] <= inv_ahead[i] - 3'd1;
        end
      end
    end
  end

  // COMPLETION HANDOFF
  logic cpl_hold_valid;

  assign cpl_pop = q_tick & ~q_hold & cpl_head_valid & ~cpl_hold_valid & (inv_ahead[cpl_head_slot] == '0);
  assign cpl_valid = cpl_hold_valid & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cpl_hold_valid <= 1'b0;
    end else if (cpl_pop) begin
      cpl_hold_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_hold_valid <= 1'b0;
    end
  end

  logic cpl_clk;

  rbt_clock_gate u_cpl_gate (
    .clk       (clk),
    .en        (cpl_pop),
    .test_en   (scan_en),
    .clk_gated (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl <= cpl_head;
  end

  // REQUEST HOLD
  logic req_hold_valid;
  logic req_pop;

  assign req_ready = ~req_hold_valid & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_hold_valid <= 1'b0;
    end else if (req_valid & req_ready) begin
      req_hold_valid <= 1'b1;
    end else if (req_pop) begin
      req_hold_valid <= 1'b0;
    end
  end

  logic req_clk;

  rbt_clock_gate u_req_gate (
    .clk       (clk),
    .en        (req_valid & req_ready),
    .test_en   (scan_en),
    .clk_gated (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_hold <= req;
  end

  // ACKNOWLEDGE QUEUE
  logic [7:0] ack_mem [2];
  logic [1:0] ack_wr;
  logic [1:0] ack_rd;
  logic [1:0] ack_count_next;
  logic       ack_valid;
  logic       ack_room;
  logic       ack_push;
  logic [7:0] ack_tag;
  logic       ack_pop;

  assign ack_count_next = ack_wr + 2'(ack_push) - ack_rd - 2'(ack_pop);
  assign ack_head = ack_mem[ack_rd[0]];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ack_wr <= '0;
      ack_rd <= '0;
      ack_valid <= 1'b0;
      ack_room <= 1'b1;
    end else begin
      if (ack_push) begin
        ack_wr <= ack_wr + 1'b1;
      end
      if (ack_pop) begin
        ack_rd <= ack_rd + 1'b1;
      end
      ack_valid <= (ack_count_next != 2'd0);
      ack_room <= ~ack_count_next[1];
    end
  end

  logic ack_clk;

  rbt_clock_gate u_ack_gate (
    .clk       (clk),
    .en        (ack_push),
    .test_en   (scan_en),
    .clk_gated (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_mem[ack_wr[0]] <= ack_tag;
  end

  // OUTBOUND HANDOFF
  // Acknowledges go first. They are at most one per invalidation, so
  // translation requests still get every other slot.
  assign out_push = q_tick & ~q_hold & out_room & (ack_valid | req_hold_valid);
  assign out_push_ack = ack_valid;
  assign ack_pop = out_push & ack_valid;
  assign req_pop = out_push & ~ack_valid;

  // INVALIDATION CONTROL
  rbt_ats_inv u_inv (
    .clk        (clk),
    .rst        (rst),
    .rst_q      (rst_q),
    .q_tick     (q_tick),
    .scan_en    (scan_en),
    .head_valid (inv_head_valid),
    .head_tag   (inv_head_tag),
    .head_pasid (inv_head_pasid),
    .head_any   (inv_head_any),
    .head_vpn   (inv_head_vpn),
    .head_size  (inv_head_size),
    .head_pop   (inv_pop),
    .inv_valid  (inv_valid),
    .inv        (inv),
    .inv_ready  (inv_ready),
    .inv_done   (inv_done),
    .epoch      (epoch),
    .inv_active (inv_active),
    .inv_waiting(inv_waiting),
    .inv_check  (inv_check),
    .holds      (holds_xlate | holds_stage | holds_fmt),
    .ack_room   (ack_room),
    .ack_push   (ack_push),
    .ack_tag    (ack_tag),
    .settling   (settling)
  );

  // EVENTS
  // The clk_q event flags last a whole clk_q cycle. They are taken once, in
  // the core cycle that follows the clk_q edge.
  logic q_edge;
  logic event_request;
  logic event_ack;
  logic event_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_edge <= 1'b0;
      event_request <= 1'b0;
      event_ack <= 1'b0;
      event_bad <= 1'b0;
    end else begin
      q_edge <= q_tick;
      event_request <= q_edge & sent_request;
      event_ack <= q_edge & sent_ack;
      event_bad <= q_edge & bad_message;
    end
  end

  always_comb begin
    events = '0;
    events.ats_request = event_request;
    events.invalidation = event_ack;
    events.bad_message = event_bad;
  end

endmodule
