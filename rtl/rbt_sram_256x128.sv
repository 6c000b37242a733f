// Single-port 256 by 128 SRAM on the fakeram_256x128 macro.
module rbt_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,                       // 1 writes, 0 reads
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata                     // holds until the next read
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
