// Free rows of one staging group: a bitmap, a two-step finder and a short queue of free rows.
module rbt_stage_free (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       release_valid,
  input  logic [7:0] release_row,
  input  logic       take,
  input  logic       take_possible,              // from flops, 1 in every cycle with a take
  output logic       avail,
  output logic [7:0] row
);

  localparam int ROWS = 256;
  localparam int DEPTH = 4;

  logic [ROWS-1:0] map;
  logic [15:0]     word_any;
  logic [3:0]      pick_word;
  logic            pick_valid;
  logic [15:0]     word;
  logic [3:0]      pick_bit;
  logic            found;
  logic            push;
  logic [7:0]      queue [DEPTH];
  logic [1:0]      head;
  logic [1:0]      tail;
  logic [2:0]      count;

  function automatic logic [3:0] first_of(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int k = 15; k >= 0; k--) begin
      if (bits[k]) begin
        index = 4'(k);
      end
    end
    return index;
  endfunction

  // WORD SELECT
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_any[w] = |map[16*w +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_word <= '0;
    end else begin
      pick_valid <= |word_any;
      pick_word <= first_of(word_any);
    end
  end

  // BIT SELECT
  // The word was chosen from last cycle's map, so the bit is searched in the current one and the
  // step is skipped when the word has emptied meanwhile.
  assign word = map[16*pick_word +: 16];
  assign pick_bit = first_of(word);
  assign found = pick_valid & (|word);
  assign push = found & ((count != 3'(DEPTH)) | take);

  // MAP AND ROW QUEUE STORE
  // The gate opens for a possible push, a release and the reset. The push itself waits on
  // the bit search, so its enable would come late.
  logic store_clk;

  rbt_clock_gate u_gate (
    .clk       (clk),
    .en        (rst | release_valid | (pick_valid & ((count != 3'(DEPTH)) | take_possible))),
    .test_en   (scan_en),
    .clk_gated (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (rst) begin
      map <= '1;
    end else begin
      if (push) begin
        map[{pick_word, pick_bit}] <= 1'b0;
      end
      if (release_valid) begin
        map[release_row] <= 1'b1;
      end
    end
  end

  // ROW QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(take);
      tail <= tail + 2'(push);
      count <= count + 3'(push) - 3'(take);
    end
  end

  always_ff @(posedge store_clk) begin
    if (push) begin
      queue[tail] <= {pick_word, pick_bit};
    end
  end

  assign avail = (count != '0);
  assign row = queue[head];

endmodule
