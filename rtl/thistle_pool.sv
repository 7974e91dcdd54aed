// Overflow pool of 256 sharer vectors in two macros, with the free map that hands them out. The
// two lowest free vectors are kept in registers, and free_index offers the one that a request at
// count will take at its commit a cycle later: the second when the commit in progress allocates
// the first. A registered vector changes only by allocation, so a release never moves the index
// that a request has already taken, and released vectors join the registers through the map.
module thistle_pool (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         read_enable,
  input  logic [7:0]   read_index,
  output logic [255:0] read_vector,

  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_vector,

  output logic         free_valid,
  output logic [7:0]   free_index,
  input  logic         alloc,
  input  logic         release_valid,
  input  logic [7:0]   release_index,

  output logic [8:0]   in_use,
  output logic [8:0]   peak
);

  // macros
  logic       macro_enable;
  logic [7:0] macro_address;

  assign macro_enable = read_enable | write_enable;
  assign macro_address = write_enable ? write_index : read_index;

  thistle_sram_pool low_half (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_enable),
    .address    (macro_address),
    .write_data (write_vector[127:0]),
    .read_data  (read_vector[127:0])
  );

  thistle_sram_pool high_half (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_enable),
    .address    (macro_address),
    .write_data (write_vector[255:128]),
    .read_data  (read_vector[255:128])
  );

  // free map
  logic         map_enable;
  logic         map_clk;
  logic [255:0] free_map;
  logic [7:0]   first_index;
  logic         first_valid;
  logic [7:0]   second_index;
  logic         second_valid;

  assign map_enable = reset | alloc | release_valid;

  thistle_clock_gate map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (alloc) begin
        free_map[first_index] <= 1'b0;
      end
      if (release_valid) begin
        free_map[release_index] <= 1'b1;
      end
    end
  end

  // offered vector
  assign free_index = alloc ? second_index : first_index;
  assign free_valid = alloc ? second_valid : first_valid;

  // candidates
  // The scan leaves out the first registered vector, which is either kept or allocated now.
  logic [255:0] first_bit;
  logic [255:0] candidates;

  always_comb begin
    first_bit = '0;
    first_bit[first_index] = first_valid;
  end

  assign candidates = free_map & ~first_bit;

  // lowest two candidates
  for (genvar k = 1; k <= 8; k++) begin : level
    localparam int SPANS = 256 >> k;

    logic [SPANS-1:0] span_any;
    logic [SPANS-1:0] span_two;
    logic [k-1:0]     span_lowest [SPANS];
    logic [k-1:0]     span_second [SPANS];

    if (k == 1) begin : pairs
      for (genvar n = 0; n < SPANS; n++) begin : span
        logic low_bit;
        logic high_bit;

        assign low_bit = candidates[2 * n];
        assign high_bit = candidates[2 * n + 1];

        assign span_any[n] = low_bit | high_bit;
        assign span_two[n] = low_bit & high_bit;
        assign span_lowest[n] = high_bit & !low_bit;
        assign span_second[n] = high_bit;
      end
    end else begin : merge
      for (genvar n = 0; n < SPANS; n++) begin : span
        logic         low_any;
        logic         low_two;
        logic         high_any;
        logic         high_two;
        logic [k-2:0] low_lowest;
        logic [k-2:0] low_second;
        logic [k-2:0] high_lowest;
        logic [k-2:0] high_second;

        assign low_any = level[k-1].span_any[2 * n];
        assign low_two = level[k-1].span_two[2 * n];
        assign low_lowest = level[k-1].span_lowest[2 * n];
        assign low_second = level[k-1].span_second[2 * n];
        assign high_any = level[k-1].span_any[2 * n + 1];
        assign high_two = level[k-1].span_two[2 * n + 1];
        assign high_lowest = level[k-1].span_lowest[2 * n + 1];
        assign high_second = level[k-1].span_second[2 * n + 1];

        assign span_any[n] = low_any | high_any;
        assign span_two[n] = low_two | high_two | (low_any & high_any);

        always_comb begin
          if (low_any) begin
            span_lowest[n] = {1'b0, low_lowest};
          end else begin
            span_lowest[n] = {high_any, high_lowest};
          end

          if (low_two || (low_any && !high_any)) begin
            span_second[n] = {1'b0, low_second};
          end else if (low_any) begin
            span_second[n] = {1'b1, high_lowest};
          end else begin
            span_second[n] = {high_any, high_second};
          end
        end
      end
    end
  end

  logic       candidate_any;
  logic       candidate_two;
  logic [7:0] candidate_lowest;
  logic [7:0] candidate_second;

  assign candidate_any = level[8].span_any[0];
  assign candidate_two = level[8].span_two[0];
  assign candidate_lowest = level[8].span_lowest[0];
  assign candidate_second = level[8].span_second[0];

  // registered lowest free vectors
  // The first keeps the offered vector when there is one. The second skips the lowest candidate
  // when the first has just taken it, which happens when no vector was offered or when the
  // allocated first is replaced by a second that was itself the lowest candidate.
  // The lowest candidate is the second registered vector exactly when no candidate lies below
  // it. That test runs beside the scan, which avoids a compare of the scan result.
  logic [255:0] below_second;
  logic         candidate_below_second;
  logic         take_second;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      below_second[i] = i < second_index;
    end
  end

  assign candidate_below_second = |(candidates & below_second);
  assign take_second = !free_valid || (alloc && !candidate_below_second);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_index <= 8'd0;
      first_valid <= 1'b1;
      second_index <= 8'd1;
      second_valid <= 1'b1;
    end else begin
      if (free_valid) begin
        first_index <= free_index;
      end else begin
        first_index <= candidate_lowest;
      end
      first_valid <= free_valid | candidate_any;
      if (take_second) begin
        second_index <= candidate_second;
        second_valid <= candidate_two;
      end else begin
        second_index <= candidate_lowest;
        second_valid <= candidate_any;
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
      peak <= '0;
    end else begin
      if (alloc && !release_valid) begin
        in_use <= in_use + 9'd1;
      end else if (release_valid && !alloc) begin
        in_use <= in_use - 9'd1;
      end
      if (in_use > peak) begin
        peak <= in_use;
      end
    end
  end

  // port and map checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && write_enable));
      assert (!alloc || first_valid);
      assert (!release_valid || !free_map[release_index]);
    end
  end

endmodule
