// Two-flop synchronizer that turns an asynchronous active-low reset pin into a synchronous active-high reset.
module rbt_reset_sync (
  input  logic clk,
  input  logic rst_n,                            // asynchronous pin
  output logic rst
);

  logic first;

  // Both edges of the pin are synchronized, because no flop downstream has an asynchronous reset.
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    rst <= first;
  end

endmodule
