// Simulation model of the fakeram7_64x256 macro: one port, a write replaces the word, a read updates rd_out.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  // Unknown enables leave the word or the read data unknown in a four-state simulator.

  // WRITE
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      mem[addr_in] <= 'x;
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= 'x;
    end
  end

endmodule
