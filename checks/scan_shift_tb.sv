// Shift bench: drives a pattern into all 16 scan inputs and records the scan outputs
`timescale 1ps/1ps

module bench;

  reg clk = 0;
  reg hclk = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;

  thistle_dir dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .req_valid (1'b0),
    .req_ready (),
    .req_data  (80'b0),
    .rsp_valid (),
    .rsp_data  (),
    .inv_valid (),
    .inv_ready (1'b0),
    .inv_data  (),
    .ack_valid (1'b0),
    .ack_data  (16'b0),
    .cmp_valid (),
    .cmp_ready (1'b0),
    .cmp_data  (),
    .hsel      (1'b0),
    .haddr     (12'b0),
    .htrans    (2'b0),
    .hwrite    (1'b0),
    .hsize     (3'b0),
    .hwdata    (32'b0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clocks at 100 MHz
  always #5000 clk = !clk;
  always #5000 hclk = !hclk;

  reg [15:0] pattern [0:`CYCLES - 1];
  reg [1023:0] pattern_file;
  reg [1023:0] observed_file;
  integer observed;
  integer cycle;

  // Each scan input changes, and each scan output is recorded, at the falling edge
  // before the rising edge that shifts.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $display("FAIL bench needs +pattern= and +observed=");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    observed = $fopen(observed_file, "w");
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(observed);
    $finish;
  end

endmodule
