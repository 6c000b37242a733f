// Single-port 64 by 256 SRAM on the fakeram7_64x256 macro.
module rbt_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,                       // 1 writes, 0 reads
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata                     // holds until the next read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
