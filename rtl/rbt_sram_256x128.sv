// Single-port 256 by 128 SRAM on the fakeram_256x128 macro.
module rbt_sram_256x128 (
  input  logic         clk,
  input  logic         clk_en,                   // opens the macro's clock gate, a superset of ce
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,                       // 1 writes, 0 reads
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata                     // holds until the next read
);

  logic clk_gated;

  rbt_clock_gate u_gate (
    .clk       (clk),
    .en        (clk_en),
    .test_en   (test_en),
    .clk_gated (clk_gated)
  );

  fakeram_256x128 u_macro (
    .clk     (clk_gated),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // An access with the gate closed would be lost. The check runs on the
  // ungated clock in every cycle, reset cycles included, and judges a cycle
  // only where ce is known to be 1, so that a four-state run is not failed
  // on the unknowns before reset.
  always_ff @(posedge clk) begin
    assert (!(ce === 1'b1 && clk_en !== 1'b1))
      else $error("%m: access with the clock gate closed");
  end

endmodule
