// Reset synchronizer: the pin is asynchronous, the output acts synchronously
module thistle_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;

  thistle_sync sync (
    .clk (clk),
    .in  (reset_n),
    .out (reset_n_sync)
  );

  // Scan test drives the reset straight from the pin, so that capture and shift
  // do not depend on the synchronizer flops that sit in the chains.
  assign reset = test_mode ? !reset_n : !reset_n_sync;

endmodule
