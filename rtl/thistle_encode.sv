// Chooses the format of an updated entry and builds its payload, following the entry format
// rules: pointers for four or fewer sharers, spilled while the line already has a pool vector or
// may take the lowest free one, coarse otherwise. The pointer inputs come from the new vector
// without the owner in EC, EM and SM, and from the whole vector in SC, whose slot 0 is its lowest
// sharer. It also issues the pool write, allocation and release that the new format needs.
module thistle_encode
  import thistle_pkg::*;
(
  input  logic [2:0]   state,
  input  logic [7:0]   owner,
  input  logic [255:0] vector,
  input  logic [8:0]   count,
  input  logic [7:0]   lowest,
  input  logic [7:0]   second_lowest,
  input  logic [7:0]   second_highest,
  input  logic [7:0]   highest,
  input  logic [1:0]   old_format,
  input  logic [31:0]  old_payload,
  input  logic         spill_allowed,
  input  logic         free_valid,
  input  logic [7:0]   free_index,
  input  logic         slot_add_valid,
  input  logic [7:0]   slot_add_node,
  input  logic         removes,
  output logic [1:0]   format,
  output logic [31:0]  payload,
  output logic         pool_write,
  output logic [7:0]   pool_index,
  output logic [255:0] pool_vector,
  output logic         pool_alloc,
  output logic         pool_release,
  output logic [7:0]   release_index
);

  logic       owned;
  logic       few;
  logic [1:0] others;
  logic [7:0] head;

  assign owned = state == ST_EC || state == ST_EM || state == ST_SM;
  assign few = count <= 9'd4;
  assign others = count[1:0] - 2'd1;
  assign head = owned ? owner : lowest;

  // old spilled payload
  logic       old_spilled;
  logic [7:0] old_owner;
  logic [7:0] old_index;
  logic [7:0] old_slot_a;
  logic [7:0] old_slot_b;
  logic       slot_a_empty;
  logic       slot_b_empty;

  assign old_spilled = old_format == FMT_SPILLED;
  assign old_owner = old_payload[7:0];
  assign old_index = old_payload[15:8];
  assign old_slot_a = old_payload[23:16];
  assign old_slot_b = old_payload[31:24];
  assign slot_a_empty = old_slot_a == old_owner;
  assign slot_b_empty = old_slot_b == old_owner;

  // format choice
  logic stay_spilled;
  logic new_spill;
  logic merge;

  assign stay_spilled = !few && old_spilled;
  // A coarse entry stays coarse: its groups no longer say which nodes hold the line.
  assign new_spill = !few && old_format == FMT_POINTERS && spill_allowed && free_valid;
  assign merge = removes || (slot_add_valid && !slot_a_empty && !slot_b_empty);

  always_comb begin
    if (few) begin
      format = FMT_POINTERS;
    end else if (stay_spilled || new_spill) begin
      format = FMT_SPILLED;
    end else begin
      format = FMT_COARSE;
    end
  end

  // pointer slots
  // A count of zero leaves others at 3, which only happens for an invalid entry; its slots then
  // hold zero, since every pointer of an empty vector is zero.
  logic [7:0] slot1;
  logic [7:0] slot2;
  logic [7:0] slot3;

  always_comb begin
    slot1 = head;
    slot2 = head;
    slot3 = head;
    case (others)
      2'd1: begin
        slot1 = owned ? lowest : highest;
      end
      2'd2: begin
        slot1 = owned ? lowest : second_lowest;
        slot2 = highest;
      end
      2'd3: begin
        slot1 = owned ? lowest : second_lowest;
        slot2 = second_highest;
        slot3 = highest;
      end
      default: begin
      end
    endcase
  end

  // coarse groups
  logic [31:0] groups;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      groups[g] = |vector[8 * g +: 8];
    end
  end

  // payload
  // Without a merge the pool vector stays as written, so the owner pointer is kept: it is in that
  // vector, while a new lowest sharer of an SC line may not be.
  always_comb begin
    if (few) begin
      payload = {slot3, slot2, slot1, head};
    end else if (new_spill) begin
      payload = {head, head, free_index, head};
    end else if (stay_spilled && merge) begin
      payload = {head, head, old_index, head};
    end else if (stay_spilled && slot_add_valid && slot_a_empty) begin
      payload = {old_slot_b, slot_add_node, old_index, old_owner};
    end else if (stay_spilled && slot_add_valid) begin
      payload = {slot_add_node, old_slot_a, old_index, old_owner};
    end else if (stay_spilled) begin
      payload = old_payload;
    end else begin
      payload = groups;
    end
  end

  // pool requests
  assign pool_write = new_spill || (stay_spilled && merge);
  assign pool_index = new_spill ? free_index : old_index;
  assign pool_vector = vector;
  assign pool_alloc = new_spill;
  assign pool_release = old_spilled && few;
  assign release_index = old_index;

endmodule
