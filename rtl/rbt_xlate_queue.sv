// Pieces of one bank from the take to their admission, oldest first, with their lookup results.
module rbt_xlate_queue
  import rbt_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int NEED_W = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                epoch,
  input  logic                walk_end,          // invalidation walk over or q reset

  // TAKE
  output logic                full,              // from a flop
  input  logic                push,
  input  piece_t              push_piece,
  input  logic [NEED_W-1:0]   push_need,

  // LOOKUP RESULT, one per push and in push order
  input  logic                result_valid,
  input  logic                result_hit,
  input  logic [PPN_W-1:0]    result_ppn,

  // OLDEST PIECE
  input  logic                pop,
  output logic                head_done,
  output piece_t              head_piece,
  output logic                head_hit,
  output logic [PPN_W-1:0]    head_ppn,
  output logic                head_epoch,

  // PIECE FOR THE ENTRY COMPARE, the oldest or the one behind it
  input  logic                probe_next,
  output logic [VPN_W-1:0]    probe_vpn,
  output logic [PASID_W-1:0]  probe_pasid,
  output logic [NEED_W-1:0]   probe_need,
  output logic                probe_same         // same page as the oldest
);

  localparam int PTR_W = (DEPTH > 2) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // STORAGE
  piece_t [DEPTH-1:0] piece_q;    // packed, so no memory is inferred from the per-entry clocks
  logic [DEPTH-1:0][NEED_W-1:0] need_q;
  logic [DEPTH-1:0]   hit_q;
  logic [DEPTH-1:0][PPN_W-1:0] ppn_q;
  logic [DEPTH-1:0]   epoch_q;
  logic [DEPTH-1:0]   valid_q;
  logic [DEPTH-1:0]   done_q;
  logic [DEPTH-1:0]   walked_q;                  // waited across the end of a walk

  // POINTERS
  logic [PTR_W-1:0]   head_q;
  logic [PTR_W-1:0]   tail_q;
  logic [PTR_W-1:0]   result_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [PTR_W-1:0]   second;

  assign second = next_ptr(head_q);

  // The pop comes late from the admission, so it only picks between two counts.
  logic [COUNT_W-1:0] count_pushed;
  logic [COUNT_W-1:0] count_popped;

  assign count_pushed = count_q + COUNT_W'(push);
  assign count_popped = count_pushed - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      result_ptr_q <= '0;
      count_q <= '0;
      full <= 1'b0;
    end else begin
      if (pop) begin
        head_q <= next_ptr(head_q);
      end
      if (push) begin
        tail_q <= next_ptr(tail_q);
      end
      if (result_valid) begin
        result_ptr_q <= next_ptr(result_ptr_q);
      end
      if (pop) begin
        count_q <= count_popped;
        full <= count_popped == COUNT_W'(DEPTH);
      end else begin
        count_q <= count_pushed;
        full <= count_pushed == COUNT_W'(DEPTH);
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic land;
    logic piece_clk;
    logic result_clk;

    assign load = push && (tail_q == PTR_W'(i));
    assign land = result_valid && (result_ptr_q == PTR_W'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[i] <= 1'b0;
        done_q[i] <= 1'b0;
        walked_q[i] <= 1'b0;
      end else begin
        if (walk_end && valid_q[i]) begin
          walked_q[i] <= 1'b1;
        end
        if (pop && head_q == PTR_W'(i)) begin
          valid_q[i] <= 1'b0;
          done_q[i] <= 1'b0;
        end
        if (load) begin
          valid_q[i] <= 1'b1;
          walked_q[i] <= 1'b0;
        end
        if (land) begin
          done_q[i] <= 1'b1;
        end
      end
    end

    rbt_clock_gate u_piece_gate (
      .clk       (clk),
      .en        (load),
      .test_en   (scan_en),
      .clk_gated (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      piece_q[i] <= push_piece;
      need_q[i] <= push_need;
    end

    rbt_clock_gate u_result_gate (
      .clk       (clk),
      .en        (land),
      .test_en   (scan_en),
      .clk_gated (result_clk)
    );

    always_ff @(posedge result_clk) begin
      hit_q[i] <= result_hit;
      ppn_q[i] <= result_ppn;
      epoch_q[i] <= epoch;
    end
  end

  // OUTPUTS
  // A piece that waited here while a walk ended may hold a translation that the walk
  // revoked, and it is no longer counted in the epochs held, so its hit is dropped.
  assign head_done = done_q[head_q];
  assign head_piece = piece_q[head_q];
  assign head_hit = hit_q[head_q] && !walked_q[head_q];
  assign head_ppn = ppn_q[head_q];
  assign head_epoch = epoch_q[head_q];

  always_comb begin
    if (probe_next) begin
      probe_vpn = piece_q[second].vpn;
      probe_pasid = piece_q[second].pasid;
      probe_need = need_q[second];
    end else begin
      probe_vpn = piece_q[head_q].vpn;
      probe_pasid = piece_q[head_q].pasid;
      probe_need = need_q[head_q];
    end
  end

  assign probe_same = (piece_q[second].vpn == piece_q[head_q].vpn) && (piece_q[second].pasid == piece_q[head_q].pasid);

endmodule
