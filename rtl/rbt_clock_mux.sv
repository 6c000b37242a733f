// Static two-input clock select built from kit cells, so that no synthesis choice lands in the clock path.
module rbt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,                              // 1 selects clk1
  output logic clk
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk)
  );

endmodule
