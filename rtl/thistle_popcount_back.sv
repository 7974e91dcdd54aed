// Second half of the 256-bit population count. The sixteen 5-bit group counts are reduced by a
// carry-save tree of 4:2 compressors to two rows, which a Sklansky prefix adder sums into 9 bits.
module thistle_popcount_back (
  input  logic [79:0] partial,
  output logic [8:0]  count
);

  // Returns {carry, sum} of three rows. The carry out of the top bit is dropped, since the
  // total never exceeds 256.
  function automatic logic [17:0] compress3(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c);
    logic [8:0] sum;
    logic [8:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress3 = {carry, sum};
  endfunction

  function automatic logic [17:0] compress4(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c, input logic [8:0] d);
    logic [17:0] first;
    first = compress3(a, b, c);
    compress4 = compress3(first[8:0], first[17:9], d);
  endfunction

  function automatic logic [8:0] add(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] generate_bits;
    logic [8:0] propagate_bits;
    logic [8:0] group_generate;
    logic [8:0] group_propagate;
    logic [8:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 9; span = span * 2) begin
      for (int i = 0; i < 9; i++) begin
        if ((i / span) % 2 == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[(i / span) * span - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[(i / span) * span - 1];
        end
      end
    end
    carry = {group_generate[7:0], 1'b0};
    add = propagate_bits ^ carry;
  endfunction

  logic [8:0]  rows [16];
  logic [17:0] level1 [4];
  logic [17:0] level2 [2];
  logic [17:0] level3;

  for (genvar i = 0; i < 16; i++) begin : row
    assign rows[i] = {4'd0, partial[5 * i +: 5]};
  end

  // compressor tree
  for (genvar i = 0; i < 4; i++) begin : first
    assign level1[i] = compress4(rows[4 * i], rows[4 * i + 1], rows[4 * i + 2], rows[4 * i + 3]);
  end

  for (genvar i = 0; i < 2; i++) begin : second
    assign level2[i] = compress4(level1[2 * i][8:0], level1[2 * i][17:9], level1[2 * i + 1][8:0], level1[2 * i + 1][17:9]);
  end

  assign level3 = compress4(level2[0][8:0], level2[0][17:9], level2[1][8:0], level2[1][17:9]);

  assign count = add(level3[8:0], level3[17:9]);

endmodule
