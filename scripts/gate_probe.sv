// Counts the clock edges of each clock gate and the edges at which its enable is 1.
module rbt_gate_probe (
  input logic clk,
  input logic en
);

  longint unsigned edges = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (en) begin
      open <= open + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", open, edges);
  end

endmodule

bind rbt_clock_gate rbt_gate_probe u_probe (
  .clk (clk),
  .en  (en)
);
