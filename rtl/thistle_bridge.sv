// Core side of the four-phase AHB bridge in clk. Each rising edge of the synchronized request
// level captures the held fields and makes one register access in the next cycle, whose read
// data and error flag are then held with the acknowledge level until the request level falls.
// The bridge is reset by either reset, each synchronized into clk.
module thistle_bridge (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ahb_reset,

  // request side, hclk flops
  input  logic        request,
  input  logic [3:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,

  // response side, held for hclk
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // register access
  output logic        access_valid,
  output logic [3:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        access_error
);

  logic reset;
  logic request_sync;
  logic request_previous;
  logic start;

  assign reset = core_reset || ahb_reset;

  thistle_sync request_synchronizer (
    .clk (clk),
    .in  (request),
    .out (request_sync)
  );

  // The previous level resets high, so a level already high when the reset ends is
  // ignored until it has been seen low.
  assign start = request_sync && !request_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_sync;
      access_valid <= start;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // capture after the synchronized request has risen
  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // response, held while the acknowledge level is high
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data <= read_data;
      response_error <= access_error;
    end
  end

endmodule
