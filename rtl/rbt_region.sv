// Region table lookup and check, row access and table clear after reset.
module rbt_region
  import rbt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  desc_t        desc,
  output logic         desc_ready,
  output logic         verdict_valid,
  output verdict_t     verdict,
  input  logic         verdict_ready,
  input  logic         prog_req,
  input  logic         prog_write,
  input  logic [9:0]   prog_index,
  input  logic [127:0] prog_wdata,
  output logic         prog_ack,
  output logic [127:0] prog_rdata,
  output logic         clear_busy
);

  localparam int MACROS = 4;
  localparam int QUEUE = 8;                      // verdicts held for a stalled consumer

  typedef enum logic [1:0] {
    PROG_IDLE,
    PROG_ISSUE,
    PROG_WAIT,
    PROG_ACK
  } prog_state_t;

  prog_state_t prog_state;
  logic        lookup;
  logic        prog_issue;
  logic [7:0]  clear_row;

  // TABLE MACROS
  // Lookups, row commands and the clear share the single port. A row command
  // takes the port one cycle after it is seen, with lookups held off for that
  // cycle, so in-flight lookups keep their order and latency.
  logic [127:0] rdata [MACROS];
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic         ram_we;

  assign lookup = desc_valid & desc_ready;
  assign prog_issue = prog_state == PROG_ISSUE;
  assign ram_we = clear_busy | (prog_issue & prog_write);
  assign ram_wdata = clear_busy ? '0 : prog_wdata;

  always_comb begin
    if (clear_busy) begin
      ram_addr = clear_row;
    end else if (prog_issue) begin
      ram_addr = prog_index[7:0];
    end else begin
      ram_addr = desc.key[7:0];
    end
  end

  // Each macro's clock gate opens for exactly its accesses. The receive port
  // offers a descriptor only with this unit ready, so desc_valid is the lookup,
  // and every term comes from flops through a few gates. The clear flag is set
  // in the first reset cycle, so the gates are open in the first cycle after
  // reset, which clears rows 0, 256, 512 and 768.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic ce;
    logic clk_en;

    assign ce = clear_busy
              | (prog_issue & (prog_index[9:8] == 2'(m)))
              | (lookup & (desc.key[9:8] == 2'(m)));
    assign clk_en = clear_busy
                  | (prog_issue & (prog_index[9:8] == 2'(m)))
                  | (desc_valid & (desc.key[9:8] == 2'(m)));

    rbt_sram_256x128 u_table (
      .clk     (clk),
      .clk_en  (clk_en),
      .test_en (scan_en),
      .ce      (ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (rdata[m])
    );
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hff) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ROW COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      prog_state <= PROG_IDLE;
      prog_ack <= 1'b0;
    end else begin
      case (prog_state)
        PROG_IDLE: begin
          if (prog_req & ~clear_busy) begin
            prog_state <= PROG_ISSUE;
          end
        end
        PROG_ISSUE: begin
          prog_state <= PROG_WAIT;
        end
        PROG_WAIT: begin
          prog_state <= PROG_ACK;
          prog_ack <= 1'b1;
        end
        default: begin
          if (~prog_req) begin
            prog_state <= PROG_IDLE;
            prog_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  logic prog_clk;

  rbt_clock_gate u_prog_gate (
    .clk       (clk),
    .en        (prog_state == PROG_WAIT),
    .test_en   (scan_en),
    .clk_gated (prog_clk)
  );

  always_ff @(posedge prog_clk) begin
    prog_rdata <= prog_write ? prog_wdata : rdata[prog_index[9:8]];
  end

  // LOOKUP STAGE 1, row read in flight
  logic        s1_valid;
  logic [1:0]  s1_macro;
  logic [21:0] s1_key;                           // reserved bits and tag
  logic [63:0] s1_va;
  logic [12:0] s1_len;
  logic [19:0] s1_pasid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup;
    end
  end

  logic s1_clk;

  rbt_clock_gate u_s1_gate (
    .clk       (clk),
    .en        (lookup),
    .test_en   (scan_en),
    .clk_gated (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_macro <= desc.key[9:8];
    s1_key <= desc.key[31:10];
    s1_va <= desc.va;
    s1_len <= desc.len;
    s1_pasid <= desc.pasid;
  end

  // LOOKUP STAGE 2, row registered
  logic         s2_valid;
  logic [127:0] s2_row;
  logic [56:0]  s2_va;
  logic [57:0]  s2_end;                          // va + len without overflow
  logic         s2_format_bad;
  logic         s2_reserved_bad;
  logic [15:0]  s2_tag;
  logic [19:0]  s2_pasid;
  logic         canonical;

  assign canonical = (s1_va[63:56] == 8'h00) | (s1_va[63:56] == 8'hff);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  rbt_clock_gate u_s2_gate (
    .clk       (clk),
    .en        (s1_valid),
    .test_en   (scan_en),
    .clk_gated (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_row <= rdata[s1_macro];
    s2_va <= s1_va[56:0];
    s2_end <= {1'b0, s1_va[56:0]} + 58'(s1_len);
    s2_format_bad <= (s1_len == 13'd0) | (s1_len > 13'd4096) | ~canonical;
    s2_reserved_bad <= s1_key[21:16] != 6'd0;
    s2_tag <= s1_key[15:0];
    s2_pasid <= s1_pasid;
  end

  // CHECKS
  logic [56:0] row_base;
  logic [31:0] row_length;
  logic [19:0] row_pasid;
  logic [15:0] row_tag;
  logic        row_write;
  logic        row_valid;
  logic [58:0] room;                             // base + length - end, negative past the region
  logic        key_bad;
  logic        pasid_bad;
  logic        rights_bad;
  logic        bounds_bad;
  verdict_t    result;

  assign row_base = s2_row[56:0];
  assign row_length = s2_row[88:57];
  assign row_pasid = s2_row[108:89];
  assign row_tag = s2_row[124:109];
  assign row_write = s2_row[125];
  assign row_valid = s2_row[127];

  assign room = {2'b0, row_base} + {27'b0, row_length} - {1'b0, s2_end};
  assign key_bad = s2_reserved_bad | ~row_valid | (row_tag != s2_tag);
  assign pasid_bad = row_pasid != s2_pasid;
  assign rights_bad = ~row_write;
  assign bounds_bad = (s2_va < row_base) | room[58];

  always_comb begin
    result.fault = 1'b1;
    if (s2_format_bad) begin
      result.cause = CAUSE_FORMAT;
    end else if (key_bad) begin
      result.cause = CAUSE_KEY;
    end else if (pasid_bad) begin
      result.cause = CAUSE_PASID;
    end else if (rights_bad) begin
      result.cause = CAUSE_RIGHTS;
    end else if (bounds_bad) begin
      result.cause = CAUSE_BOUNDS;
    end else begin
      result.fault = 1'b0;
      result.cause = CAUSE_NONE;
    end
  end

  // VERDICT QUEUE
  verdict_t   queue [QUEUE];
  logic [2:0] queue_wr;
  logic [2:0] queue_rd;
  logic [3:0] queue_count;
  logic       queue_pop;
  logic [3:0] in_flight;

  assign verdict_valid = queue_count != 4'd0;
  assign verdict = queue[queue_rd];
  assign queue_pop = verdict_valid & verdict_ready;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      queue[queue_wr] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= 3'd0;
      queue_rd <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (s2_valid) begin
        queue_wr <= queue_wr + 3'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 3'd1;
      end
      queue_count <= queue_count + 4'(s2_valid) - 4'(queue_pop);
    end
  end

  // A lookup is taken only when its verdict has a queue slot, counting the two
  // lookups that may still be in the pipeline.
  assign in_flight = queue_count + 4'(s1_valid) + 4'(s2_valid);
  assign desc_ready = ~clear_busy & ~prog_issue & (in_flight < 4'(QUEUE));

endmodule
