// Two-flop synchronizer for a level
module thistle_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first;

  always_ff @(posedge clk) begin
    first <= in;
    out <= first;
  end

endmodule
