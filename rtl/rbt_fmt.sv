// Formatter: piece selection, invalidation check, packing into host beats, gearbox, credits and host port.
module rbt_fmt
  import rbt_pkg::*;
(
  input  logic           clk,
  input  logic           clk_h,
  input  logic           rst,
  input  logic           rst_h,
  input  logic           h_tick,
  input  logic           scan_en,

  // PIECES
  input  logic           hit_valid,
  input  xbeat_t         hit_beat,
  output logic           hit_ready,
  input  logic           rep_valid,
  input  xbeat_t         rep_beat,
  output logic           rep_ready,

  // INVALIDATION
  input  logic           inv_active,
  input  inv_t           inv_check,
  output logic [1:0]     holds_epoch,

  // HOST PORT, clk_h
  output logic           host_valid,
  output logic           host_sop,
  output logic           host_eop,
  output logic [51:7]    host_addr,
  output logic [127:0]   host_be,
  output logic [1023:0]  host_data,
  input  logic           host_credit,
  output logic           host_up,

  output event_t         events
);

  localparam int CREDITS = 64;

  // INVALIDATION EDGES
  // When an invalidation ends, every piece still waiting here has been checked against it,
  // so it takes the new epoch and is checked by the next one.
  logic inv_active_q;
  logic inv_epoch_q;
  logic relabel;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_active_q <= 1'b0;
      inv_epoch_q <= 1'b0;
    end else begin
      inv_active_q <= inv_active;
      if (inv_active) begin
        inv_epoch_q <= inv_check.epoch;
      end
    end
  end

  assign relabel = inv_active_q & ~inv_active;

  // INPUT SELECT
  // Whole pieces, round robin between hits and replays. The selection and the position in
  // the current piece live through an h reset, so that the rest of a cut piece is drained.
  logic   select;                                // 0 hits, 1 replays
  logic   last_source;
  logic   in_piece;
  logic   in_drop;
  logic   ready_q;
  logic   source_valid;
  logic   other_valid;
  xbeat_t in_beat;
  logic   accept;
  logic   keep;                                  // accepted beat goes into the entry buffer
  logic   capture;                               // accepted beat opens a piece
  logic   in_piece_next;
  logic   in_drop_next;
  logic   select_next;

  assign source_valid = select ? rep_valid : hit_valid;
  assign other_valid = select ? hit_valid : rep_valid;
  assign in_beat = select ? rep_beat : hit_beat;
  assign hit_ready = ready_q & ~select & ~rst_h;
  assign rep_ready = ready_q & select & ~rst_h;
  assign accept = source_valid & ready_q & ~rst_h;
  assign keep = accept & ~in_drop;
  assign capture = keep & in_beat.first;
  assign in_piece_next = accept ? ~in_beat.last : in_piece;

  always_comb begin
    if (rst_h) begin
      in_drop_next = in_drop | in_piece;
    end else if (accept && in_beat.last) begin
      in_drop_next = 1'b0;
    end else begin
      in_drop_next = in_drop;
    end
    select_next = select;
    if (!in_piece_next) begin
      if (other_valid && (last_source == select || !source_valid || accept)) begin
        select_next = ~select;
      end else if (!source_valid && !other_valid) begin
        select_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 1'b0;
      last_source <= 1'b1;
      in_piece <= 1'b0;
      in_drop <= 1'b0;
    end else begin
      select <= select_next;
      in_piece <= in_piece_next;
      in_drop <= in_drop_next;
      if (accept && in_beat.first) begin
        last_source <= select;
      end
    end
  end

  // ENTRY BUFFER
  // Two beats, so that the ready to staging can come from a flop. The page, PASID and epoch
  // are taken from the input at the first beat and are not buffered.
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic [5:0]       chunk;
    logic             first;
    logic             last;
    logic [63:0]      be;
    logic [511:0]     data;
  } entry_t;

  entry_t     entry_mem [2];
  logic       entry_head;
  logic       entry_tail;
  logic [1:0] entry_count;
  logic [1:0] entry_count_next;
  logic [1:0] entry_clk;
  logic       head_valid;
  entry_t     head;
  logic       head_pop;

  assign head_valid = (entry_count != '0);
  assign head = entry_mem[entry_head];
  assign entry_count_next = entry_count + 2'(keep) - 2'(head_pop);

  for (genvar j = 0; j < 2; j++) begin : g_entry
    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (keep && entry_tail == 1'(j)),
      .test_en   (scan_en),
      .clk_gated (entry_clk[j])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[j]) begin
      stored.ppn <= in_beat.ppn;
      stored.chunk <= in_beat.chunk;
      stored.first <= in_beat.first;
      stored.last <= in_beat.last;
      stored.be <= in_beat.be;
      stored.data <= in_beat.data;
    end

    assign entry_mem[j] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst_h) begin
      entry_head <= 1'b0;
      entry_tail <= 1'b0;
      entry_count <= '0;
    end else begin
      entry_head <= entry_head ^ head_pop;
      entry_tail <= entry_tail ^ keep;
      entry_count <= entry_count_next;
    end
  end

  // WAITING PIECES
  // At most two pieces wait here before their first host beat: the one whose first beat is
  // in the entry buffer, and the one that is being packed or waits in the gearbox. Each is
  // checked against the active invalidation until it starts, so a piece held back by credits
  // is still cancelled. A piece that staging has already checked brings the verdict with its
  // first beat.
  logic               entry_piece;
  logic [VPN_W-1:0]   entry_vpn;
  logic [PASID_W-1:0] entry_pasid;
  logic               entry_epoch;
  logic               entry_drop;
  logic               entry_clear;               // checked, outside the range
  logic               entry_check;
  logic               entry_cancel;
  logic               entry_pass;
  logic               gear_piece;
  logic [VPN_W-1:0]   gear_vpn;
  logic [PASID_W-1:0] gear_pasid;
  logic               gear_epoch;
  logic               gear_clear;
  logic               gear_check;
  logic               gear_cancel;
  logic               gear_pass;
  logic               gear_hold;                 // the first host beat must wait for the check
  logic               gear_start;

  // RANGE COMPARES
  // The range compares start from flops and are registered, so a check waits one cycle
  // after the range becomes active and one cycle after a piece is captured. The gearbox
  // piece is held meanwhile. A q reset only widens an active range, so a compare one
  // cycle old never cancels a piece that the range does not cover.
  logic check_live;
  logic entry_new;
  logic entry_covered;
  logic gear_covered;
  logic entry_covered_now;
  logic gear_covered_now;

  assign entry_covered_now = covers(inv_check, entry_vpn, entry_pasid);
  assign gear_covered_now = covers(inv_check, gear_vpn, gear_pasid);

  assign check_live = inv_active & inv_active_q;
  assign entry_check = check_live & ~entry_new & entry_piece & ~entry_drop & ~entry_clear & (entry_epoch == inv_check.epoch);
  assign entry_cancel = entry_check & entry_covered;
  assign entry_pass = entry_check & ~entry_cancel;
  assign gear_check = check_live & gear_piece & ~gear_clear & (gear_epoch == inv_check.epoch);
  assign gear_cancel = gear_check & gear_covered;
  assign gear_pass = gear_check & ~gear_cancel;
  assign gear_hold = inv_active & ~gear_clear & (gear_epoch == inv_check.epoch);

  // PACKING
  // A beat with an even chunk fills the low half of a host beat, an odd one the high half.
  logic       pack_open;                         // more beats of the packed piece to come
  logic       pack_gear;                         // the packed piece is the waiting gearbox piece
  logic       pack_drop;                         // the packed piece is cancelled
  logic       half;                              // low half of the packing register is filled
  logic       gear_full;
  logic       gear_own;                          // the register belongs to the waiting gearbox piece
  logic       write_ok;
  logic       move_first;
  logic       drop_first;
  logic       move_next;
  logic       drop_next;
  logic       write;
  logic       odd;
  logic       complete;
  logic       own_after;
  logic       take;                              // the packing register goes to the host port

  assign write_ok = ~gear_full | take;
  assign odd = head.chunk[0];
  assign complete = odd | head.last;

  // Moves use registered flags only, to keep the compare out of the gearbox enables. A first
  // beat that matches as it moves is cancelled in the next cycle as the gearbox piece, and the
  // next beat of a gearbox piece waits while its check is pending.
  assign move_first = head_valid & head.first & ~entry_drop & (~gear_piece | gear_start) & write_ok;
  assign drop_first = head_valid & head.first & entry_drop;
  assign drop_next = head_valid & ~head.first & pack_drop;
  assign move_next = head_valid & ~head.first & ~pack_drop & ~(pack_gear & gear_piece & gear_hold) & write_ok;
  assign write = move_first | move_next;
  assign head_pop = move_first | drop_first | move_next | drop_next;
  assign own_after = move_first | (pack_gear & ~gear_start);

  always_ff @(posedge clk) begin
    entry_new <= capture;
    entry_covered <= entry_covered_now;
    gear_covered <= move_first ? entry_covered_now : gear_covered_now;
  end

  always_ff @(posedge clk) begin
    if (rst_h) begin
      entry_piece <= 1'b0;
      entry_drop <= 1'b0;
      entry_clear <= 1'b0;
    end else if (capture) begin
      entry_piece <= 1'b1;
      entry_drop <= in_beat.cancel;
      entry_clear <= in_beat.clear;
    end else if (move_first || drop_first) begin
      entry_piece <= 1'b0;
    end else if (relabel) begin
      entry_clear <= 1'b0;
    end else begin
      entry_drop <= entry_drop | entry_cancel;
      entry_clear <= entry_clear | entry_pass;
    end
  end

  logic entry_page_clk;

  rbt_clock_gate u_entry_page_gate (
    .clk       (clk),
    .en        (capture | relabel),
    .test_en   (scan_en),
    .clk_gated (entry_page_clk)
  );

  always_ff @(posedge entry_page_clk) begin
    if (capture) begin
      entry_vpn <= in_beat.vpn;
      entry_pasid <= in_beat.pasid;
      entry_epoch <= in_beat.epoch;
    end else begin
      entry_epoch <= ~inv_epoch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_h) begin
      gear_piece <= 1'b0;
      gear_clear <= 1'b0;
    end else if (move_first) begin
      gear_piece <= 1'b1;
      gear_clear <= ~relabel & (entry_clear | entry_pass);
    end else if (gear_start || gear_cancel) begin
      gear_piece <= 1'b0;
    end else if (relabel) begin
      gear_clear <= 1'b0;
    end else begin
      gear_clear <= gear_clear | gear_pass;
    end
  end

  logic gear_page_clk;

  rbt_clock_gate u_gear_page_gate (
    .clk       (clk),
    .en        (move_first | relabel),
    .test_en   (scan_en),
    .clk_gated (gear_page_clk)
  );

  always_ff @(posedge gear_page_clk) begin
    if (move_first) begin
      gear_vpn <= entry_vpn;
      gear_pasid <= entry_pasid;
      gear_epoch <= relabel ? ~inv_epoch_q : entry_epoch;
    end else begin
      gear_epoch <= ~inv_epoch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_h) begin
      pack_open <= 1'b0;
      pack_gear <= 1'b0;
      pack_drop <= 1'b0;
    end else begin
      if (move_first || drop_first) begin
        pack_open <= ~head.last;
      end else if ((move_next || drop_next) && head.last) begin
        pack_open <= 1'b0;
      end

      if (move_first) begin
        pack_gear <= 1'b1;
      end else if (drop_first || gear_start || gear_cancel) begin
        pack_gear <= 1'b0;
      end

      if (move_first) begin
        pack_drop <= 1'b0;
      end else if (drop_first) begin
        pack_drop <= ~head.last;
      end else if ((move_next || drop_next) && head.last) begin
        pack_drop <= 1'b0;
      end else if (gear_cancel && pack_gear && pack_open) begin
        pack_drop <= 1'b1;
      end
    end
  end

  // READY
  // A new piece is taken only when no first beat waits in the entry buffer, which keeps the
  // waiting pieces to two.
  logic entry_piece_next;

  assign entry_piece_next = capture | (entry_piece & ~(move_first | drop_first));

  always_ff @(posedge clk) begin
    if (rst_h) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= in_drop_next | ((entry_count_next <= 2'd1) & (in_piece_next | ~entry_piece_next));
    end
  end

  // GEARBOX
  // One packing register of a host beat. The host port register takes it at a clk_h edge, and
  // the next beat is written at that same edge, so one host beat per clk_h cycle needs no
  // second register. A cancelled gearbox piece empties the register if it owns it.
  logic [511:0]  gear_low;
  logic [511:0]  gear_high;
  logic [63:0]   gear_low_be;
  logic [63:0]   gear_high_be;
  logic [51:7]   gear_addr;
  logic          gear_sop;
  logic          gear_eop;
  logic          low_clk;
  logic          high_clk;
  logic [6:0]    credits;                        // clk_h register
  logic          credits_any;                    // clk_h register

  // Taken at the next clk_h edge. Both domains use this one signal, the h side at its edge and
  // the core side to empty the register at the same edge.
  assign take = h_tick & ~rst_h & gear_full & credits_any & ~(gear_own & gear_hold);
  assign gear_start = take & gear_own;

  rbt_clock_gate u_low_gate (
    .clk       (clk),
    .en        (write && !odd),
    .test_en   (scan_en),
    .clk_gated (low_clk)
  );

  rbt_clock_gate u_high_gate (
    .clk       (clk),
    .en        (write && odd),
    .test_en   (scan_en),
    .clk_gated (high_clk)
  );

  always_ff @(posedge low_clk) begin
    gear_low <= head.data;
  end

  always_ff @(posedge high_clk) begin
    gear_high <= head.data;
  end

  logic write_clk;

  rbt_clock_gate u_write_gate (
    .clk       (clk),
    .en        (write),
    .test_en   (scan_en),
    .clk_gated (write_clk)
  );

  always_ff @(posedge write_clk) begin
    gear_eop <= head.last;
    if (!odd) begin
      gear_low_be <= head.be;
      gear_high_be <= '0;
    end else begin
      gear_high_be <= head.be;
    end
    if (!odd || !half) begin
      gear_addr <= {head.ppn, head.chunk[5:1]};
      gear_sop <= head.first;
    end
    if (odd && !half) begin
      gear_low_be <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_h) begin
      gear_full <= 1'b0;
      gear_own <= 1'b0;
      half <= 1'b0;
    end else begin
      if (write) begin
        gear_own <= own_after;
      end else if (gear_start || gear_cancel) begin
        gear_own <= 1'b0;
      end

      if (write && complete) begin
        gear_full <= 1'b1;
      end else if (take || (gear_cancel && gear_own)) begin
        gear_full <= 1'b0;
      end

      if (gear_cancel && pack_gear) begin
        half <= 1'b0;
      end else if (write) begin
        half <= ~complete;
      end
    end
  end

  // HOST PORT
  logic credit_q;
  logic host_clk;
  logic [7:0] credit_sum;
  logic [6:0] credit_next;

  assign credit_sum = 8'(credits) + 8'(credit_q) - 8'(take);
  assign credit_next = (credit_sum > 8'(CREDITS)) ? 7'(CREDITS) : credit_sum[6:0];

  always_ff @(posedge clk_h) begin
    host_up <= ~rst_h;
    if (rst_h) begin
      credit_q <= 1'b0;
      credits <= '0;
      credits_any <= 1'b0;
      host_valid <= 1'b0;
      host_sop <= 1'b0;
      host_eop <= 1'b0;
    end else begin
      credit_q <= host_credit;
      credits <= credit_next;
      credits_any <= (credit_next != '0);
      host_valid <= take;
      if (take) begin
        host_sop <= gear_sop;
        host_eop <= gear_eop;
      end
    end
  end

  rbt_clock_gate u_host_gate (
    .clk       (clk_h),
    .en        (take),
    .test_en   (scan_en),
    .clk_gated (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_addr <= gear_addr;
    host_be <= {gear_high_be, gear_low_be};
    host_data <= {gear_high, gear_low};
  end

  // STARTED PIECE
  // A started piece is sent whole, so it is never compared again. Unless it had passed
  // the active invalidation, it holds its epoch until its last beat has left the host port
  // register at the clk_h edge after its take, and the acknowledge waits for the credits
  // that it still needs.
  logic started_open;
  logic started_tail;                            // last beat in the host port register
  logic started_epoch;
  logic started_clear;

  always_ff @(posedge clk) begin
    if (rst_h) begin
      started_open <= 1'b0;
      started_tail <= 1'b0;
    end else begin
      if (take && gear_eop) begin
        started_open <= 1'b0;
      end else if (gear_start) begin
        started_open <= 1'b1;
      end

      if (take && gear_eop) begin
        started_tail <= 1'b1;
      end else if (h_tick) begin
        started_tail <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gear_start) begin
      started_epoch <= relabel ? ~inv_epoch_q : gear_epoch;
      started_clear <= gear_clear & ~relabel;
    end else if (relabel) begin
      started_epoch <= ~inv_epoch_q;
      started_clear <= 1'b0;
    end
  end

  // EPOCHS HELD
  assign holds_epoch[0] = (entry_piece & ~entry_drop & ~entry_clear & ~entry_epoch)
                          | (gear_piece & ~gear_clear & ~gear_epoch)
                          | ((started_open | started_tail) & ~started_clear & ~started_epoch);
  assign holds_epoch[1] = (entry_piece & ~entry_drop & ~entry_clear & entry_epoch)
                          | (gear_piece & ~gear_clear & gear_epoch)
                          | ((started_open | started_tail) & ~started_clear & started_epoch);

  // EVENTS
  // Two cancels can fall in one cycle and an h reset drops up to three pieces, so both are
  // counted out one per cycle.
  logic       rst_h_q;
  logic [2:0] cancel_pending;
  logic [2:0] drop_pending;
  logic [2:0] cancel_total;
  logic [2:0] drop_total;
  logic [1:0] live;
  logic       entry_live;

  // A piece that is cancelled in the first cycle of an h reset is counted as cancelled only.
  logic entry_cancel_now;
  logic gear_live;

  assign entry_cancel_now = entry_cancel & ~move_first;
  assign entry_live = entry_piece & ~entry_drop & ~entry_cancel_now;
  assign gear_live = gear_piece & ~gear_cancel;
  assign live = 2'(entry_live) + 2'(gear_live) + 2'(started_open);
  assign cancel_total = cancel_pending + 3'(entry_cancel_now) + 3'(gear_cancel);
  assign drop_total = drop_pending + ((rst_h & ~rst_h_q) ? 3'(live) : 3'd0);

  logic cancel_event;
  logic drop_event;
  logic write_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      rst_h_q <= 1'b1;
      cancel_pending <= '0;
      drop_pending <= '0;
      cancel_event <= 1'b0;
      drop_event <= 1'b0;
      write_event <= 1'b0;
    end else begin
      rst_h_q <= rst_h;
      cancel_pending <= cancel_total - 3'(cancel_total != '0);
      drop_pending <= drop_total - 3'(drop_total != '0);
      cancel_event <= (cancel_total != '0);
      drop_event <= (drop_total != '0);
      write_event <= take & gear_eop;
    end
  end

  always_comb begin
    events = '0;
    events.cancel_fmt = cancel_event;
    events.host_drop = drop_event;
    events.host_write = write_event;
  end

endmodule
