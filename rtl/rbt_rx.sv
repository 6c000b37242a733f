// Receive input register, descriptor fork and receive data FIFO.
module rbt_rx
  import rbt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [511:0] rx_data,
  input  logic [31:0]  rx_key,
  input  logic [63:0]  rx_va,
  input  logic [12:0]  rx_len,
  input  logic [19:0]  rx_pasid,
  input  logic         hold,
  output logic         desc_valid,
  output desc_t        desc,
  input  logic         desc_region_ready,
  input  logic         desc_split_ready,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_eop,
  output event_t       events
);

  localparam int DEPTH = 8;                      // receive data FIFO beats
  localparam int STORE = DEPTH - 1;              // beats behind the output register

  // INPUT REGISTER
  logic         accept;
  logic         in_valid;
  logic         in_first;                        // beat carries a new descriptor
  logic         in_eop;
  logic [511:0] in_data;
  logic         beat_clk;

  assign accept = rx_valid & rx_ready;

  rbt_clock_gate u_beat_gate (
    .clk       (clk),
    .en        (accept),
    .test_en   (scan_en),
    .clk_gated (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_eop <= rx_eop;
    in_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= accept;
      in_first <= accept & rx_sop;
    end
  end

  // DESCRIPTOR FORK
  // The head register drives desc, and a second register holds the descriptor
  // of the next write while the head waits. The descriptor leaves only in a
  // cycle in which region and splitter are both ready, because both see the
  // same desc_valid and each takes on its own ready.
  desc_t arriving;
  desc_t head;
  desc_t second;
  logic  head_valid;
  logic  second_valid;
  logic  arrive;
  logic  take;
  logic  load_head;
  logic  load_second;
  logic  head_clk;
  logic  second_clk;

  assign arriving.key = rx_key;
  assign arriving.va = rx_va;
  assign arriving.len = rx_len;
  assign arriving.pasid = rx_pasid;

  assign arrive = accept & rx_sop;
  assign desc_valid = head_valid & desc_region_ready & desc_split_ready;
  assign desc = head;
  assign take = desc_valid;
  assign load_head = take ? (second_valid | arrive) : (arrive & ~head_valid);
  assign load_second = arrive & head_valid & (second_valid | ~take);

  rbt_clock_gate u_head_gate (
    .clk       (clk),
    .en        (load_head),
    .test_en   (scan_en),
    .clk_gated (head_clk)
  );

  rbt_clock_gate u_second_gate (
    .clk       (clk),
    .en        (load_second),
    .test_en   (scan_en),
    .clk_gated (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (take & second_valid) ? second : arriving;
  end

  always_ff @(posedge second_clk) begin
    second <= arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~take) | second_valid | arrive;
      second_valid <= second_valid ? (~take | arrive) : load_second;
    end
  end

  // DATA FIFO
  // The oldest beat sits in an output register, so beat_data leaves from
  // flops and the splitter has the whole cycle for its first rotate.
  logic [512:0] words [STORE];                   // {eop, data}
  logic [3:0]   wr_ptr;
  logic [3:0]   rd_ptr;
  logic [3:0]   store_count;
  logic [4:0]   fifo_count;                      // output register and store
  logic         stored;
  logic         pop;
  logic         bypass;
  logic         load_out;
  logic         out_clk;
  logic [512:0] out_word;

  assign stored = store_count != 4'd0;
  assign pop = beat_valid & beat_ready;
  assign bypass = in_valid & ~stored & (~beat_valid | pop);
  assign load_out = bypass | (pop & stored);

  for (genvar i = 0; i < STORE; i++) begin : g_fifo
    logic         entry_clk;
    logic [512:0] word;

    rbt_clock_gate u_gate (
      .clk       (clk),
      .en        (in_valid & ~bypass & (wr_ptr == 4'(i))),
      .test_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_eop, in_data};
    end

    assign words[i] = word;
  end

  rbt_clock_gate u_out_gate (
    .clk       (clk),
    .en        (load_out),
    .test_en   (scan_en),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= stored ? words[rd_ptr] : {in_eop, in_data};
  end

  assign beat_data = out_word[511:0];
  assign beat_eop = out_word[512];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      store_count <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      beat_valid <= load_out | (beat_valid & ~pop);
      if (in_valid & ~bypass) begin
        wr_ptr <= (wr_ptr == 4'(STORE - 1)) ? 4'd0 : wr_ptr + 4'd1;
      end
      if (pop & stored) begin
        rd_ptr <= (rd_ptr == 4'(STORE - 1)) ? 4'd0 : rd_ptr + 4'd1;
      end
      store_count <= store_count + {3'd0, in_valid & ~bypass} - {3'd0, pop & stored};
      fifo_count <= fifo_count + 5'(in_valid) - 5'(pop);
    end
  end

  // READY
  // rx_ready is a register, so the room is judged for the beat of the next
  // cycle: a beat needs a FIFO word, and a first beat also a descriptor slot.
  logic [4:0] beats_left;                        // FIFO and input register after this edge
  logic [1:0] desc_left;                         // descriptors still held, before this edge's arrival
  logic       mid_write;                         // the next beat is not a first beat
  logic       ready_if_accept;
  logic       ready_if_idle;

  assign beats_left = fifo_count + 5'(in_valid) - 5'(pop);
  assign desc_left = 2'(head_valid) + 2'(second_valid) - 2'(take);
  assign ready_if_idle = ~hold & (beats_left <= 5'(DEPTH - 1)) & (mid_write | (desc_left <= 2'd1));
  assign ready_if_accept = ~hold & (beats_left <= 5'(DEPTH - 2))
                         & (~rx_eop | (rx_sop ? desc_left == 2'd0 : desc_left <= 2'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_ready <= 1'b0;
      mid_write <= 1'b0;
    end else begin
      rx_ready <= accept ? ready_if_accept : ready_if_idle;
      if (accept) begin
        mid_write <= ~rx_eop;
      end
    end
  end

  // EVENTS
  always_comb begin
    events = '0;
    events.write = in_first;
  end

endmodule
