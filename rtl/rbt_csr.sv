// Control registers on AXI4-Lite, region row access, counters and interrupt.
module rbt_csr
  import rbt_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_h,
  input  logic                 rst,
  input  logic                 rst_h,
  input  logic                 h_tick,
  input  logic                 scan_en,

  // AXI4-LITE, clk_h
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,
  output logic                 axil_irq,

  // REGION ROWS
  output logic                 prog_req,
  output logic                 prog_write,
  output logic [9:0]           prog_index,
  output logic [127:0]         prog_wdata,
  input  logic                 prog_ack,
  input  logic [127:0]         prog_rdata,
  input  logic                 region_busy,
  input  logic                 ats_up,

  input  event_t               events
);

  // REGISTER ADDRESSES, 32-bit words
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CONFIG = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_IRQ_STATUS = 10'h003;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] A_REGION_INDEX = 10'h008;
  localparam logic [9:0] A_REGION_DATA0 = 10'h009;
  localparam logic [9:0] A_REGION_DATA3 = 10'h00C;
  localparam logic [9:0] A_REGION_CMD = 10'h00D;
  localparam logic [9:0] A_COUNT_FIRST = 10'h010;
  localparam logic [9:0] A_COUNT_LAST = 10'h01B;

  localparam logic [31:0] ID_VALUE = 32'h52425401;
  localparam logic [31:0] CONFIG_VALUE = {16'd512, 8'(ENTRIES), 8'(BANKS)};

  // COUNTERS, core clock
  logic [11:0][31:0] count;
  logic [3:0]        irq_pending;

  rbt_csr_count u_count (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .h_tick      (h_tick),
    .events      (events),
    .count       (count),
    .irq_pending (irq_pending)
  );

  // WRITE CHANNELS
  logic        aw_have;
  logic        w_have;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        aw_have_next;
  logic        w_have_next;
  logic        write_now;

  assign aw_fire = axil_awvalid & axil_awready;
  assign w_fire = axil_wvalid & axil_wready;
  assign b_fire = axil_bvalid & axil_bready;
  assign aw_have_next = aw_fire | (aw_have & ~b_fire);
  assign w_have_next = w_fire | (w_have & ~b_fire);
  assign write_now = aw_have & w_have & ~axil_bvalid;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      axil_awready <= ~aw_have_next;
      axil_wready <= ~w_have_next;
      if (write_now) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (aw_fire) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (w_fire) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
  end

  assign axil_bresp = 2'b00;

  // BYTE STROBES
  logic [31:0] w_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      w_mask[8*i +: 8] = {8{w_strb[i]}};
    end
  end

  // ROW ACCESS
  // A new command waits for prog_ack low through busy, which also covers a
  // handshake cut by an h reset.
  logic        row_active;
  logic        busy;
  logic        row_start;
  logic        row_read_done;
  logic [9:0]  index;
  logic [31:0] data [4];

  assign busy = region_busy | prog_ack | row_active;
  assign row_start = write_now & (aw_word == A_REGION_CMD) & w_strb[0] & ~busy & ((w_data[1:0] == 2'd1) | (w_data[1:0] == 2'd2)) & (w_data[7:2] == 6'd0);
  assign row_read_done = row_active & prog_ack & ~prog_write;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      row_active <= 1'b0;
      prog_write <= 1'b0;
    end else if (row_start) begin
      row_active <= 1'b1;
      prog_write <= (w_data[1:0] == 2'd1);
    end else if (prog_ack) begin
      row_active <= 1'b0;
    end
  end

  assign prog_req = row_active;

  // INDEX AND DATA REGISTERS
  // They are frozen while a row command runs, because they drive the region
  // table directly.
  logic row_clk;

  rbt_clock_gate u_row_gate (
    .clk       (clk_h),
    .en        (rst_h | row_read_done | (write_now & ~row_active)),
    .test_en   (scan_en),
    .clk_gated (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst_h) begin
      index <= '0;
      for (int i = 0; i < 4; i++) begin
        data[i] <= '0;
      end
    end else if (row_read_done) begin
      for (int i = 0; i < 4; i++) begin
        data[i] <= prog_rdata[32*i +: 32];
      end
    end else begin
      if (aw_word == A_REGION_INDEX) begin
        index <= (index & ~w_mask[9:0]) | (w_data[9:0] & w_mask[9:0]);
      end
      for (int i = 0; i < 4; i++) begin
        if (aw_word == A_REGION_DATA0 + 10'(i)) begin
          data[i] <= (data[i] & ~w_mask) | (w_data & w_mask);
        end
      end
    end
  end

  assign prog_index = index;
  assign prog_wdata = {data[3], data[2], data[1], data[0]};

  // INTERRUPT
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_clear;

  assign irq_clear = (write_now & (aw_word == A_IRQ_STATUS)) ? (w_data[3:0] & w_mask[3:0]) : 4'd0;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      irq_status <= '0;
      irq_enable <= '0;
      axil_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_pending;
      if (write_now & (aw_word == A_IRQ_ENABLE)) begin
        irq_enable <= (irq_enable & ~w_mask[3:0]) | (w_data[3:0] & w_mask[3:0]);
      end
      axil_irq <= |(irq_status & irq_enable);
    end
  end

  // HOST SIDE STATE
  logic host_up;

  always_ff @(posedge clk_h) begin
    host_up <= ~rst_h;
  end

  // READ CHANNELS
  logic        ar_have;
  logic [9:0]  ar_word;
  logic        ar_fire;
  logic        r_fire;
  logic        ar_have_next;
  logic        read_now;
  logic [31:0] read_value;

  assign ar_fire = axil_arvalid & axil_arready;
  assign r_fire = axil_rvalid & axil_rready;
  assign ar_have_next = ar_fire | (ar_have & ~r_fire);
  assign read_now = ar_have & ~axil_rvalid;

  // Counters are read straight from the core flops in one core period.
  always_comb begin
    read_value = '0;
    case (ar_word)
      A_ID: read_value = ID_VALUE;
      A_CONFIG: read_value = CONFIG_VALUE;
      A_STATUS: read_value = {29'd0, ats_up, host_up, busy};
      A_IRQ_STATUS: read_value = {28'd0, irq_status};
      A_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      A_REGION_INDEX: read_value = {22'd0, index};
      A_REGION_CMD: read_value = {31'd0, busy};
      default: begin
        if ((ar_word >= A_REGION_DATA0) & (ar_word <= A_REGION_DATA3)) begin
          read_value = data[ar_word[1:0] - 2'd1];
        end
        if ((ar_word >= A_COUNT_FIRST) & (ar_word <= A_COUNT_LAST)) begin
          read_value = count[ar_word[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      ar_have <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      ar_have <= ar_have_next;
      axil_arready <= ~ar_have_next;
      if (read_now) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  logic read_clk;

  rbt_clock_gate u_read_gate (
    .clk       (clk_h),
    .en        (rst_h | read_now),
    .test_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst_h) begin
      axil_rdata <= '0;
    end else begin
      axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk_h) begin
    if (ar_fire) begin
      ar_word <= axil_araddr[11:2];
    end
  end

  assign axil_rresp = 2'b00;

endmodule
