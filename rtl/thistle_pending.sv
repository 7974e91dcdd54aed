// Pending table. Each entry holds a multicast from allocation until its completion is taken,
// counting acknowledgments against its outstanding mask. Multicasts leave in allocation order
// through a queue of entry indices, and completions leave in the order in which masks emptied
// through a second queue. Acks are registered at the east edge and decoded in the next cycle.
module thistle_pending #(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [3:0]   slice,

  input  logic [35:0]  lookup_line,
  input  logic [7:0]   lookup_node,
  output logic         lookup_hit,
  output logic [4:0]   lookup_index,
  output logic         lookup_node_in_mask,
  input  logic [1:0]   lookup_bank,
  input  logic [7:0]   lookup_set,
  output logic [3:0]   busy_ways,
  output logic [5:0]   free_count,
  output logic         full,

  input  logic         alloc_valid,
  input  logic [255:0] alloc_mask,
  input  logic [35:0]  alloc_line,
  input  logic [1:0]   alloc_bank,
  input  logic [7:0]   alloc_set,
  input  logic [1:0]   alloc_way,
  input  logic [1:0]   alloc_kind,
  input  logic [7:0]   alloc_requester,
  input  logic [8:0]   alloc_count,
  output logic [4:0]   alloc_index,

  output logic         inv_valid,
  input  logic         inv_ready,
  output logic [319:0] inv_data,
  input  logic         ack_valid,
  input  logic [15:0]  ack_data,
  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [15:0]  cmp_data,
  output logic         ack_dropped
);

  logic         ack_valid_q;
  logic [15:0]  ack_data_q;
  logic [4:0]   ack_index;
  logic [7:0]   ack_node;
  logic [2:0]   ack_kind;
  logic [15:0]  ack_node_high;
  logic [15:0]  ack_node_low;
  logic [255:0] ack_node_keep;
  logic [15:0]  lookup_node_high;
  logic [15:0]  lookup_node_low;

  logic         sent_valid_q;
  logic [4:0]   sent_index_q;
  logic         cmp_taken;

  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] ack_select;
  logic [DEPTH-1:0] mark_sent;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] line_match;
  logic [DEPTH-1:0] node_in_mask;
  logic [DEPTH-1:0] ack_counted;
  logic [DEPTH-1:0] emptied_by_ack;
  logic [DEPTH-1:0] emptied_at_send;
  logic [3:0]       entry_busy_ways [DEPTH];
  logic [255:0]     entry_mask [DEPTH];
  logic [35:0]      entry_line [DEPTH];
  logic [1:0]       entry_kind [DEPTH];
  logic [7:0]       entry_requester [DEPTH];
  logic [8:0]       entry_count [DEPTH];
  logic [8:0]       entry_acks [DEPTH];

  // ack register at the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_data_q <= ack_data;
  end

  assign ack_index = ack_data_q[4:0];
  assign ack_node = ack_data_q[12:5];
  assign ack_kind = ack_data_q[15:13];

  // node decodes, and the mask bits that an ack leaves
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      ack_node_high[g] = ack_node[7:4] == 4'(g);
      ack_node_low[g] = ack_node[3:0] == 4'(g);
      lookup_node_high[g] = lookup_node[7:4] == 4'(g);
      lookup_node_low[g] = lookup_node[3:0] == 4'(g);
    end
  end

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      ack_node_keep[b] = !(ack_node_high[b / 16] & ack_node_low[b % 16]);
    end
  end

  // entries
  assign cmp_taken = cmp_valid & cmp_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    assign allocate[i] = alloc_valid & (alloc_index == 5'(i));
    assign ack_select[i] = ack_valid_q & (ack_index == 5'(i));
    assign mark_sent[i] = sent_valid_q & (sent_index_q == 5'(i));
    assign free[i] = cmp_taken & (cmp_data[4:0] == 5'(i));

    thistle_pending_entry slot (
      .clk                (clk),
      .reset              (reset),
      .test_enable        (test_enable),
      .allocate           (allocate[i]),
      .alloc_mask         (alloc_mask),
      .alloc_line         (alloc_line),
      .alloc_bank         (alloc_bank),
      .alloc_set          (alloc_set),
      .alloc_way          (alloc_way),
      .alloc_kind         (alloc_kind),
      .alloc_requester    (alloc_requester),
      .alloc_count        (alloc_count),
      .mark_sent          (mark_sent[i]),
      .free               (free[i]),
      .ack_select         (ack_select[i]),
      .ack_kind           (ack_kind),
      .ack_node_keep      (ack_node_keep),
      .ack_node_high      (ack_node_high),
      .ack_node_low       (ack_node_low),
      .lookup_line        (lookup_line),
      .lookup_node_high   (lookup_node_high),
      .lookup_node_low    (lookup_node_low),
      .lookup_bank        (lookup_bank),
      .lookup_set         (lookup_set),
      .valid              (valid[i]),
      .line_match         (line_match[i]),
      .node_in_mask       (node_in_mask[i]),
      .busy_ways          (entry_busy_ways[i]),
      .ack_counted        (ack_counted[i]),
      .emptied_by_ack     (emptied_by_ack[i]),
      .emptied_at_send    (emptied_at_send[i]),
      .mask               (entry_mask[i]),
      .line               (entry_line[i]),
      .kind               (entry_kind[i]),
      .requester          (entry_requester[i]),
      .count              (entry_count[i]),
      .acks               (entry_acks[i])
    );
  end

  // lookup
  assign lookup_hit = |line_match;
  assign lookup_node_in_mask = |(line_match & node_in_mask);

  always_comb begin
    lookup_index = '0;
    busy_ways = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_index = lookup_index | (5'(i) & {5{line_match[i]}});
      busy_ways = busy_ways | entry_busy_ways[i];
    end
  end

  // free entries
  logic [5:0]       free_entries;
  logic [DEPTH-1:0] valid_next;
  logic [4:0]       lowest_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries <= 6'(DEPTH);
    end else begin
      free_entries <= free_entries - 6'(alloc_valid) + 6'(cmp_taken);
    end
  end

  assign free_count = free_entries;
  assign full = free_entries == '0;

  // The next allocation index sees this cycle's allocation and release, so that successive
  // allocations each find a free entry.
  assign valid_next = (valid | allocate) & ~free;

  always_comb begin
    lowest_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_next[i]) begin
        lowest_free = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_index <= '0;
    end else begin
      alloc_index <= lowest_free;
    end
  end

  // send queue in allocation order
  logic [4:0] send_queue [DEPTH];
  logic [4:0] send_head;
  logic [4:0] send_tail;
  logic [4:0] send_used;
  logic [4:0] send_index;
  logic       inv_load;

  assign send_index = send_queue[send_head];
  assign inv_load = (send_used != '0) & (!inv_valid | inv_ready);

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      send_queue[send_tail] <= alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_head <= '0;
      send_tail <= '0;
      send_used <= '0;
    end else begin
      if (inv_load) begin
        send_head <= send_head == 5'(DEPTH - 1) ? '0 : send_head + 5'd1;
      end
      if (alloc_valid) begin
        send_tail <= send_tail == 5'(DEPTH - 1) ? '0 : send_tail + 5'd1;
      end
      send_used <= send_used + 5'(alloc_valid) - 5'(inv_load);
    end
  end

  // multicast register
  logic [255:0] send_mask;
  logic [35:0]  send_line;
  logic [1:0]   send_kind;
  logic [7:0]   send_requester;
  logic [8:0]   send_count;
  logic         inv_clk;

  always_comb begin
    send_mask = '0;
    send_line = '0;
    send_kind = '0;
    send_requester = '0;
    send_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (send_index == 5'(i)) begin
        send_mask = send_mask | entry_mask[i];
        send_line = send_line | entry_line[i];
        send_kind = send_kind | entry_kind[i];
        send_requester = send_requester | entry_requester[i];
        send_count = send_count | entry_count[i];
      end
    end
  end

  thistle_clock_gate inv_gate (
    .clk         (clk),
    .enable      (inv_load),
    .test_enable (test_enable),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_data <= {send_count, send_requester, send_kind, send_index, send_line, slice, send_mask};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= (send_used != '0) | (inv_valid & !inv_ready);
    end
  end

  // An entry is marked sent a cycle after its handshake, which lines the mark up with the ack
  // decode: an ack that arrives in the handshake cycle is decoded in the next one and dropped.
  // The index is reset and loaded only on a handshake. Synthesis builds the completion
  // select as a mux on it, and an unknown index would otherwise reach cmp_valid in a
  // four-state simulation even while sent_valid_q is low.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid_q <= 1'b0;
      sent_index_q <= '0;
    end else begin
      sent_valid_q <= inv_valid & inv_ready;
      if (inv_valid & inv_ready) begin
        sent_index_q <= inv_data[300:296];
      end
    end
  end

  // dropped acks
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_dropped <= 1'b0;
    end else begin
      ack_dropped <= ack_valid_q & !(|ack_counted);
    end
  end

  // completion queue
  logic [4:0] cmp_queue [DEPTH];
  logic [4:0] cmp_head;
  logic [4:0] cmp_tail;
  logic [4:0] cmp_tail_next;
  logic [4:0] cmp_used;
  logic       push_ack;
  logic       push_send;
  logic       ack_first;
  logic [4:0] push_first;
  logic [4:0] push_second;
  logic [4:0] cmp_index;
  logic       cmp_load;

  assign push_ack = |emptied_by_ack;
  assign push_send = |emptied_at_send;
  assign ack_first = !push_send | (ack_index < sent_index_q);
  assign push_first = push_ack & ack_first ? ack_index : sent_index_q;
  assign push_second = ack_first ? sent_index_q : ack_index;
  assign cmp_tail_next = cmp_tail == 5'(DEPTH - 1) ? '0 : cmp_tail + 5'd1;

  always_ff @(posedge clk) begin
    if (push_ack | push_send) begin
      cmp_queue[cmp_tail] <= push_first;
    end
    if (push_ack & push_send) begin
      cmp_queue[cmp_tail_next] <= push_second;
    end
  end

  assign cmp_index = cmp_queue[cmp_head];
  assign cmp_load = (cmp_used != '0) & (!cmp_valid | cmp_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_head <= '0;
      cmp_tail <= '0;
      cmp_used <= '0;
    end else begin
      if (cmp_load) begin
        cmp_head <= cmp_head == 5'(DEPTH - 1) ? '0 : cmp_head + 5'd1;
      end
      if (push_ack & push_send) begin
        cmp_tail <= cmp_tail_next == 5'(DEPTH - 1) ? '0 : cmp_tail_next + 5'd1;
      end else if (push_ack | push_send) begin
        cmp_tail <= cmp_tail_next;
      end
      cmp_used <= cmp_used + 5'(push_ack) + 5'(push_send) - 5'(cmp_load);
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= (cmp_used != '0) | (cmp_valid & !cmp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_load) begin
      cmp_data <= {entry_acks[cmp_index], entry_kind[cmp_index], cmp_index};
    end
  end

endmodule
