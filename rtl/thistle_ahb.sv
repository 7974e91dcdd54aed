// AHB-Lite slave on hclk and the request side of the four-phase bridge to the registers.
// A legal transfer is held in the address, write and data flops while the request level is
// high, and its response is taken from the core side only after the synchronized acknowledge
// has risen. Illegal transfers, and every transfer while the core is in reset, are answered
// ERROR here without crossing. The core reset also drops a request in flight, with ERROR.
module thistle_ahb (
  input  logic        hclk,
  input  logic        reset,
  input  logic        core_reset,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // bridge
  output logic        request,
  output logic [3:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  logic acknowledge_sync;
  logic transfer;
  logic mapped;
  logic read_only;
  logic illegal;
  logic can_request;
  logic starting;
  logic error_first;

  thistle_sync acknowledge_synchronizer (
    .clk (hclk),
    .in  (acknowledge),
    .out (acknowledge_sync)
  );

  // address phase decode
  assign transfer = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign mapped = haddr[11:6] == 6'd0 && haddr[5:3] != 3'b011;
  assign read_only = haddr[5:2] == 4'd1 || haddr[5:2] == 4'd2 || haddr[5:2] == 4'd4;
  assign illegal = hsize != 3'd2 || haddr[1:0] != 2'd0 || !mapped || (hwrite && read_only);

  // four-phase return to zero
  assign can_request = !acknowledge_sync;

  // transfer state, one-hot in hreadyout, starting, request and error_first
  always_ff @(posedge hclk) begin
    if (reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      starting <= 1'b0;
      request <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if (hreadyout) begin
        if (transfer && (illegal || core_reset)) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          error_first <= 1'b1;
        end else if (transfer) begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          request <= !hwrite && can_request;
          starting <= hwrite || !can_request;
        end else begin
          hresp <= 1'b0;
        end
      end

      // write data taken, or last handshake not yet returned to zero
      if (starting) begin
        if (core_reset) begin
          starting <= 1'b0;
          hresp <= 1'b1;
          error_first <= 1'b1;
        end else if (can_request) begin
          starting <= 1'b0;
          request <= 1'b1;
        end
      end

      // wait for the core side
      if (request) begin
        if (acknowledge_sync) begin
          request <= 1'b0;
          hreadyout <= !response_error;
          hresp <= response_error;
          error_first <= response_error;
        end else if (core_reset) begin
          request <= 1'b0;
          hresp <= 1'b1;
          error_first <= 1'b1;
        end
      end

      // second cycle of ERROR
      if (error_first) begin
        error_first <= 1'b0;
        hreadyout <= 1'b1;
      end
    end
  end

  // held fields, stable while the request level is high
  always_ff @(posedge hclk) begin
    if (hreadyout && transfer) begin
      request_address <= haddr[5:2];
      request_write <= hwrite;
    end
    if (starting) begin
      request_data <= hwdata;
    end
    if (request && acknowledge_sync) begin
      hrdata <= response_data;
    end
  end

endmodule
