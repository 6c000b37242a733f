// Invalidation control: one invalidation at a time, epoch and acknowledge.
module rbt_ats_inv
  import rbt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_q,
  input  logic                 q_tick,
  input  logic                 scan_en,

  // INVALIDATION QUEUE HEAD, clk_q
  input  logic                 head_valid,
  input  logic [7:0]           head_tag,
  input  logic [PASID_W-1:0]   head_pasid,
  input  logic                 head_any,
  input  logic [VPN_W-1:0]     head_vpn,
  input  logic [5:0]           head_size,
  output logic                 head_pop,

  // TRANSLATION
  output logic                 inv_valid,
  output inv_t                 inv,
  input  logic                 inv_ready,
  input  logic                 inv_done,
  output logic                 epoch,
  output logic                 inv_active,
  output logic                 inv_waiting,        // taken from the queue, not yet by the walk
  output inv_t                 inv_check,
  input  logic [1:0]           holds,

  // ACKNOWLEDGE
  input  logic                 ack_room,
  output logic                 ack_push,
  output logic [7:0]           ack_tag,

  // PORT HOLD
  output logic                 settling           // reset-cut or internal invalidation open
);

  typedef enum logic [2:0] {
    INV_IDLE,
    INV_LOAD,
    INV_OFFER,
    INV_WALK,
    INV_DRAIN
  } inv_state_t;

  inv_state_t       state;
  logic             internal_pending;
  logic             no_ack;
  logic             settle;                     // first cycle after the flip
  logic [VPN_W-1:0] vpn_first;
  logic [5:0]       size;
  logic [VPN_W-1:0] vpn_last;
  logic [PASID_W-1:0] pasid;
  logic             any_pasid;
  logic             keep_waiting;
  logic [7:0]       tag;
  logic             check_epoch;

  // RANGE
  // The message is taken as it stands and aligned in the next cycle, which
  // keeps the queue read and the mask out of one core period. Sizes above 45
  // cover every page.
  logic [VPN_W-1:0] size_mask;

  always_comb begin
    for (int i = 0; i < VPN_W; i++) begin
      size_mask[i] = (6'(i) < size);
    end
  end

  // STEPS
  logic start_internal;
  logic take;
  logic drained;
  logic finish;

  assign start_internal = (state == INV_IDLE) & internal_pending & ~rst_q;
  assign head_pop = q_tick & ~rst_q & (state == INV_IDLE) & ~internal_pending & head_valid;
  assign take = inv_valid & inv_ready;
  assign drained = ~holds[check_epoch];
  assign finish = (state == INV_DRAIN) & ~settle & drained & (no_ack | ack_room);
  assign ack_push = finish & ~no_ack & ~rst_q;
  assign ack_tag = tag;
  assign inv_waiting = (state == INV_LOAD) | (state == INV_OFFER);

  // STATE
  // A waiting invalidation is dropped by a q reset. One that the walk has
  // taken still drains its epoch, but sends no acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INV_IDLE;
      inv_valid <= 1'b0;
      inv_active <= 1'b0;
      no_ack <= 1'b0;
      settle <= 1'b0;
      epoch <= 1'b0;
      check_epoch <= 1'b0;
    end else begin
      case (state)
        INV_IDLE: begin
          if (start_internal | head_pop) begin
            state <= INV_LOAD;
            no_ack <= start_internal;
          end
        end
        INV_LOAD: begin
          if (rst_q) begin
            state <= INV_IDLE;
          end else begin
            state <= INV_OFFER;
            inv_valid <= 1'b1;
          end
        end
        INV_OFFER: begin
          if (take) begin
            state <= INV_WALK;
            inv_valid <= 1'b0;
            inv_active <= 1'b1;
            check_epoch <= epoch;
          end else if (rst_q) begin
            state <= INV_IDLE;
            inv_valid <= 1'b0;
          end
        end
        // A q reset ends the walk here too, because the walk may be dropped
        // without inv_done. The flip still comes before inv_active falls, so
        // the pieces of the old epoch drain as after a normal walk.
        INV_WALK: begin
          if (inv_done | rst_q) begin
            state <= INV_DRAIN;
            epoch <= ~epoch;
            settle <= 1'b1;
          end
        end
        // A unit may register its hold flag one cycle after the piece, so the
        // check skips the first cycle after the flip, in which a piece whose
        // tag read met the flip is not yet flagged.
        INV_DRAIN: begin
          settle <= 1'b0;
          if (finish) begin
            state <= INV_IDLE;
            inv_active <= 1'b0;
          end
        end
        default: begin
          state <= INV_IDLE;
        end
      endcase
      if (rst_q & (state != INV_IDLE)) begin
        no_ack <= 1'b1;
      end
    end
  end

  // INTERNAL INVALIDATION AFTER A Q RESET
  always_ff @(posedge clk) begin
    if (rst_q) begin
      internal_pending <= 1'b1;
    end else if (start_internal) begin
      internal_pending <= 1'b0;
    end
  end

  // PORT HOLD
  // The port stays down from a q reset until the invalidation that it cut and the internal
  // one have drained, so the controller never sees the block up while a revoked
  // translation can still be used. Both never wait for the port.
  assign settling = internal_pending | (no_ack & (state != INV_IDLE));

  // RECORD
  // A q reset may have dropped queued invalidations, so an invalidation in
  // progress widens to every page, and every piece of its epoch is cancelled.
  logic record_load;
  logic record_clk;

  assign record_load = rst | start_internal | head_pop | (rst_q & inv_active) | (state == INV_LOAD);

  rbt_clock_gate u_record_gate (
    .clk       (clk),
    .en        (record_load),
    .test_en   (scan_en),
    .clk_gated (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      vpn_first <= '0;
      vpn_last <= '0;
      pasid <= '0;
      any_pasid <= 1'b0;
      keep_waiting <= 1'b0;
      tag <= '0;
      size <= '0;
    end else if (start_internal) begin
      vpn_first <= '0;
      size <= 6'd63;
      pasid <= '0;
      any_pasid <= 1'b1;
      keep_waiting <= 1'b1;
      tag <= '0;
    end else if (head_pop) begin
      vpn_first <= head_vpn;
      size <= head_size;
      pasid <= head_pasid;
      any_pasid <= head_any;
      keep_waiting <= 1'b0;
      tag <= head_tag;
    end else if (rst_q & inv_active) begin
      vpn_first <= '0;
      vpn_last <= '1;
      any_pasid <= 1'b1;
    end else begin
      vpn_first <= vpn_first & ~size_mask;
      vpn_last <= vpn_first | size_mask;
    end
  end

  assign inv.vpn_first = vpn_first;
  assign inv.vpn_last = vpn_last;
  assign inv.pasid = pasid;
  assign inv.any_pasid = any_pasid;
  assign inv.keep_waiting = keep_waiting;
  assign inv.epoch = epoch;

  assign inv_check.vpn_first = vpn_first;
  assign inv_check.vpn_last = vpn_last;
  assign inv_check.pasid = pasid;
  assign inv_check.any_pasid = any_pasid;
  assign inv_check.keep_waiting = keep_waiting;
  assign inv_check.epoch = check_epoch;

endmodule
