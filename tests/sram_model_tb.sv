module sram_model_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime PERIOD = 666.7;

  logic clk = 1'b0;
  int unsigned seed = 1;
  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  // WRAPPERS UNDER TEST
  logic         ce_a;
  logic         we_a;
  logic [7:0]   addr_a;
  logic [127:0] wdata_a;
  logic [127:0] rdata_a;
  logic         ce_b;
  logic         we_b;
  logic [5:0]   addr_b;
  logic [255:0] wdata_b;
  logic [255:0] rdata_b;
  logic         ce_c;
  logic         we_c;
  logic [7:0]   addr_c;
  logic [63:0]  wdata_c;
  logic [63:0]  rdata_c;

  rbt_sram_256x128 u_sram_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (wdata_a),
    .rdata (rdata_a)
  );

  rbt_sram_64x256 u_sram_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (wdata_b),
    .rdata (rdata_b)
  );

  rbt_sram_256x64 u_sram_c (
    .clk   (clk),
    .ce    (ce_c),
    .we    (we_c),
    .addr  (addr_c),
    .wdata (wdata_c),
    .rdata (rdata_c)
  );

  // REFERENCE
  logic [127:0] ref_a [256];
  logic [255:0] ref_b [64];
  logic [63:0]  ref_c [256];
  bit           known_a [256];
  bit           known_b [64];
  bit           known_c [256];
  logic [127:0] expect_a;
  logic [255:0] expect_b;
  logic [63:0]  expect_c;
  bit           check_a;
  bit           check_b;
  bit           check_c;

  function automatic logic [255:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // One random operation a cycle on each memory: write, read, or idle. Read data must appear after the
  // edge and hold through writes and idle cycles until the next read.
  task automatic step();
    int op;
    logic [255:0] word;
    op = $urandom_range(9);
    ce_a = (op < 8);
    we_a = (op < 4);
    addr_a = 8'($urandom_range(15));
    word = random_word();
    wdata_a = word[127:0];
    op = $urandom_range(9);
    ce_b = (op < 8);
    we_b = (op < 4);
    addr_b = 6'($urandom_range(15));
    wdata_b = random_word();
    op = $urandom_range(9);
    ce_c = (op < 8);
    we_c = (op < 4);
    addr_c = 8'($urandom_range(15));
    word = random_word();
    wdata_c = word[63:0];
    @(posedge clk);
    if (ce_a && we_a) begin
      ref_a[addr_a] = wdata_a;
      known_a[addr_a] = 1'b1;
    end else if (ce_a && known_a[addr_a]) begin
      expect_a = ref_a[addr_a];
      check_a = 1'b1;
    end else if (ce_a) begin
      check_a = 1'b0;
    end
    if (ce_b && we_b) begin
      ref_b[addr_b] = wdata_b;
      known_b[addr_b] = 1'b1;
    end else if (ce_b && known_b[addr_b]) begin
      expect_b = ref_b[addr_b];
      check_b = 1'b1;
    end else if (ce_b) begin
      check_b = 1'b0;
    end
    if (ce_c && we_c) begin
      ref_c[addr_c] = wdata_c;
      known_c[addr_c] = 1'b1;
    end else if (ce_c && known_c[addr_c]) begin
      expect_c = ref_c[addr_c];
      check_c = 1'b1;
    end else if (ce_c) begin
      check_c = 1'b0;
    end
    #(PERIOD / 4);
    if (check_a && rdata_a !== expect_a) begin
      errors++;
      $display("ERROR fakeram_256x128 address %0d: read %h, expected %h", addr_a, rdata_a, expect_a);
    end
    if (check_b && rdata_b !== expect_b) begin
      errors++;
      $display("ERROR fakeram7_64x256 address %0d: read %h, expected %h", addr_b, rdata_b, expect_b);
    end
    if (check_c && rdata_c !== expect_c) begin
      errors++;
      $display("ERROR fakeram_256x64 address %0d: read %h, expected %h", addr_c, rdata_c, expect_c);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    check_a = 1'b0;
    check_b = 1'b0;
    check_c = 1'b0;
    @(negedge clk);
    repeat (4000) begin
      step();
    end
    if (errors == 0) begin
      $display("PASS sram_model_tb seed %0d", seed);
    end else begin
      $display("FAIL sram_model_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
