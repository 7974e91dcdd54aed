// Reset synchronizer: the pin is asynchronous, the output acts synchronously
module thistle_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_sync;

  thistle_sync sync (
    .clk (clk),
    .in  (reset_n),
    .out (reset_n_sync)
  );

  assign reset = !reset_n_sync;

endmodule
