// Integrated clock gate of the kit, opened by its enable or by the test enable.
module rbt_clock_gate (
  input  logic clk,
  input  logic en,                               // sampled while clk is low
  input  logic test_en,
  output logic clk_gated
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (clk_gated)
  );

endmodule
