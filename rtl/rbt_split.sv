// Cuts writes into pieces at page boundaries and realigns admitted payload to the host grid.
module rbt_split
  import rbt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  desc_t        desc,
  output logic         desc_ready,
  output logic [1:0]   piece_valid,
  output piece_t       piece0,
  output piece_t       piece1,
  input  logic [1:0]   piece_take,
  input  logic         admit_valid,
  input  logic         admit_drop,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic         beat_eop,
  output logic         bus_valid,
  output bus_beat_t    bus_beat,
  input  logic         bus_credit
);

  localparam int PIECES = 8;                     // piece queue
  localparam int WRITES = 8;                     // writes between descriptor and realigner

  // Realigner view of one write. Beats are counted on the 64-byte host grid
  // from the chunk of the first byte.
  typedef struct packed {
    logic [5:0] shift;                           // va mod 64
    logic [6:0] last_beat;                       // realigned beats minus one
    logic [6:0] first_last;                      // last beat of the first piece
    logic [6:0] last_raw;                        // receive beats minus one
  } write_t;

  logic accept;

  // PIECES OF A DESCRIPTOR
  logic [11:0] offset;
  logic [12:0] span;                             // offset + len
  logic [13:0] past_end;                         // offset + len - 1 + 4096
  logic [12:0] to_page_end;
  logic        len_ok;
  logic        crosses;
  logic [12:0] first_len;
  logic [12:0] total;
  piece_t      new0;
  piece_t      new1;

  assign accept = desc_valid & desc_ready;
  assign offset = desc.va[11:0];
  assign span = {1'b0, offset} + desc.len;
  assign past_end = {2'b0, offset} + {2'b0, desc.len[11:0]} + 14'd4095;
  assign to_page_end = 13'd4096 - {1'b0, offset};
  assign len_ok = (desc.len != 13'd0) & (desc.len <= 13'd4096);
  assign crosses = len_ok & (desc.len[12] ? (offset != 12'd0) : past_end[13]);

  // A length outside 1 to 4096 gives one piece up to the end of its page, so
  // that the pieces stay paired with the verdicts of their writes.
  assign total = len_ok ? desc.len : to_page_end;
  assign first_len = (crosses | ~len_ok) ? to_page_end : desc.len;

  always_comb begin
    new0.vpn = desc.va[56:12];
    new0.pasid = desc.pasid;
    new0.offset = offset;
    new0.len = first_len;
    new0.last = ~crosses;

    new1.vpn = desc.va[56:12] + 45'd1;
    new1.pasid = desc.pasid;
    new1.offset = 12'd0;
    new1.len = {1'b0, span[11:0]};
    new1.last = 1'b1;
  end

  // PIECE QUEUE
  piece_t     pieces [PIECES];
  logic [2:0] piece_wr;
  logic [2:0] piece_rd;
  logic [3:0] piece_count;
  logic [1:0] taken;
  logic [3:0] count_kept;

  for (genvar i = 0; i < PIECES; i++) begin : g_piece
    logic   first_here;
    logic   second_here;
    logic   entry_clk;
    piece_t entry;

    assign first_here = accept & (piece_wr == 3'(i));
    assign second_here = accept & crosses & (piece_wr + 3'd1 == 3'(i));

    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (first_here | second_here),
      .test_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= first_here ? new0 : new1;
    end

    assign pieces[i] = entry;
  end

  assign piece_valid = {piece_count >= 4'd2, piece_count != 4'd0};
  assign piece0 = pieces[piece_rd];
  assign piece1 = pieces[piece_rd + 3'd1];
  assign taken = {1'b0, piece_take[0]} + {1'b0, piece_take[0] & piece_take[1]};
  assign count_kept = piece_count - 4'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_wr <= 3'd0;
      piece_rd <= 3'd0;
      piece_count <= 4'd0;
    end else begin
      piece_rd <= piece_rd + 3'(taken);
      if (accept) begin
        piece_wr <= crosses ? piece_wr + 3'd2 : piece_wr + 3'd1;
        piece_count <= crosses ? count_kept + 4'd2 : count_kept + 4'd1;
      end else begin
        piece_count <= count_kept;
      end
    end
  end

  // NEW WRITE
  // The realigner needs a write only after its admission, so its beat counts
  // are worked out one cycle after the descriptor.
  logic        fresh_valid;
  logic [5:0]  fresh_shift;
  logic [5:0]  fresh_chunk;
  logic [12:0] fresh_total;
  logic        fresh_crosses;
  logic [12:0] end_pos;                          // offset mod 64 + total - 1
  logic [12:0] total_m1;
  write_t      new_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= accept;
    end
  end

  logic fresh_clk;

  rbt_clock_gate u_fresh_gate (
    .clk       (clk),
    .en        (accept),
    .test_en   (scan_en),
    .clk_gated (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_shift <= offset[5:0];
    fresh_chunk <= offset[11:6];
    fresh_total <= total;
    fresh_crosses <= crosses;
  end

  assign end_pos = {7'd0, fresh_shift} + fresh_total - 13'd1;
  assign total_m1 = fresh_total - 13'd1;

  always_comb begin
    new_write.shift = fresh_shift;
    new_write.last_beat = end_pos[12:6];
    new_write.first_last = fresh_crosses ? {1'b0, ~fresh_chunk} : end_pos[12:6];
    new_write.last_raw = total_m1[12:6];
  end

  // WRITE QUEUE
  // A shift register, so the realigner reads the oldest write from flops.
  write_t     writes [WRITES];
  logic [3:0] write_count;
  logic       write_done;

  assign desc_ready = (piece_count <= 4'(PIECES - 2)) & (write_count + 4'(fresh_valid) < 4'(WRITES));

  logic writes_clk;

  rbt_clock_gate u_writes_gate (
    .clk       (clk),
    .en        (write_done | fresh_valid),
    .test_en   (scan_en),
    .clk_gated (writes_clk)
  );

  always_ff @(posedge writes_clk) begin
    for (int i = 0; i < WRITES; i++) begin
      if (write_done) begin
        if (fresh_valid & (write_count == 4'(i + 1))) begin
          writes[i] <= new_write;
        end else if (i < WRITES - 1) begin
          writes[i] <= writes[(i + 1) % WRITES];
        end
      end else if (fresh_valid & (write_count == 4'(i))) begin
        writes[i] <= new_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 4'd0;
    end else begin
      write_count <= write_count + 4'(fresh_valid) - 4'(write_done);
    end
  end

  // ADMISSIONS
  logic [WRITES-1:0] drops;
  logic [2:0]        admit_wr;
  logic [2:0]        admit_rd;
  logic [3:0]        admitted;                   // admitted writes not yet finished
  logic              head_admitted;
  logic              head_drop;

  assign head_admitted = (admitted != 4'd0) | admit_valid;
  assign head_drop = (admitted != 4'd0) ? drops[admit_rd] : admit_drop;

  always_ff @(posedge clk) begin
    if (admit_valid) begin
      drops[admit_wr] <= admit_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_wr <= 3'd0;
      admit_rd <= 3'd0;
      admitted <= 4'd0;
    end else begin
      if (admit_valid) begin
        admit_wr <= admit_wr + 3'd1;
      end
      if (write_done) begin
        admit_rd <= admit_rd + 3'd1;
      end
      admitted <= admitted + 4'(admit_valid) - 4'(write_done);
    end
  end

  // REALIGNER CONTROL
  // Each realigned beat k of a write is a token: a data token brings receive
  // beat k, a pad token only flushes the bytes held from beat k-1. A receive
  // beat past the length is popped and discarded, and missing beats are padded,
  // so every write gives exactly the beats that its pieces announce.
  write_t      head;
  logic        active;
  logic [6:0]  out_beat;
  logic [6:0]  raw_beat;
  logic        eop_seen;
  logic        raw_more;
  logic        outs_left;
  logic        advance;
  logic        data_token;
  logic        pad_token;
  logic        emit;
  logic        last_out;
  logic        pop;
  logic        token_last;

  assign head = writes[0];
  assign active = (write_count != 4'd0) & head_admitted;
  assign raw_more = raw_beat <= head.last_raw;
  assign outs_left = out_beat <= head.last_beat;
  assign last_out = out_beat == head.last_beat;

  assign data_token = active & ~head_drop & ~eop_seen & raw_more & beat_valid & advance;
  assign pad_token = active & ~head_drop & (eop_seen | ~raw_more) & outs_left & advance;
  assign emit = data_token | pad_token;

  assign beat_ready = active & (head_drop | (~eop_seen & (~raw_more | advance)));
  assign pop = beat_valid & beat_ready;

  always_comb begin
    if (head_drop) begin
      write_done = active & pop & beat_eop;
    end else begin
      write_done = active & (eop_seen | (pop & beat_eop)) & (~outs_left | (emit & last_out));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_beat <= 7'd0;
      raw_beat <= 7'd0;
      eop_seen <= 1'b0;
    end else if (write_done) begin
      out_beat <= 7'd0;
      raw_beat <= 7'd0;
      eop_seen <= 1'b0;
    end else if (active & ~head_drop) begin
      out_beat <= out_beat + 7'(emit);
      raw_beat <= raw_beat + 7'(pop);
      eop_seen <= eop_seen | (pop & beat_eop);
    end
  end

  assign token_last = last_out | (out_beat == head.first_last);

  // REALIGN STAGE 1, coarse rotate by eight-byte steps
  logic         stage_valid;
  logic         stage_pad;
  logic [5:0]   stage_shift;
  logic         stage_last;
  logic [511:0] stage_data;
  logic [511:0] coarse;
  logic         stage_clk;
  logic         send;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      coarse[64*i +: 64] = beat_data[64*((i - int'(head.shift[5:3])) & 7) +: 64];
    end
  end

  rbt_clock_gate u_stage_gate (
    .clk       (clk),
    .en        (data_token),
    .test_en   (scan_en),
    .clk_gated (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= coarse;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit | (stage_valid & ~send);
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stage_pad <= pad_token;
      stage_shift <= head.shift;
      stage_last <= token_last;
    end
  end

  // REALIGN STAGE 2, byte rotate and merge with the previous beat
  logic [3:0]   credits;
  logic [511:0] fine;
  logic [511:0] merged;
  logic [511:0] carry;
  logic         carry_clk;
  logic         bus_clk;

  assign send = stage_valid & (credits != 4'd0);
  assign advance = ~stage_valid | send;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      fine[8*i +: 8] = stage_data[8*((i - int'(stage_shift[2:0])) & 63) +: 8];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_merge
    assign merged[8*i +: 8] = (6'(i) >= stage_shift) ? fine[8*i +: 8] : carry[8*i +: 8];
  end

  rbt_clock_gate u_carry_gate (
    .clk       (clk),
    .en        (send & ~stage_pad),
    .test_en   (scan_en),
    .clk_gated (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= fine;
  end

  // EASTWARD BUS
  rbt_clock_gate u_bus_gate (
    .clk       (clk),
    .en        (send),
    .test_en   (scan_en),
    .clk_gated (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_beat.data <= merged;
    bus_beat.last <= stage_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      credits <= 4'(BUS_CREDITS);
    end else begin
      bus_valid <= send;
      credits <= credits - 4'(send) + 4'(bus_credit);
    end
  end

endmodule
