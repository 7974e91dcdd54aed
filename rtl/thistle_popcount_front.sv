// First half of the 256-bit population count: sixteen 16-bit groups, each reduced by a
// carry-save tree of 4:2 compressors to two rows and closed by a short prefix adder.
module thistle_popcount_front (
  input  logic [255:0] vector,
  output logic [79:0]  partial
);

  // Returns {carry, sum} of three rows. The carry out of the top bit is dropped, since a
  // group count never exceeds 16.
  function automatic logic [9:0] compress3(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic [4:0] sum;
    logic [4:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress3 = {carry, sum};
  endfunction

  function automatic logic [9:0] compress4(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c, input logic [4:0] d);
    logic [9:0] first;
    first = compress3(a, b, c);
    compress4 = compress3(first[4:0], first[9:5], d);
  endfunction

  // Sklansky prefix adder
  function automatic logic [4:0] add(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] generate_bits;
    logic [4:0] propagate_bits;
    logic [4:0] group_generate;
    logic [4:0] group_propagate;
    logic [4:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 5; span = span * 2) begin
      for (int i = 0; i < 5; i++) begin
        if ((i / span) % 2 == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[(i / span) * span - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[(i / span) * span - 1];
        end
      end
    end
    carry = {group_generate[3:0], 1'b0};
    add = propagate_bits ^ carry;
  endfunction

  for (genvar g = 0; g < 16; g++) begin : group
    logic [4:0] rows [16];
    logic [9:0] level1 [4];
    logic [9:0] level2 [2];
    logic [9:0] level3;

    for (genvar i = 0; i < 16; i++) begin : row
      assign rows[i] = {4'd0, vector[16 * g + i]};
    end

    // compressor tree
    for (genvar i = 0; i < 4; i++) begin : first
      assign level1[i] = compress4(rows[4 * i], rows[4 * i + 1], rows[4 * i + 2], rows[4 * i + 3]);
    end

    for (genvar i = 0; i < 2; i++) begin : second
      assign level2[i] = compress4(level1[2 * i][4:0], level1[2 * i][9:5], level1[2 * i + 1][4:0], level1[2 * i + 1][9:5]);
    end

    assign level3 = compress4(level2[0][4:0], level2[0][9:5], level2[1][4:0], level2[1][9:5]);

    assign partial[5 * g +: 5] = add(level3[4:0], level3[9:5]);
  end

endmodule
