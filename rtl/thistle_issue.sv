// Request register at the west edge and the issue cycle behind it. The request is registered
// straight from the pins and checked for parity, slice and opcode in the next cycle, where its
// bank and set are formed, with the index hash when CONTROL.hash is set. After the core reset
// the sweep walks all 256 rows with req_ready low, and req_ready also drops for one cycle after
// a pool writer is flagged at select.
module thistle_issue
  import thistle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [79:0] req_data,

  input  logic        hash,
  input  logic [3:0]  slice,
  input  logic        pool_bubble,

  output logic        sweep,
  output logic [7:0]  sweep_row,
  output logic        live,

  output logic        issue_valid,
  output logic [3:0]  issue_opcode,
  output logic [7:0]  issue_node,
  output logic [15:0] issue_tag,
  output logic [35:0] issue_line,
  output logic [1:0]  issue_bank,
  output logic [7:0]  issue_set,
  output logic        issue_error,
  output logic        issue_parity_error
);

  // request register
  logic [79:0] request;

  always_ff @(posedge clk) begin
    request <= req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= req_valid & req_ready;
    end
  end

  // sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweep) begin
      sweep <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // The last sweep row is written in the first cycle that can take a request, since that
  // request reads its bank a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !(sweep && sweep_row < 8'd254) && !pool_bubble;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 1'b0;
    end else if (issue_valid) begin
      live <= 1'b1;
    end
  end

  // fields
  logic [9:0] tag_low;

  assign issue_opcode = request[3:0];
  assign issue_node = request[11:4];
  assign issue_tag = request[27:12];
  assign issue_line = request[67:32];
  assign tag_low = request[51:42];

  // index hash
  assign issue_bank = request[33:32] ^ (tag_low[1:0] & {2{hash}});
  assign issue_set = request[41:34] ^ (tag_low[9:2] & {8{hash}});

  // request checks
  logic [11:0] parity_groups;

  always_comb begin
    parity_groups = request[79:68];
    for (int j = 0; j < 68; j++) begin
      parity_groups[j % 12] = parity_groups[j % 12] ^ request[j];
    end
  end

  assign issue_parity_error = issue_valid & (|parity_groups);
  assign issue_error = (|parity_groups) || request[31:28] != slice || request[3:0] > OP_WRI;

endmodule
