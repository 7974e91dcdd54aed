// Request pipeline from the read stage to the response, seven stage registers behind issue.
// Every accepted request moves one stage a cycle and is answered exactly eight cycles after its
// handshake. A younger request on the same set as an older one in flight takes the older one's
// way and tag at select, its state and vector after update and its format and payload after
// count, each from the older request's own stage register, so it sees the older result as if the
// older request had completed. Retry and error are settled at count and acted on at commit.
module thistle_pipeline
  import thistle_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // policy
  input  logic         hash,
  input  logic         inject,
  output logic         inject_taken,
  input  logic [255:0] present,

  // issue
  input  logic         issue_valid,
  input  logic [3:0]   issue_opcode,
  input  logic [7:0]   issue_node,
  input  logic [15:0]  issue_tag,
  input  logic [35:0]  issue_line,
  input  logic [1:0]   issue_bank,
  input  logic [7:0]   issue_set,
  input  logic         issue_error,
  output logic         pool_bubble,

  // directory array
  output logic         read_request,
  input  logic         read_granted,
  input  logic [WAYS-1:0][63:0] read_word,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_set,
  output logic [1:0]   write_way,
  output logic [63:0]  write_word,
  output logic         release_valid,
  output logic [1:0]   release_bank,

  // pool
  output logic         pool_read_enable,
  output logic [7:0]   pool_read_index,
  input  logic [255:0] pool_read_vector,
  output logic         pool_write_enable,
  output logic [7:0]   pool_write_index,
  output logic [255:0] pool_write_vector,
  input  logic         pool_free_valid,
  input  logic [7:0]   pool_free_index,
  output logic         pool_alloc,
  output logic         pool_release,
  output logic [7:0]   pool_release_index,

  // pending table
  output logic [1:0]   busy_bank,
  output logic [7:0]   busy_set,
  input  logic [3:0]   busy_ways,
  output logic [35:0]  lookup_line,
  output logic [7:0]   lookup_node,
  input  logic         lookup_hit,
  input  logic         lookup_node_in_mask,
  input  logic [5:0]   pending_free,
  output logic         alloc_valid,
  output logic [255:0] alloc_mask,
  output logic [35:0]  alloc_line,
  output logic [1:0]   alloc_bank,
  output logic [7:0]   alloc_set,
  output logic [1:0]   alloc_way,
  output logic [1:0]   alloc_kind,
  output logic [7:0]   alloc_requester,
  output logic [8:0]   alloc_count,
  input  logic [4:0]   alloc_index,

  // parity events
  output logic         entry_parity_error,
  output logic [1:0]   error_bank,
  output logic [7:0]   error_set,
  output logic [1:0]   error_way,

  // response
  output logic         rsp_valid,
  output logic [47:0]  rsp_data
);

  typedef struct packed {
    logic [3:0]  opcode;
    logic [7:0]  node;
    logic [15:0] tag;
    logic [35:0] line;
    logic [1:0]  bank;
    logic [7:0]  set;
  } request_t;

  // Stage registers are named by the cycle after the handshake in which they hold a request:
  // read (2), select (3), fetch (4), update (5), count (6), commit (7) and respond (8).

  // Forwarding distances run from 1 (the request one cycle older) to 5; the request five
  // cycles older commits in the younger one's read cycle, after the younger one's write-buffer
  // bypass was chosen at issue, and anything older is seen through the macro or the bypass.

  // read stage

  logic     valid2;
  request_t request2;
  logic     error2;
  logic     granted2;

  assign read_request = issue_valid & !issue_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= issue_valid;
    end
  end

  logic read_clk;

  thistle_clock_gate read_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    request2 <= '{issue_opcode, issue_node, issue_tag, issue_line, issue_bank, issue_set};
    error2 <= issue_error;
    granted2 <= read_granted;
  end

  assign busy_bank = request2.bank;
  assign busy_set = request2.set;

  // stage registers of later stages, declared ahead for the forwarding compares

  logic     valid3;
  logic     valid4;
  logic     valid5;
  logic     valid6;
  logic     valid7;
  logic     valid8;
  request_t request3;
  request_t request4;
  request_t request5;
  request_t request6;
  logic [7:0]  requester7;
  logic [15:0] tag7;
  logic [35:0] line7;
  logic [1:0]  bank7;
  logic [7:0]  set7;

  // holders of a way, select onwards
  logic       holds4;
  logic       holds5;
  logic       holds6;
  logic       holds7;
  logic       holds8;
  logic [1:0] way4;
  logic [1:0] way5;
  logic [1:0] way6;
  logic [1:0] way7;
  logic [1:0] way8;
  logic [3:0] kept4;
  logic [3:0] kept5;
  logic [3:0] kept6;
  logic [3:0] kept7;
  logic [3:0] kept8;

  // commit in this cycle
  logic write_now;
  logic inject_now;

  assign inject_now = write_now & inject;
  assign inject_taken = inject_now;

  // same line and same set as each older request in flight
  logic [5:1]  same_line2;
  logic [5:1]  same_set2;
  logic [5:1]  older_valid2;
  logic [35:0] older_line2 [5:1];
  logic [9:0]  older_index2 [5:1];

  assign older_valid2 = {valid7, valid6, valid5, valid4, valid3};
  assign older_line2[1] = request3.line;
  assign older_line2[2] = request4.line;
  assign older_line2[3] = request5.line;
  assign older_line2[4] = request6.line;
  assign older_line2[5] = line7;
  assign older_index2[1] = {request3.bank, request3.set};
  assign older_index2[2] = {request4.bank, request4.set};
  assign older_index2[3] = {request5.bank, request5.set};
  assign older_index2[4] = {request6.bank, request6.set};
  assign older_index2[5] = {bank7, set7};

  always_comb begin
    for (int d = 1; d <= 5; d++) begin
      same_set2[d] = older_valid2[d] & older_index2[d] == {request2.bank, request2.set};
      same_line2[d] = older_valid2[d] & older_line2[d] == request2.line;
    end
  end

  // An injected parity error committed after the younger request's read poisons its set.
  logic poison2;

  assign poison2 = inject_now & bank7 == request2.bank & set7 == request2.set;

  // select stage

  logic       error3;
  logic       granted3;
  logic [5:1] same_line3;
  logic [5:1] same_set3;
  logic       poison3;
  logic [1:0] poison_way3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  logic select_clk;

  thistle_clock_gate select_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    request3 <= request2;
    error3 <= error2;
    granted3 <= granted2;
    same_line3 <= same_line2;
    same_set3 <= same_set2;
    poison3 <= poison2;
    poison_way3 <= way7;
  end

  // ways held by older requests in flight
  logic [5:1] holds_older3;
  logic [1:0] way_older3 [5:1];
  logic [3:0] kept_older3 [5:1];
  logic [3:0] held3;
  logic [3:0] kept3;
  logic [5:1] line_holder3;
  logic       forward_hit3;
  logic [2:0] forward_distance3;
  logic [1:0] forward_way3;

  assign holds_older3 = {valid8 & holds8, valid7 & holds7, valid6 & holds6, valid5 & holds5, valid4 & holds4};
  assign way_older3[1] = way4;
  assign way_older3[2] = way5;
  assign way_older3[3] = way6;
  assign way_older3[4] = way7;
  assign way_older3[5] = way8;
  assign kept_older3[1] = {4{valid4}} & kept4;
  assign kept_older3[2] = {4{valid5}} & kept5;
  assign kept_older3[3] = {4{valid6}} & kept6;
  assign kept_older3[4] = {4{valid7}} & kept7;
  assign kept_older3[5] = {4{valid8}} & kept8;

  // A request whose line lies in a way that an older request chose as its victim takes the line
  // as missing, yet keeps that way busy for younger misses. If the older request is retried, the
  // line was found there after all.
  always_comb begin
    held3 = '0;
    kept3 = '0;
    for (int d = 1; d <= 5; d++) begin
      if (same_set3[d] && holds_older3[d]) begin
        held3[way_older3[d]] = 1'b1;
      end
      if (same_set3[d]) begin
        kept3 = kept3 | kept_older3[d];
      end
    end
  end

  // The youngest older holder of the line supplies it.
  assign line_holder3 = same_line3 & holds_older3;
  assign forward_hit3 = |line_holder3;

  always_comb begin
    forward_distance3 = 3'd0;
    forward_way3 = 2'd0;
    for (int d = 5; d >= 1; d--) begin
      if (line_holder3[d]) begin
        forward_distance3 = 3'(d);
        forward_way3 = way_older3[d];
      end
    end
  end

  // way choice
  logic        select_enable3;
  logic        needs_way3;
  logic        parity3;
  logic [1:0]  error_way3;
  logic [3:0]  raw_hit3;
  logic        hit3;
  logic        allocate3;
  logic        victim3;
  logic        all_busy3;
  logic [1:0]  way3;
  logic [62:0] read_entry3;

  assign needs_way3 = request3.opcode == OP_RDS || request3.opcode == OP_RDO || request3.opcode == OP_UPG;
  assign select_enable3 = valid3 & granted3 & !parity3;

  thistle_lookup lookup (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_valid    (valid2 & granted2),
    .read_word     (read_word),
    .read_tag      (request2.line[35:10]),
    .busy_table    (busy_ways),
    .select_enable (select_enable3),
    .select_bank   (request3.bank),
    .needs_way     (needs_way3),
    .held          (held3),
    .kept          (kept3),
    .forward_hit   (forward_hit3),
    .forward_way   (forward_way3),
    .parity_error  (parity3),
    .error_way     (error_way3),
    .raw_hit       (raw_hit3),
    .hit           (hit3),
    .allocate      (allocate3),
    .victim        (victim3),
    .all_busy      (all_busy3),
    .way           (way3),
    .entry         (read_entry3)
  );

  // entry as far as it is known at select
  // A holder four or five cycles older has its final entry in its commit or respond register;
  // a nearer one supplies the line later.
  logic [2:0]  state7;
  logic [1:0]  format7;
  logic [31:0] payload7;
  logic [2:0]  state8;
  logic [1:0]  format8;
  logic [31:0] payload8;

  logic        entry_known3;
  logic [2:0]  entry_state3;
  logic [1:0]  entry_format3;
  logic [31:0] entry_payload3;
  logic [25:0] entry_tag3;
  logic [1:0]  vector_source3;

  always_comb begin
    entry_known3 = 1'b1;
    vector_source3 = 2'd0;
    entry_state3 = read_entry3[ENTRY_STATE_LSB +: 3];
    entry_format3 = read_entry3[ENTRY_FORMAT_LSB +: 2];
    entry_payload3 = read_entry3[ENTRY_PAYLOAD_LSB +: 32];
    entry_tag3 = read_entry3[ENTRY_TAG_LSB +: 26];
    if (forward_hit3) begin
      entry_tag3 = request3.line[35:10];
      case (forward_distance3)
        3'd4: begin
          entry_state3 = state7;
          entry_format3 = format7;
          entry_payload3 = payload7;
        end
        3'd5: begin
          entry_state3 = state8;
          entry_format3 = format8;
          entry_payload3 = payload8;
        end
        default: begin
          entry_known3 = 1'b0;
          vector_source3 = forward_distance3[1:0];
        end
      endcase
    end
  end

  // pool read and pool-writer flag
  logic select_ok3;
  logic live_entry3;
  logic pointers_full3;
  logic requester_listed3;
  logic pool_opcode3;
  logic flag3;

  assign select_ok3 = select_enable3 & !error3 & !all_busy3;
  assign live_entry3 = entry_known3 & (hit3 | victim3) & entry_state3 != ST_I;
  assign pointers_full3 = entry_payload3[31:24] != entry_payload3[7:0];
  assign requester_listed3 = entry_payload3[7:0] == request3.node || entry_payload3[15:8] == request3.node || entry_payload3[23:16] == request3.node || entry_payload3[31:24] == request3.node;
  assign pool_opcode3 = request3.opcode == OP_RDS || request3.opcode == OP_EVC || request3.opcode == OP_WBE;

  assign pool_read_enable = select_ok3 & live_entry3 & entry_format3 == FMT_SPILLED;
  assign pool_read_index = entry_payload3[15:8];

  always_comb begin
    flag3 = |same_line3;
    if (hit3 && live_entry3 && entry_format3 == FMT_SPILLED) begin
      flag3 = 1'b1;
    end
    if (hit3 && live_entry3 && entry_format3 == FMT_POINTERS && request3.opcode == OP_RDS && pointers_full3 && !requester_listed3) begin
      flag3 = 1'b1;
    end
    flag3 = flag3 & pool_opcode3 & valid3 & granted3 & !error3 & !parity3;
  end

  assign pool_bubble = flag3;

  // A younger request depends on an older holder whose way it hits, or whose victim was the
  // younger request's line. It is retried if that holder changed its entry and was then retried
  // or answered WB_OK unchanged, or if the holder was retried after taking its own line from a
  // holder that was.
  logic [5:1] depends3;

  always_comb begin
    for (int d = 1; d <= 5; d++) begin
      depends3[d] = same_set3[d] & holds_older3[d] & (same_line3[d] | raw_hit3[way_older3[d]]);
    end
  end

  // fetch stage

  logic        error4;
  logic        granted4;
  logic        parity4;
  logic [1:0]  error_way4;
  logic        poison4;
  logic [1:0]  poison_way4;
  logic        all_busy4;
  logic        hit4;
  logic        victim4;
  logic [2:0]  entry_state4;
  logic [1:0]  entry_format4;
  logic [31:0] entry_payload4;
  logic [25:0] entry_tag4;
  logic [1:0]  vector_source4;
  logic        flag4;
  logic [5:1]  depends4;
  logic        fetch_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  thistle_clock_gate fetch_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    request4 <= request3;
    error4 <= error3;
    granted4 <= granted3;
    parity4 <= parity3;
    error_way4 <= error_way3;
    poison4 <= poison3 | (inject_now & bank7 == request3.bank & set7 == request3.set);
    poison_way4 <= poison3 ? poison_way3 : way7;
    all_busy4 <= all_busy3;
    holds4 <= select_ok3 & (hit3 | allocate3);
    kept4 <= {4{select_enable3 & !error3}} & raw_hit3 & held3;
    hit4 <= hit3;
    victim4 <= victim3;
    way4 <= way3;
    entry_state4 <= entry_state3;
    entry_format4 <= entry_format3;
    entry_payload4 <= entry_payload3;
    entry_tag4 <= entry_tag3;
    vector_source4 <= vector_source3;
    flag4 <= flag3;
    depends4 <= depends3;
  end

  // old line as far as it is known
  logic [2:0]   state6;
  logic [7:0]   owner6;
  logic [255:0] vector6;
  logic [7:0]   owner7;
  logic [255:0] vector7;

  logic [1:0]   expand_format4;
  logic [31:0]  expand_payload4;
  logic [255:0] expand_pool4;
  logic [255:0] expanded4;
  logic [2:0]   old_state4;
  logic [7:0]   old_owner4;
  logic [255:0] old_vector4;
  logic [1:0]   old_format4;
  logic [31:0]  old_payload4;

  always_comb begin
    expand_format4 = entry_format4;
    expand_payload4 = entry_payload4;
    expand_pool4 = pool_read_vector;
    old_format4 = entry_format4;
    old_payload4 = entry_payload4;
    old_state4 = (hit4 | victim4) ? entry_state4 : ST_I;
    old_owner4 = entry_payload4[7:0];
    if (vector_source4 == 2'd3) begin
      expand_format4 = format7;
      expand_payload4 = payload7;
      expand_pool4 = vector7;
      old_format4 = format7;
      old_payload4 = payload7;
      old_state4 = state7;
      old_owner4 = owner7;
    end else if (vector_source4 == 2'd2) begin
      old_state4 = state6;
      old_owner4 = owner6;
    end
  end

  thistle_expand expand (
    .format      (expand_format4),
    .payload     (expand_payload4),
    .pool_vector (expand_pool4),
    .present     (present),
    .vector      (expanded4)
  );

  always_comb begin
    if (old_state4 == ST_I) begin
      old_vector4 = '0;
    end else if (vector_source4 == 2'd2) begin
      old_vector4 = vector6;
    end else begin
      old_vector4 = expanded4;
    end
  end

  // update stage

  logic         error5;
  logic         granted5;
  logic         parity5;
  logic [1:0]   error_way5;
  logic         poison5;
  logic [1:0]   poison_way5;
  logic         all_busy5;
  logic         hit5;
  logic         victim5;
  logic [25:0]  entry_tag5;
  logic [1:0]   vector_source5;
  logic         flag5;
  logic [5:1]   depends5;
  logic [2:0]   old_state5;
  logic [7:0]   old_owner5;
  logic [255:0] old_vector5;
  logic [1:0]   old_format5;
  logic [31:0]  old_payload5;
  logic         update_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  thistle_clock_gate update_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    request5 <= request4;
    error5 <= error4;
    granted5 <= granted4;
    parity5 <= parity4;
    error_way5 <= error_way4;
    poison5 <= poison4 | (inject_now & bank7 == request4.bank & set7 == request4.set);
    poison_way5 <= poison4 ? poison_way4 : way7;
    all_busy5 <= all_busy4;
    holds5 <= holds4;
    kept5 <= kept4;
    hit5 <= hit4;
    victim5 <= victim4;
    way5 <= way4;
    entry_tag5 <= entry_tag4;
    vector_source5 <= vector_source4;
    flag5 <= flag4;
    depends5 <= depends4;
    old_state5 <= old_state4;
    old_owner5 <= old_owner4;
    old_vector5 <= old_vector4;
    old_format5 <= old_format4;
    old_payload5 <= old_payload4;
  end

  // old line from the nearest holders
  // One cycle older, the holder's format is chosen in this very cycle, so the line is taken as
  // not coarse and count retries the request if it was.
  logic [2:0]   update_state5;
  logic [7:0]   update_owner5;
  logic [255:0] update_vector5;
  logic [1:0]   update_format5;
  logic [31:0]  update_payload5;
  logic [255:0] coarse_groups5;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      coarse_groups5[i] = payload7[i / 8] & present[i];
    end
  end

  always_comb begin
    update_state5 = old_state5;
    update_owner5 = old_owner5;
    update_vector5 = old_vector5;
    update_format5 = old_format5;
    update_payload5 = old_payload5;
    if (vector_source5 == 2'd1) begin
      update_state5 = state6;
      update_owner5 = owner6;
      update_vector5 = vector6;
      update_format5 = FMT_POINTERS;
    end else if (vector_source5 == 2'd2) begin
      update_format5 = format7;
      update_payload5 = payload7;
      if (format7 == FMT_COARSE && state7 != ST_I) begin
        update_vector5 = coarse_groups5;
      end
    end
  end

  // protocol
  logic [2:0]   new_state5;
  logic [7:0]   new_owner5;
  logic [255:0] new_vector5;
  logic         modify5;
  logic         protocol_error5;
  logic         writeback_other5;
  logic         multicast5;
  logic         victim_multicast5;
  logic [255:0] destinations5;
  logic [1:0]   kind5;
  logic [3:0]   result5;
  logic [7:0]   node5;
  logic         ack_one5;
  logic         ack_less_requester5;
  logic         count_from_old5;
  logic [1:0]   count_constant5;
  logic         count_add_requester5;
  logic         count_less_requester5;
  logic         requester_in_old5;
  logic         slot_add5;
  logic         removes5;
  logic [79:0]  partial5;

  thistle_update update (
    .opcode               (request5.opcode),
    .requester            (request5.node),
    .hit                  (hit5),
    .victim               (victim5),
    .old_state            (update_state5),
    .old_owner            (update_owner5),
    .old_coarse           (update_format5 == FMT_COARSE),
    .old_vector           (update_vector5),
    .new_state            (new_state5),
    .new_owner            (new_owner5),
    .new_vector           (new_vector5),
    .modify               (modify5),
    .error                (protocol_error5),
    .writeback_other      (writeback_other5),
    .multicast            (multicast5),
    .victim_multicast     (victim_multicast5),
    .destinations         (destinations5),
    .kind                 (kind5),
    .result               (result5),
    .node                 (node5),
    .ack_one              (ack_one5),
    .ack_less_requester   (ack_less_requester5),
    .count_from_old       (count_from_old5),
    .count_constant       (count_constant5),
    .count_add_requester  (count_add_requester5),
    .count_less_requester (count_less_requester5),
    .requester_in_old     (requester_in_old5),
    .slot_add             (slot_add5),
    .removes              (removes5)
  );

  thistle_popcount_front count_front (
    .vector  (update_vector5),
    .partial (partial5)
  );

  // count stage

  logic         error6;
  logic         granted6;
  logic         parity6;
  logic [1:0]   error_way6;
  logic         poison6;
  logic [1:0]   poison_way6;
  logic         all_busy6;
  logic [25:0]  entry_tag6;
  logic         vector_source_near6;
  logic         flag6;
  logic [5:1]   depends6;
  logic [2:0]   old_state6;
  logic [1:0]   old_format6;
  logic [31:0]  old_payload6;
  logic         modify6;
  logic         protocol_error6;
  logic         writeback_other6;
  logic         multicast6;
  logic         victim_multicast6;
  logic [255:0] destinations6;
  logic [1:0]   kind6;
  logic [3:0]   result6;
  logic [7:0]   node6;
  logic         ack_one6;
  logic         ack_less_requester6;
  logic         count_from_old6;
  logic [1:0]   count_constant6;
  logic         count_add_requester6;
  logic         count_less_requester6;
  logic         requester_in_old6;
  logic         slot_add6;
  logic         removes6;
  logic [79:0]  partial6;
  logic         count_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  thistle_clock_gate count_gate (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    request6 <= request5;
    error6 <= error5;
    granted6 <= granted5;
    parity6 <= parity5;
    error_way6 <= error_way5;
    poison6 <= poison5 | (inject_now & bank7 == request5.bank & set7 == request5.set);
    poison_way6 <= poison5 ? poison_way5 : way7;
    all_busy6 <= all_busy5;
    holds6 <= holds5;
    kept6 <= kept5;
    way6 <= way5;
    entry_tag6 <= entry_tag5;
    vector_source_near6 <= vector_source5 == 2'd1;
    flag6 <= flag5;
    depends6 <= depends5;
    old_state6 <= update_state5;
    old_format6 <= update_format5;
    old_payload6 <= update_payload5;
    state6 <= new_state5;
    owner6 <= new_owner5;
    vector6 <= new_vector5;
    modify6 <= modify5;
    protocol_error6 <= protocol_error5;
    writeback_other6 <= writeback_other5;
    multicast6 <= multicast5;
    victim_multicast6 <= victim_multicast5;
    destinations6 <= destinations5;
    kind6 <= kind5;
    result6 <= result5;
    node6 <= node5;
    ack_one6 <= ack_one5;
    ack_less_requester6 <= ack_less_requester5;
    count_from_old6 <= count_from_old5;
    count_constant6 <= count_constant5;
    count_add_requester6 <= count_add_requester5;
    count_less_requester6 <= count_less_requester5;
    requester_in_old6 <= requester_in_old5;
    slot_add6 <= slot_add5;
    removes6 <= removes5;
    partial6 <= partial5;
  end

  // old format from the holder one cycle older
  logic [1:0]  count_format6;
  logic [31:0] count_payload6;

  assign count_format6 = vector_source_near6 ? format7 : old_format6;
  assign count_payload6 = vector_source_near6 ? payload7 : old_payload6;

  // counts
  logic [8:0] old_count6;
  logic [8:0] new_count6;
  logic [8:0] ack_count6;

  thistle_popcount_back count_back (
    .partial (partial6),
    .count   (old_count6)
  );

  always_comb begin
    if (count_from_old6) begin
      new_count6 = old_count6 + 9'(count_add_requester6 & !requester_in_old6) - 9'(count_less_requester6 & requester_in_old6);
    end else begin
      new_count6 = 9'(count_constant6);
    end
    if (ack_one6) begin
      ack_count6 = 9'd1;
    end else begin
      ack_count6 = old_count6 - 9'(ack_less_requester6 & requester_in_old6);
    end
  end

  // new format
  logic         owned6;
  logic [255:0] owner_bit6;
  logic [255:0] pointer_vector6;
  logic [7:0]   lowest6;
  logic [7:0]   second_lowest6;
  logic [7:0]   second_highest6;
  logic [7:0]   highest6;
  logic [1:0]   encode_format6;
  logic [31:0]  encode_payload6;
  logic         encode_pool_write6;
  logic [7:0]   encode_pool_index6;
  logic         encode_pool_alloc6;
  logic         encode_pool_release6;
  logic [7:0]   encode_release_index6;

  assign owned6 = state6 == ST_EC || state6 == ST_EM || state6 == ST_SM;

  always_comb begin
    owner_bit6 = '0;
    owner_bit6[owner6] = owned6;
  end

  assign pointer_vector6 = vector6 & ~owner_bit6;

  thistle_pointers pointers (
    .vector         (pointer_vector6),
    .lowest         (lowest6),
    .second_lowest  (second_lowest6),
    .second_highest (second_highest6),
    .highest        (highest6),
    /* verilator lint_off PINCONNECTEMPTY */
    .any            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  thistle_encode encode (
    .state          (state6),
    .owner          (owner6),
    .vector         (vector6),
    .count          (new_count6),
    .lowest         (lowest6),
    .second_lowest  (second_lowest6),
    .second_highest (second_highest6),
    .highest        (highest6),
    .old_format     (count_format6),
    .old_payload    (count_payload6),
    .spill_allowed  (flag6),
    .free_valid     (pool_free_valid),
    .free_index     (pool_free_index),
    .slot_add_valid (slot_add6),
    .slot_add_node  (request6.node),
    .removes        (removes6),
    .format         (encode_format6),
    .payload        (encode_payload6),
    .pool_write     (encode_pool_write6),
    .pool_index     (encode_pool_index6),
    /* verilator lint_off PINCONNECTEMPTY */
    .pool_vector    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pool_alloc     (encode_pool_alloc6),
    .pool_release   (encode_pool_release6),
    .release_index  (encode_release_index6)
  );

  // An SM line that would need the coarse format is made clean by the forward.
  logic       made_clean6;
  logic [2:0] final_state6;
  logic [1:0] final_kind6;

  assign made_clean6 = modify6 & state6 == ST_SM & encode_format6 == FMT_COARSE;
  assign final_state6 = made_clean6 ? ST_SC : state6;
  assign final_kind6 = made_clean6 ? KIND_FORWARD_WB : kind6;

  // busy line, from the table or from the commit in this cycle
  logic         line_busy6;
  logic         in_mask6;
  logic         older_allocates6;
  logic [255:0] node_bit6;

  logic         alloc7;
  logic [35:0]  multicast_line7;
  logic [255:0] destinations7;

  always_comb begin
    node_bit6 = '0;
    node_bit6[request6.node] = 1'b1;
  end

  assign lookup_line = request6.line;
  assign lookup_node = request6.node;
  assign older_allocates6 = valid7 & alloc7 & multicast_line7 == request6.line;
  assign line_busy6 = lookup_hit | older_allocates6;
  assign in_mask6 = (lookup_hit & lookup_node_in_mask) | (older_allocates6 & !kind7[1] & |(destinations7 & node_bit6));

  // older holders whose change was retried, one to five cycles older
  logic       spoiled7;
  logic       spoiled8;
  logic [2:0] spoiled_history;
  logic [5:1] spoiled_older6;
  logic       changed7;

  assign spoiled_older6 = {spoiled_history, valid8 & spoiled8, valid7 & spoiled7};

  // outcome
  logic has_destinations6;
  logic allocates6;
  logic pending_short6;
  logic coarse_retry6;
  logic dependent_retry6;
  logic retry6;
  logic error_out6;
  logic wb_in_mask6;
  logic entry_error6;

  assign has_destinations6 = |destinations6;
  assign allocates6 = (multicast6 | victim_multicast6) & has_destinations6;
  assign pending_short6 = pending_free == 6'd0 || (pending_free == 6'd1 && valid7 && alloc7);
  assign coarse_retry6 = vector_source_near6 & format7 == FMT_COARSE & (changed7 | request6.opcode == OP_EVC | request6.opcode == OP_WBE | request6.opcode == OP_WRI);
  assign dependent_retry6 = |(depends6 & spoiled_older6);
  assign entry_error6 = parity6 | poison6 | (inject_now & bank7 == request6.bank & set7 == request6.set);
  assign wb_in_mask6 = request6.opcode == OP_WBE & line_busy6 & in_mask6;

  logic [3:0] final_result6;
  logic       final_modify6;
  logic       final_allocate6;

  always_comb begin
    retry6 = 1'b0;
    error_out6 = 1'b0;
    final_result6 = result6;
    if (error6) begin
      error_out6 = 1'b1;
    end else if (!granted6) begin
      retry6 = 1'b1;
    end else if (entry_error6) begin
      error_out6 = 1'b1;
    end else if (all_busy6) begin
      retry6 = 1'b1;
    end else if (wb_in_mask6) begin
      final_result6 = RES_WB_OK;
    end else if (line_busy6 || dependent_retry6 || coarse_retry6) begin
      retry6 = 1'b1;
    end else if (protocol_error6 || writeback_other6) begin
      error_out6 = 1'b1;
    end else if (allocates6 && pending_short6) begin
      retry6 = 1'b1;
    end
    if (retry6) begin
      final_result6 = RES_RETRY;
    end
    if (error_out6) begin
      final_result6 = RES_ERROR;
    end
  end

  assign final_modify6 = modify6 & !retry6 & !error_out6 & !wb_in_mask6;
  assign final_allocate6 = allocates6 & !retry6 & !error_out6 & !wb_in_mask6;

  // multicast line, rebuilt from the victim's tag and index
  logic [35:0] multicast_line6;
  logic [1:0]  victim_bank6;
  logic [7:0]  victim_set6;

  assign victim_bank6 = request6.bank ^ (entry_tag6[1:0] & {2{hash}});
  assign victim_set6 = request6.set ^ (entry_tag6[9:2] & {8{hash}});
  assign multicast_line6 = victim_multicast6 ? {entry_tag6, victim_set6, victim_bank6} : request6.line;

  // commit stage

  logic         granted7;
  logic         write7;
  logic         victim_alloc7;
  logic [3:0]   result7;
  logic [7:0]   node7;
  logic [8:0]   ack_count7;
  logic [1:0]   kind7;
  logic         pool_write7;
  logic [7:0]   pool_index7;
  logic         pool_alloc7;
  logic         pool_release7;
  logic [7:0]   release_index7;
  logic         parity_event7;
  logic [1:0]   parity_way7;
  logic         commit_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  thistle_clock_gate commit_gate (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    requester7 <= request6.node;
    tag7 <= request6.tag;
    line7 <= request6.line;
    bank7 <= request6.bank;
    set7 <= request6.set;
    granted7 <= granted6;
    holds7 <= holds6;
    kept7 <= kept6;
    way7 <= way6;
    result7 <= final_result6;
    node7 <= error_out6 | retry6 ? request6.node : node6;
    write7 <= final_modify6;
    changed7 <= modify6;
    spoiled7 <= (retry6 | wb_in_mask6) & (modify6 | dependent_retry6 | coarse_retry6);
    alloc7 <= final_allocate6;
    victim_alloc7 <= final_allocate6 & victim_multicast6;
    ack_count7 <= ack_count6;
    kind7 <= final_kind6;
    destinations7 <= destinations6;
    multicast_line7 <= multicast_line6;
    vector7 <= vector6;
    owner7 <= owner6;
    state7 <= modify6 ? final_state6 : old_state6;
    format7 <= modify6 ? encode_format6 : count_format6;
    payload7 <= modify6 ? encode_payload6 : count_payload6;
    pool_write7 <= final_modify6 & encode_pool_write6;
    pool_index7 <= encode_pool_index6;
    pool_alloc7 <= final_modify6 & encode_pool_alloc6;
    pool_release7 <= final_modify6 & encode_pool_release6;
    release_index7 <= encode_release_index6;
    parity_event7 <= !error6 & granted6 & entry_error6;
    parity_way7 <= parity6 ? error_way6 : poison_way6;
  end

  // entry write
  logic [62:0] entry7;

  assign entry7 = {payload7, format7, state7, line7[35:10]};
  assign write_now = valid7 & write7;
  assign write_valid = write_now;
  assign write_bank = bank7;
  assign write_set = set7;
  assign write_way = way7;
  assign write_word = {(^entry7) ^ inject_now, entry7};
  assign release_valid = valid7 & granted7;
  assign release_bank = bank7;

  // pool
  assign pool_write_enable = valid7 & pool_write7;
  assign pool_write_index = pool_index7;
  assign pool_write_vector = vector7;
  assign pool_alloc = valid7 & pool_alloc7;
  assign pool_release = valid7 & pool_release7;
  assign pool_release_index = release_index7;

  // pending entry
  assign alloc_valid = valid7 & alloc7;
  assign alloc_mask = destinations7;
  assign alloc_line = multicast_line7;
  assign alloc_bank = bank7;
  assign alloc_set = set7;
  assign alloc_way = way7;
  assign alloc_kind = kind7;
  assign alloc_requester = requester7;
  assign alloc_count = ack_count7;

  // parity event
  assign entry_parity_error = valid7 & parity_event7;
  assign error_bank = bank7;
  assign error_set = set7;
  assign error_way = parity_way7;

  // response
  logic [4:0]  own_pending7;
  logic [4:0]  victim_pending7;
  logic [8:0]  acks7;
  logic [47:0] response7;

  assign own_pending7 = alloc7 & !victim_alloc7 ? alloc_index : 5'd0;
  assign victim_pending7 = victim_alloc7 ? alloc_index : 5'd0;
  assign acks7 = alloc7 ? ack_count7 : 9'd0;
  assign response7 = {victim_pending7, victim_alloc7, own_pending7, acks7, node7, result7, tag7};

  // respond stage

  logic respond_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid8 <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      valid8 <= valid7;
      rsp_valid <= valid7;
    end
  end

  thistle_clock_gate respond_gate (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (test_enable),
    .gated_clk   (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    rsp_data <= response7;
    holds8 <= holds7;
    kept8 <= kept7;
    way8 <= way7;
    spoiled8 <= spoiled7;
    state8 <= state7;
    format8 <= format7;
    payload8 <= payload7;
  end

  // retried changes of the three commits before
  always_ff @(posedge clk) begin
    if (reset) begin
      spoiled_history <= '0;
    end else begin
      spoiled_history <= {spoiled_history[1:0], valid8 & spoiled8};
    end
  end

  // single pool port
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pool_read_enable && pool_write_enable));
    end
  end

endmodule
