// Finds the lowest, second lowest, second highest and highest set bits of a 256-bit vector. A
// binary tree of eight levels merges the two halves of each span, so every path is log-deep. A
// span with fewer than two bits gives its single bit for both of its pointers on each side, and
// an empty vector gives zero everywhere.
module thistle_pointers (
  input  logic [255:0] vector,
  output logic [7:0]   lowest,
  output logic [7:0]   second_lowest,
  output logic [7:0]   second_highest,
  output logic [7:0]   highest,
  output logic         any
);

  for (genvar k = 1; k <= 8; k++) begin : level
    localparam int SPANS = 256 >> k;

    logic [SPANS-1:0] span_any;
    // The root's count of two has no reader.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SPANS-1:0] span_two;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [k-1:0]     span_lowest [SPANS];
    logic [k-1:0]     span_second_lowest [SPANS];
    logic [k-1:0]     span_second_highest [SPANS];
    logic [k-1:0]     span_highest [SPANS];

    if (k == 1) begin : pairs
      for (genvar n = 0; n < SPANS; n++) begin : span
        logic low_bit;
        logic high_bit;

        assign low_bit = vector[2 * n];
        assign high_bit = vector[2 * n + 1];

        assign span_any[n] = low_bit | high_bit;
        assign span_two[n] = low_bit & high_bit;
        assign span_lowest[n] = high_bit & !low_bit;
        assign span_second_lowest[n] = high_bit;
        assign span_second_highest[n] = high_bit & !low_bit;
        assign span_highest[n] = high_bit;
      end
    end else begin : merge
      for (genvar n = 0; n < SPANS; n++) begin : span
        logic         low_any;
        logic         low_two;
        logic         high_any;
        logic         high_two;
        logic [k-2:0] low_lowest;
        logic [k-2:0] low_second_lowest;
        logic [k-2:0] low_second_highest;
        logic [k-2:0] low_highest;
        logic [k-2:0] high_lowest;
        logic [k-2:0] high_second_lowest;
        logic [k-2:0] high_second_highest;
        logic [k-2:0] high_highest;

        // lower and upper halves
        assign low_any = level[k-1].span_any[2 * n];
        assign low_two = level[k-1].span_two[2 * n];
        assign low_lowest = level[k-1].span_lowest[2 * n];
        assign low_second_lowest = level[k-1].span_second_lowest[2 * n];
        assign low_second_highest = level[k-1].span_second_highest[2 * n];
        assign low_highest = level[k-1].span_highest[2 * n];
        assign high_any = level[k-1].span_any[2 * n + 1];
        assign high_two = level[k-1].span_two[2 * n + 1];
        assign high_lowest = level[k-1].span_lowest[2 * n + 1];
        assign high_second_lowest = level[k-1].span_second_lowest[2 * n + 1];
        assign high_second_highest = level[k-1].span_second_highest[2 * n + 1];
        assign high_highest = level[k-1].span_highest[2 * n + 1];

        // counts saturating at two
        assign span_any[n] = low_any | high_any;
        assign span_two[n] = low_two | high_two | (low_any & high_any);

        // from the bottom
        always_comb begin
          if (low_any) begin
            span_lowest[n] = {1'b0, low_lowest};
          end else begin
            span_lowest[n] = {high_any, high_lowest};
          end

          if (low_two || (low_any && !high_any)) begin
            span_second_lowest[n] = {1'b0, low_second_lowest};
          end else if (low_any) begin
            span_second_lowest[n] = {1'b1, high_lowest};
          end else begin
            span_second_lowest[n] = {high_any, high_second_lowest};
          end
        end

        // from the top
        always_comb begin
          if (high_any) begin
            span_highest[n] = {1'b1, high_highest};
          end else begin
            span_highest[n] = {1'b0, low_highest};
          end

          if (high_two || (high_any && !low_any)) begin
            span_second_highest[n] = {1'b1, high_second_highest};
          end else if (high_any) begin
            span_second_highest[n] = {1'b0, low_highest};
          end else begin
            span_second_highest[n] = {1'b0, low_second_highest};
          end
        end
      end
    end
  end

  assign lowest = level[8].span_lowest[0];
  assign second_lowest = level[8].span_second_lowest[0];
  assign second_highest = level[8].span_second_highest[0];
  assign highest = level[8].span_highest[0];
  assign any = level[8].span_any[0];

endmodule
