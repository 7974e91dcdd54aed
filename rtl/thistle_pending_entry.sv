// One pending entry. The outstanding mask and ack count load on a clock gated by allocation or an
// ack for this entry, and the fields that only change at allocation have a gate of their own, so
// no wide hold multiplexer is needed. The entry reports its line, way and mask bits to the lookup
// and its emptying to the completion queue.
module thistle_pending_entry (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         allocate,
  input  logic [255:0] alloc_mask,
  input  logic [35:0]  alloc_line,
  input  logic [1:0]   alloc_bank,
  input  logic [7:0]   alloc_set,
  input  logic [1:0]   alloc_way,
  input  logic [1:0]   alloc_kind,
  input  logic [7:0]   alloc_requester,
  input  logic [8:0]   alloc_count,

  input  logic         mark_sent,
  input  logic         free,

  input  logic         ack_select,
  input  logic [2:0]   ack_kind,
  input  logic [255:0] ack_node_keep,
  input  logic [15:0]  ack_node_high,
  input  logic [15:0]  ack_node_low,

  input  logic [35:0]  lookup_line,
  input  logic [15:0]  lookup_node_high,
  input  logic [15:0]  lookup_node_low,
  input  logic [1:0]   lookup_bank,
  input  logic [7:0]   lookup_set,

  output logic         valid,
  output logic         line_match,
  output logic         node_in_mask,
  output logic [3:0]   busy_ways,
  output logic         ack_counted,
  output logic         emptied_by_ack,
  output logic         emptied_at_send,
  output logic [255:0] mask,
  output logic [35:0]  line,
  output logic [1:0]   kind,
  output logic [7:0]   requester,
  output logic [8:0]   count,
  output logic [8:0]   acks
);

  logic       sent;
  logic [1:0] bank;
  logic [7:0] set;
  logic [1:0] way;
  logic       kind_allowed;
  logic       ack_taken;
  logic       ack_bit;
  logic [15:0] ack_groups;
  logic [15:0] lookup_groups;
  logic       fields_clk;
  logic       mask_clk;

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      valid <= allocate | (valid & !free);
      sent <= !allocate & (sent | mark_sent);
    end
  end

  // fields set at allocation
  thistle_clock_gate fields_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    line <= alloc_line;
    bank <= alloc_bank;
    set <= alloc_set;
    way <= alloc_way;
    kind <= alloc_kind;
    requester <= alloc_requester;
    count <= alloc_count;
  end

  // mask reads, by group of sixteen nodes
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      ack_groups[g] = |(mask[16 * g +: 16] & ack_node_low);
      lookup_groups[g] = |(mask[16 * g +: 16] & lookup_node_low);
    end
  end

  // ack check
  assign kind_allowed = (ack_kind == {1'b0, kind}) | (kind == thistle_pkg::KIND_INVALIDATE_WB & ack_kind == 3'd0);
  assign ack_taken = ack_select & valid & sent & kind_allowed;
  assign ack_bit = |(ack_groups & ack_node_high);
  assign ack_counted = ack_taken & ack_bit;

  // A taken ack clears its node's bit whether or not the bit is set, so the gate enable does
  // not wait for the mask read.
  thistle_clock_gate mask_gate (
    .clk         (clk),
    .enable      (allocate | ack_taken),
    .test_enable (test_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (allocate) begin
      mask <= alloc_mask;
      acks <= '0;
    end else begin
      mask <= mask & ack_node_keep;
      acks <= acks + 9'(ack_bit);
    end
  end

  // Each counted ack clears one set bit, so the mask is empty when the counted acks reach the
  // destination count. The count compare stands in for a 256-bit zero test.
  assign emptied_by_ack = ack_counted & (acks + 9'd1 == count);
  assign emptied_at_send = mark_sent & (count == '0);

  // lookup
  assign line_match = valid & (line == lookup_line);
  // Only an invalidating entry answers a WBE from its destination, so a forward's mask is left
  // out and that WBE is retried until the forward completes.
  assign node_in_mask = !kind[1] & |(lookup_groups & lookup_node_high);

  always_comb begin
    busy_ways = '0;
    busy_ways[way] = valid & (bank == lookup_bank) & (set == lookup_set);
  end

endmodule
