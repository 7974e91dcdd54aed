// Expands a directory payload into the full 256-bit sharer vector. The pool vector arrives late,
// straight from the pool macro, so it meets only the final AND-OR and everything else is decoded
// from the payload beside it.
module thistle_expand
  import thistle_pkg::*;
(
  input  logic [1:0]   format,
  input  logic [31:0]  payload,
  input  logic [255:0] pool_vector,
  input  logic [255:0] present,
  output logic [255:0] vector
);

  function automatic logic [255:0] decode(input logic [7:0] node);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'd1 << node[3:0];
    high = 16'd1 << node[7:4];
    for (int i = 0; i < 256; i++) begin
      decode[i] = low[i % 16] & high[i / 16];
    end
  endfunction

  logic is_pointers;
  logic is_spilled;
  logic is_coarse;

  assign is_pointers = format == FMT_POINTERS;
  assign is_spilled = format == FMT_SPILLED;
  assign is_coarse = format == FMT_COARSE;

  // slot decodes
  // Slots 0, 2 and 3 sit where the spilled format keeps its owner and added sharers, so one
  // decode serves both formats and slot 1 is added for pointers only.
  logic [255:0] slot0_bits;
  logic [255:0] slot1_bits;
  logic [255:0] slot2_bits;
  logic [255:0] slot3_bits;
  logic [255:0] slot_bits;

  assign slot0_bits = decode(payload[7:0]);
  assign slot1_bits = decode(payload[15:8]);
  assign slot2_bits = decode(payload[23:16]);
  assign slot3_bits = decode(payload[31:24]);

  always_comb begin
    slot_bits = slot0_bits | slot2_bits | slot3_bits;
    if (is_pointers) begin
      slot_bits = slot_bits | slot1_bits;
    end
    if (!(is_pointers || is_spilled)) begin
      slot_bits = '0;
    end
  end

  // coarse groups
  logic [255:0] coarse_bits;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      coarse_bits[i] = is_coarse & payload[i / 8] & present[i];
    end
  end

  // merge
  assign vector = ({256{is_spilled}} & pool_vector) | slot_bits | coarse_bits;

endmodule
