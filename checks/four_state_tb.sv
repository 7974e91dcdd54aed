// Four-state bench: resets at their minimum length from an unknown start, then checks that
// no control output is X or Z
`timescale 1ps/1ps

module bench;

  localparam integer CLK_PERIOD = 1111;
  localparam integer HCLK_PERIOD = 2222;
  localparam integer RESET_LENGTH = 20000;
  localparam integer SWEEP_CYCLES = 260;
  localparam integer WINDOW_CYCLES = 64;

  reg clk = 0;
  reg hclk = 0;
  reg rst_n = 0;
  reg hresetn = 0;
  reg req_valid = 0;
  reg [79:0] req_data = 0;
  reg hsel = 0;
  reg [11:0] haddr = 0;
  reg [1:0] htrans = 0;
  reg hwrite = 0;
  reg [2:0] hsize = 0;

  wire req_ready;
  wire rsp_valid;
  wire [47:0] rsp_data;
  wire inv_valid;
  wire cmp_valid;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // One slave on the bus, so its own hreadyout comes back as hready
  assign hready = hreadyout;

  thistle_dir dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .inv_valid (inv_valid),
    .inv_ready (1'b0),
    .inv_data  (),
    .ack_valid (1'b0),
    .ack_data  (16'b0),
    .cmp_valid (cmp_valid),
    .cmp_ready (1'b0),
    .cmp_data  (),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (32'b0),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'b0),
    .scan_out  ()
  );

  // Functional clocks, hclk at an unrelated phase
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1;
      #(CLK_PERIOD - CLK_PERIOD / 2);
      clk = 0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #700;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Checks start where the reset table says each output is defined: 3 clk cycles after
  // rst_n falls for the core's outputs, 4 hclk cycles after hresetn falls for the AHB's.
  reg core_checked = 0;
  reg ahb_checked = 0;
  integer core_samples = 0;
  integer ahb_samples = 0;
  integer failures = 0;
  integer unknown_count [0:5];
  integer index;

  initial begin
    for (index = 0; index < 6; index = index + 1) unknown_count[index] = 0;
    repeat (3) @(posedge clk);
    core_checked = 1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    ahb_checked = 1;
  end

  task sample(input integer slot, input [8*12-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_count[slot] == 0)
        $display("FAIL %0s is %b at %0d ps", name, value, $time);
      unknown_count[slot] = unknown_count[slot] + 1;
      failures = failures + 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, "req_ready", req_ready);
      sample(1, "rsp_valid", rsp_valid);
      sample(2, "inv_valid", inv_valid);
      sample(3, "cmp_valid", cmp_valid);
      core_samples = core_samples + 1;
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      sample(4, "hreadyout", hreadyout);
      sample(5, "hresp", hresp);
      ahb_samples = ahb_samples + 1;
    end
  end

  // One AHB read; inputs change at the falling edge
  integer ahb_cycles;

  task ahb_read(input [11:0] address);
    begin
      ahb_cycles = 0;
      @(negedge hclk);
      while (hreadyout !== 1'b1 && ahb_cycles < 64) begin
        @(negedge hclk);
        ahb_cycles = ahb_cycles + 1;
      end
      hsel = 1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 0;
      hsize = 3'd2;
      @(negedge hclk);
      hsel = 0;
      htrans = 2'b00;
      ahb_cycles = 0;
      while (hreadyout !== 1'b1 && ahb_cycles < 64) begin
        @(negedge hclk);
        ahb_cycles = ahb_cycles + 1;
      end
      if (hreadyout !== 1'b1) begin
        $display("FAIL AHB read of 0x%03x got no hreadyout in 64 hclk cycles", address);
        failures = failures + 1;
      end
    end
  endtask

  // Watchdog, in case a handshake never completes
  initial begin
    #(RESET_LENGTH + (SWEEP_CYCLES + 400) * CLK_PERIOD);
    $display("FAIL bench stopped by its watchdog at %0d ps, %0d unknown samples", $time, failures);
    $finish;
  end

  reg [47:0] response;
  integer wait_cycles;

  initial begin
    // Both resets low from time 0 for their minimum length
    #RESET_LENGTH;
    rst_n = 1;
    hresetn = 1;

    // An access during the sweep, answered ERROR
    repeat (8) @(negedge hclk);
    ahb_read(12'h004);
    $display("AHB read during the sweep: hresp %b at %0d ps", hresp, $time);

    // End of the sweep
    wait_cycles = 0;
    while (req_ready !== 1'b1 && wait_cycles < SWEEP_CYCLES + 16) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    $display("req_ready %b at %0d ps", req_ready, $time);
    if (req_ready !== 1'b1) begin
      $display("FAIL req_ready is %b after the sweep at %0d ps", req_ready, $time);
      failures = failures + 1;
    end

    // Idle cycles, a read of STATUS and one read-shared request from node 0 to line 0
    repeat (8) @(negedge clk);
    ahb_read(12'h004);
    $display("AHB read after the sweep: hresp %b, hrdata %h at %0d ps", hresp, hrdata, $time);
    @(negedge clk);
    req_valid = 1;
    req_data = 80'b0;
    @(posedge clk);
    wait_cycles = 0;
    while (req_ready !== 1'b1 && wait_cycles < 16) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    @(negedge clk);
    req_valid = 0;
    repeat (12) begin
      @(negedge clk);
      if (rsp_valid === 1'b1) response = rsp_data;
    end
    $display("response %h", response);
    repeat (WINDOW_CYCLES) @(negedge clk);

    $display("checked %0d clk and %0d hclk samples to %0d ps", core_samples, ahb_samples, $time);
    if (failures == 0) $display("PASS no control output unknown after reset");
    else $display("FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
