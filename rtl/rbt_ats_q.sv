// ATS port registers and message queues on clk_q.
module rbt_ats_q
  import rbt_pkg::*;
(
  input  logic                 clk_q,
  input  logic                 rst,
  input  logic                 rst_q,
  input  logic                 scan_en,

  // PORT
  output logic                 ats_req_valid,
  input  logic                 ats_req_ready,
  output logic [127:0]         ats_req_data,
  input  logic                 ats_rsp_valid,
  output logic                 ats_rsp_ready,
  input  logic [127:0]         ats_rsp_data,
  output logic                 ats_up,

  // COMPLETION QUEUE HEAD
  output logic                 cpl_head_valid,
  output ats_cpl_t             cpl_head,
  input  logic                 cpl_pop,
  output logic                 cpl_arrive,        // a completion is queued at this edge
  output logic [1:0]           cpl_arrive_slot,
  output logic [1:0]           cpl_head_slot,

  // INVALIDATION QUEUE HEAD
  output logic                 inv_head_valid,
  output logic [7:0]           inv_head_tag,
  output logic [PASID_W-1:0]   inv_head_pasid,
  output logic                 inv_head_any,
  output logic [VPN_W-1:0]     inv_head_vpn,
  output logic [5:0]           inv_head_size,
  input  logic                 inv_pop,
  output logic [2:0]           inv_queued,

  // OUTBOUND QUEUE TAIL
  output logic                 out_room,
  input  logic                 out_push,
  input  logic                 out_push_ack,
  input  ats_req_t             out_push_req,
  input  logic [7:0]           out_push_tag,

  // EVENTS, one clk_q cycle each
  output logic                 sent_request,
  output logic                 sent_ack,
  output logic                 bad_message
);

  localparam int CPL_DEPTH = 4;
  localparam int CPL_PTR_W = 3;                  // index and wrap bit
  localparam int INV_DEPTH = 4;
  localparam int INV_PTR_W = 3;
  localparam int INV_MSG_W = 8 + PASID_W + 1 + VPN_W + 6;
  localparam int OUT_MSG_W = 1 + 8 + ATS_TAG_W + VPN_W + PASID_W;
  localparam logic [3:0] TYPE_TRANSLATION = 4'd1;
  localparam logic [3:0] TYPE_INVALIDATION = 4'd2;

  // INPUT REGISTER
  logic        in_valid;
  logic [83:0] in_data;
  logic        rsp_fire;
  logic        in_completion;
  logic        in_invalidation;

  assign rsp_fire = ats_rsp_valid & ats_rsp_ready;
  assign in_completion = in_valid & (in_data[3:0] == TYPE_TRANSLATION);
  assign in_invalidation = in_valid & (in_data[3:0] == TYPE_INVALIDATION);

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rsp_fire;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rsp_fire) begin
      in_data <= ats_rsp_data[83:0];
    end
  end

  // COMPLETION QUEUE
  ats_cpl_t [CPL_DEPTH-1:0] cpl_mem;            // packed, the entries have clocks of their own
  logic [CPL_PTR_W-1:0] cpl_wr;
  logic [CPL_PTR_W-1:0] cpl_rd;
  logic [CPL_PTR_W-1:0] cpl_count;
  logic [CPL_PTR_W-1:0] cpl_count_next;
  ats_cpl_t             cpl_in;

  assign cpl_in.tag = in_data[13:4];
  assign cpl_in.fault = in_data[14];
  assign cpl_in.ppn = in_data[55:16];
  assign cpl_count = cpl_wr - cpl_rd;
  assign cpl_count_next = cpl_count + CPL_PTR_W'(in_completion) - CPL_PTR_W'(cpl_pop);
  assign cpl_head = cpl_mem[cpl_rd[CPL_PTR_W-2:0]];
  assign cpl_arrive = in_completion;
  assign cpl_arrive_slot = cpl_wr[CPL_PTR_W-2:0];
  assign cpl_head_slot = cpl_rd[CPL_PTR_W-2:0];

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      cpl_wr <= '0;
      cpl_rd <= '0;
      cpl_head_valid <= 1'b0;
    end else begin
      cpl_head_valid <= (cpl_count_next != '0);
      if (in_completion) begin
        cpl_wr <= cpl_wr + 1'b1;
      end
      if (cpl_pop) begin
        cpl_rd <= cpl_rd + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < CPL_DEPTH; i++) begin : g_cpl
    logic store_clk;

    rbt_clock_gate u_gate (
      .clk       (clk_q),
      .en        (in_completion && cpl_wr[CPL_PTR_W-2:0] == (CPL_PTR_W-1)'(i)),
      .test_en   (scan_en),
      .clk_gated (store_clk)
    );

    always_ff @(posedge store_clk) begin
      cpl_mem[i] <= cpl_in;
    end
  end

  // INVALIDATION QUEUE
  logic [INV_DEPTH-1:0][INV_MSG_W-1:0] inv_mem; // packed, as cpl_mem
  logic [INV_PTR_W-1:0] inv_wr;
  logic [INV_PTR_W-1:0] inv_rd;
  logic [INV_PTR_W-1:0] inv_count;
  logic [INV_PTR_W-1:0] inv_count_next;
  logic [INV_MSG_W-1:0] inv_in;

  assign inv_in = {in_data[11:4], in_data[31:12], in_data[32], in_data[77:33], in_data[83:78]};
  assign inv_count = inv_wr - inv_rd;
  assign inv_queued = inv_count;
  assign inv_count_next = inv_count + INV_PTR_W'(in_invalidation) - INV_PTR_W'(inv_pop);
  assign {inv_head_tag, inv_head_pasid, inv_head_any, inv_head_vpn, inv_head_size} = inv_mem[inv_rd[INV_PTR_W-2:0]];

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      inv_wr <= '0;
      inv_rd <= '0;
      inv_head_valid <= 1'b0;
    end else begin
      inv_head_valid <= (inv_count_next != '0);
      if (in_invalidation) begin
        inv_wr <= inv_wr + 1'b1;
      end
      if (inv_pop) begin
        inv_rd <= inv_rd + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < INV_DEPTH; i++) begin : g_inv
    logic store_clk;

    rbt_clock_gate u_gate (
      .clk       (clk_q),
      .en        (in_invalidation && inv_wr[INV_PTR_W-2:0] == (INV_PTR_W-1)'(i)),
      .test_en   (scan_en),
      .clk_gated (store_clk)
    );

    always_ff @(posedge store_clk) begin
      inv_mem[i] <= inv_in;
    end
  end

  // RESPONSE READY
  // Ready is a register, so a message may arrive in the cycle after it is
  // computed and another may wait in the input register. Ready asks for room
  // for both in each queue, because the type of the next message is not known.
  logic in_valid_next;
  logic cpl_space;
  logic inv_space;

  assign in_valid_next = rsp_fire;
  assign cpl_space = ({1'b0, cpl_count_next} + (CPL_PTR_W+1)'(in_valid_next)) < (CPL_PTR_W+1)'(CPL_DEPTH);
  assign inv_space = ({1'b0, inv_count_next} + (INV_PTR_W+1)'(in_valid_next)) < (INV_PTR_W+1)'(INV_DEPTH);

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      ats_rsp_ready <= 1'b0;
    end else begin
      ats_rsp_ready <= cpl_space & inv_space;
    end
  end

  // UNEXPECTED MESSAGES
  // A message taken at the edge that starts a reset is still counted.
  always_ff @(posedge clk_q) begin
    if (rst) begin
      bad_message <= 1'b0;
    end else begin
      bad_message <= in_valid & ~in_completion & ~in_invalidation;
    end
  end

  // OUTBOUND QUEUE
  logic [1:0][OUT_MSG_W-1:0] out_mem;           // packed, as cpl_mem
  logic [1:0]           out_wr;
  logic [1:0]           out_rd;
  logic [1:0]           out_count;
  logic [1:0]           out_count_next;
  logic                 out_head_valid;
  logic                 out_head_ack;
  logic [7:0]           out_head_tag;
  ats_req_t             out_head_req;
  logic                 out_load;
  logic                 out_is_ack;
  logic [78:0]          out_data;
  logic [78:0]          out_encoded;

  assign out_count = out_wr - out_rd;
  assign out_count_next = out_count + 2'(out_push) - 2'(out_load);
  assign out_head_valid = (out_count != 2'd0);
  assign {out_head_ack, out_head_tag, out_head_req} = out_mem[out_rd[0]];

  // The free slot is written at every edge and out_push only moves the
  // pointer, and both sources are kept with a flag that picks one at the
  // output. This keeps the core-side choice off the wide enables.
  for (genvar i = 0; i < 2; i++) begin : g_out
    logic store_clk;

    rbt_clock_gate u_gate (
      .clk       (clk_q),
      .en        (out_room && out_wr[0] == 1'(i)),
      .test_en   (scan_en),
      .clk_gated (store_clk)
    );

    always_ff @(posedge store_clk) begin
      out_mem[i] <= {out_push_ack, out_push_tag, out_push_req};
    end
  end

  // OUTPUT REGISTER
  assign out_load = out_head_valid & (~ats_req_valid | ats_req_ready);

  always_comb begin
    out_encoded = '0;
    if (out_head_ack) begin
      out_encoded[3:0] = TYPE_INVALIDATION;
      out_encoded[11:4] = out_head_tag;
    end else begin
      out_encoded[3:0] = TYPE_TRANSLATION;
      out_encoded[13:4] = out_head_req.tag;
      out_encoded[33:14] = out_head_req.pasid;
      out_encoded[78:34] = out_head_req.vpn;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      out_wr <= '0;
      out_rd <= '0;
      out_room <= 1'b0;
      ats_req_valid <= 1'b0;
      out_is_ack <= 1'b0;
    end else begin
      if (out_push) begin
        out_wr <= out_wr + 1'b1;
      end
      out_room <= ~out_count_next[1];
      if (out_load) begin
        out_rd <= out_rd + 1'b1;
        out_is_ack <= out_head_ack;
      end
      if (~ats_req_valid | ats_req_ready) begin
        ats_req_valid <= out_head_valid;
      end
    end
  end

  // The load waits on the port's ready, so the gate opens for any waiting message
  // and the ready still picks.
  logic out_clk;

  rbt_clock_gate u_out_gate (
    .clk       (clk_q),
    .en        (out_head_valid),
    .test_en   (scan_en),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_data <= out_encoded;
    end
  end

  assign ats_req_data = {49'd0, out_data};

  // SENT MESSAGES
  // A message taken at the edge that starts a reset is still counted.
  always_ff @(posedge clk_q) begin
    if (rst) begin
      sent_request <= 1'b0;
      sent_ack <= 1'b0;
    end else begin
      sent_request <= ats_req_valid & ats_req_ready & ~out_is_ack;
      sent_ack <= ats_req_valid & ats_req_ready & out_is_ack;
    end
  end

  // PORT STATE
  always_ff @(posedge clk_q) begin
    ats_up <= ~rst_q;
  end

endmodule
