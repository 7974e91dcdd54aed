// The directory protocol for one request at the update stage. From the old state, owner and
// sharer vector of the line (or of the victim on a miss that takes a way), it gives the new
// state, owner and vector, the multicast and its destinations, the result and the rules by which
// the count stage forms the new sharer count and the ack count. A line that is busy in the
// pending table is handled after this, at count.
module thistle_update
  import thistle_pkg::*;
(
  input  logic [3:0]   opcode,
  input  logic [7:0]   requester,
  input  logic         hit,
  input  logic         victim,
  input  logic [2:0]   old_state,
  input  logic [7:0]   old_owner,
  input  logic         old_coarse,
  input  logic [255:0] old_vector,

  output logic [2:0]   new_state,
  output logic [7:0]   new_owner,
  output logic [255:0] new_vector,
  output logic         modify,
  output logic         error,
  output logic         writeback_other,
  output logic         multicast,
  output logic         victim_multicast,
  output logic [255:0] destinations,
  output logic [1:0]   kind,
  output logic [3:0]   result,
  output logic [7:0]   node,
  output logic         ack_one,
  output logic         ack_less_requester,
  output logic         count_from_old,
  output logic [1:0]   count_constant,
  output logic         count_add_requester,
  output logic         count_less_requester,
  output logic         requester_in_old,
  output logic         slot_add,
  output logic         removes
);

  // requester bit
  logic [255:0] requester_bit;
  logic [255:0] owner_bit;

  always_comb begin
    requester_bit = '0;
    requester_bit[requester] = 1'b1;
    owner_bit = '0;
    owner_bit[old_owner] = 1'b1;
  end

  logic others_empty;

  assign requester_in_old = |(old_vector & requester_bit);
  assign others_empty = !(|(old_vector & ~requester_bit));

  // line state
  logic present;
  logic is_ec;
  logic is_sc;
  logic is_em;
  logic is_sm;
  logic owner_is_requester;

  assign present = hit && old_state != ST_I;
  assign is_ec = present && old_state == ST_EC;
  assign is_sc = present && old_state == ST_SC;
  assign is_em = present && old_state == ST_EM;
  assign is_sm = present && old_state == ST_SM;
  assign owner_is_requester = old_owner == requester;

  // protocol table
  always_comb begin
    new_state = old_state;
    new_owner = old_owner;
    new_vector = old_vector;
    modify = 1'b0;
    error = 1'b0;
    writeback_other = 1'b0;
    multicast = 1'b0;
    victim_multicast = 1'b0;
    destinations = '0;
    kind = KIND_INVALIDATE;
    result = RES_ERROR;
    node = requester;
    ack_one = 1'b0;
    ack_less_requester = 1'b0;
    count_from_old = 1'b1;
    count_constant = 2'd0;
    count_add_requester = 1'b0;
    count_less_requester = 1'b0;
    slot_add = 1'b0;
    removes = 1'b0;

    case (opcode)
      OP_RDS: begin
        if (!present) begin
          new_state = ST_EC;
          new_owner = requester;
          new_vector = requester_bit;
          modify = 1'b1;
          result = RES_DATA_EXCL;
          count_from_old = 1'b0;
          count_constant = 2'd1;
        end else if ((is_ec || is_em || is_sm) && owner_is_requester) begin
          error = 1'b1;
        end else if (is_ec || is_em) begin
          new_state = is_ec ? ST_SC : ST_SM;
          new_vector = old_vector | requester_bit;
          modify = 1'b1;
          multicast = 1'b1;
          destinations = owner_bit;
          kind = is_ec ? KIND_FORWARD_WB : KIND_FORWARD_SHARED;
          result = RES_DATA_OWNER;
          node = old_owner;
          ack_one = 1'b1;
          count_from_old = 1'b0;
          count_constant = 2'd2;
        end else if (is_sm) begin
          new_vector = old_vector | requester_bit;
          modify = !requester_in_old;
          multicast = 1'b1;
          destinations = owner_bit;
          kind = KIND_FORWARD_SHARED;
          result = RES_DATA_OWNER;
          node = old_owner;
          ack_one = 1'b1;
          count_add_requester = 1'b1;
          slot_add = !requester_in_old;
        end else begin
          new_vector = old_vector | requester_bit;
          modify = !requester_in_old;
          result = RES_DATA_SHARED;
          count_add_requester = 1'b1;
          slot_add = !requester_in_old;
        end
      end

      OP_RDO, OP_UPG: begin
        new_state = ST_EM;
        new_owner = requester;
        new_vector = requester_bit;
        modify = 1'b1;
        count_from_old = 1'b0;
        count_constant = 2'd1;
        if (!present) begin
          result = RES_DATA_MOD;
        end else if ((is_ec || is_em) && owner_is_requester) begin
          modify = opcode == OP_UPG && is_ec;
          error = opcode == OP_RDO;
          result = RES_UPGRADE;
        end else if (is_ec || is_em) begin
          multicast = 1'b1;
          destinations = owner_bit;
          kind = KIND_INVALIDATE_WB;
          result = RES_DATA_AFTER;
          ack_one = 1'b1;
        end else begin
          multicast = 1'b1;
          destinations = old_vector & ~requester_bit;
          kind = is_sm && !owner_is_requester ? KIND_INVALIDATE_WB : KIND_INVALIDATE;
          ack_less_requester = 1'b1;
          if (is_sc) begin
            result = RES_DATA_MOD;
          end else if (owner_is_requester) begin
            result = RES_UPGRADE;
          end else begin
            result = RES_DATA_AFTER;
          end
        end
      end

      // An SC sharer that writes back is an exclusive-clean holder whose WBE crossed a
      // FORWARD_WB. A coarse line cannot drop one node, so there it keeps its entry, as for EVC.
      OP_WBE: begin
        result = RES_WB_OK;
        if ((is_ec || is_em) && owner_is_requester) begin
          new_state = ST_I;
          new_vector = '0;
          modify = 1'b1;
          count_from_old = 1'b0;
          count_constant = 2'd0;
        end else if ((is_sm && owner_is_requester) || (is_sc && !old_coarse && requester_in_old)) begin
          new_state = others_empty ? ST_I : ST_SC;
          new_vector = old_vector & ~requester_bit;
          modify = 1'b1;
          count_less_requester = 1'b1;
          removes = 1'b1;
        end else if (!(is_sc && requester_in_old)) begin
          writeback_other = 1'b1;
        end
      end

      OP_EVC: begin
        result = RES_EVICT_OK;
        if ((is_em || is_sm) && owner_is_requester) begin
          error = 1'b1;
        end else if (is_ec && owner_is_requester) begin
          new_state = ST_I;
          new_vector = '0;
          modify = 1'b1;
          count_from_old = 1'b0;
          count_constant = 2'd0;
        end else if ((is_sc || is_sm) && !old_coarse && requester_in_old) begin
          new_state = others_empty ? ST_I : old_state;
          new_vector = old_vector & ~requester_bit;
          modify = 1'b1;
          count_less_requester = 1'b1;
          removes = 1'b1;
        end
      end

      OP_NCR: begin
        result = RES_NC_DATA;
        if ((is_ec || is_em || is_sm) && owner_is_requester) begin
          error = 1'b1;
        end else if (is_ec || is_em || is_sm) begin
          multicast = 1'b1;
          destinations = owner_bit;
          kind = KIND_FORWARD_SHARED;
          result = RES_DATA_OWNER;
          node = old_owner;
          ack_one = 1'b1;
        end
      end

      OP_WRI: begin
        result = RES_WRITE_OK;
        if (present) begin
          new_state = ST_I;
          new_vector = '0;
          modify = 1'b1;
          multicast = 1'b1;
          destinations = old_coarse ? old_vector & ~requester_bit : old_vector;
          kind = KIND_INVALIDATE;
          ack_less_requester = old_coarse;
          count_from_old = 1'b0;
          count_constant = 2'd0;
        end
      end

      default: begin
      end
    endcase

    // A request that changes nothing passes the old line on to younger requests.
    if (!modify) begin
      new_state = old_state;
      new_owner = old_owner;
      new_vector = old_vector;
    end

    // victim of a miss that takes a valid way
    if (victim) begin
      victim_multicast = 1'b1;
      destinations = old_coarse ? old_vector & ~requester_bit : old_vector;
      kind = old_state == ST_SC ? KIND_INVALIDATE : KIND_INVALIDATE_WB;
      ack_less_requester = old_coarse;
    end
  end

endmodule
