// Self-checking top-level testbench of thistle_dir
`timescale 1ns / 1ps

module thistle_tb;
  import thistle_tb_pkg::*;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk runs at 2.222 ns with a phase that no clk edge shares. Since clk
  // runs at whole picoseconds (1.112 ns), the phase drifts by 1 ps a clk
  // cycle. With hclk_align set, one low phase is stretched so that hclk rises
  // hclk_phase_ns plus 1.111 ns after the next rising edge of clk.
  bit hclk_align = 0;
  real hclk_phase_ns = 0.0;

  initial begin
    #0.737;
    forever begin
      #1.111;
      hclk = ~hclk;
      if (!hclk && hclk_align) begin
        @(posedge clk);
        #(hclk_phase_ns);
        hclk_align = 0;
      end
    end
  end

  // ports
  logic req_valid = 1'b0;
  logic req_ready;
  logic [79:0] req_data = '0;
  logic rsp_valid;
  logic [47:0] rsp_data;
  logic inv_valid;
  logic inv_ready = 1'b0;
  logic [319:0] inv_data;
  logic ack_valid = 1'b0;
  logic [15:0] ack_data = '0;
  logic cmp_valid;
  logic cmp_ready = 1'b0;
  logic [15:0] cmp_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  thistle_dir dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .inv_valid (inv_valid),
    .inv_ready (inv_ready),
    .inv_data  (inv_data),
    .ack_valid (ack_valid),
    .ack_data  (ack_data),
    .cmp_valid (cmp_valid),
    .cmp_ready (cmp_ready),
    .cmp_data  (cmp_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  thistle_scoreboard sb;
  string test_name;
  int seed;
  int tb_errors = 0;

  function void tb_fail(string text);
    if (tb_errors == 0 && sb.errors == 0) $display("BENCH FAIL in %s: %s", test_name, text);
    tb_errors++;
    $error("%s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // request queue of the home agent
  typedef struct {
    bit [79:0] data;
    int id;
    longint not_before;
  } queued_t;

  queued_t request_queue [$];
  int next_id = 1;
  int current_id;
  bit [79:0] sent_data [int];
  bit resend_on_retry [int];
  bit [3:0] final_result [int];
  bit [47:0] final_response [int];
  longint final_edge [int];
  longint accept_edge [int];
  int retry_total [int];
  int resend_delay_max = 6;

  function int issue_data(bit [79:0] data, bit resend);
    queued_t entry;
    entry.data = data;
    entry.id = next_id;
    entry.not_before = 0;
    sent_data[next_id] = data;
    resend_on_retry[next_id] = resend;
    retry_total[next_id] = 0;
    request_queue.push_back(entry);
    next_id++;
    return entry.id;
  endfunction

  function int issue(bit [3:0] op, bit [7:0] node, bit [39:0] line, bit resend = 1'b1);
    return issue_data(pack_request(op, node, 16'(next_id), line), resend);
  endfunction

  // fabric: multicast and completion ready, acknowledgments
  typedef struct {
    longint due;
    bit [15:0] data;
  } ack_t;

  ack_t ack_queue [$];
  ack_t held_acks [$];
  ack_t forced_acks [$];
  int inv_ready_percent = 100;
  int cmp_ready_percent = 100;
  bit inv_ready_force_low = 0;
  bit cmp_ready_force_low = 0;
  int ack_delay_min = 1;
  int ack_delay_max = 12;
  bit hold_all_acks = 0;
  bit hold_line [bit [35:0]];
  bit same_cycle_ack_armed = 0;
  bit [7:0] same_cycle_ack_node;
  bit [2:0] same_cycle_ack_kind;
  longint last_multicast_edge;
  bit [319:0] last_multicast;
  bit [319:0] case_multicasts [$];
  int same_cycle_acks = 0;
  int ack_flood = 0;
  bit duplicate_acks = 0;

  function void queue_ack(bit [319:0] multicast, ack_t a);
    if (hold_all_acks || hold_line.exists(multicast[295:260])) held_acks.push_back(a);
    else ack_queue.push_back(a);
  endfunction

  // With duplicate_acks set, every destination acknowledges twice and one node
  // outside the mask acknowledges too; the extra ones must be dropped.
  function void schedule_acks(bit [319:0] multicast, longint at_edge);
    bit [2:0] kind;
    case (multicast[302:301])
      K_INVALIDATE: kind = 3'd0;
      K_INVALIDATE_WB: kind = 3'd1;
      K_FORWARD_SHARED: kind = 3'd2;
      default: kind = 3'd3;
    endcase
    for (int n = 0; n < 256; n++)
      if (multicast[n]) begin
        ack_t a;
        if (multicast[302:301] == K_INVALIDATE_WB) kind = 3'($urandom % 2);
        a.data = {kind, 8'(n), multicast[300:296]};
        a.due = at_edge + random_range(ack_delay_min, ack_delay_max);
        queue_ack(multicast, a);
        if (duplicate_acks) begin
          a.due = a.due + random_range(1, 30);
          queue_ack(multicast, a);
        end
      end
    if (duplicate_acks && multicast[255:0] != '1) begin
      ack_t a;
      bit [7:0] stranger;
      stranger = 8'($urandom);
      while (multicast[stranger]) stranger++;
      a.data = {kind, stranger, multicast[300:296]};
      a.due = at_edge + random_range(ack_delay_min, ack_delay_max);
      queue_ack(multicast, a);
    end
  endfunction

  function void release_acks();
    foreach (held_acks[k]) begin
      ack_t a;
      a = held_acks[k];
      a.due = cycle + random_range(ack_delay_min, ack_delay_max);
      ack_queue.push_back(a);
    end
    held_acks.delete();
  endfunction

  function automatic void release_line(bit [39:0] line);
    ack_t keep [$];
    hold_line.delete(line[39:4]);
    foreach (held_acks[k]) begin
      bit [4:0] p;
      p = held_acks[k].data[4:0];
      if (sb.pending[p].valid && sb.pending[p].line[39:4] == line[39:4]) begin
        ack_t a;
        a = held_acks[k];
        a.due = cycle + random_range(ack_delay_min, ack_delay_max);
        ack_queue.push_back(a);
      end else keep.push_back(held_acks[k]);
    end
    held_acks = keep;
  endfunction

  function void inject_ack(bit [4:0] pending, bit [7:0] node, bit [2:0] kind);
    ack_t a;
    a.due = 0;
    a.data = {kind, node, pending};
    forced_acks.push_back(a);
  endfunction

  // workload generation
  bit workload_on = 0;
  bit [39:0] working_set [$];
  bit [39:0] hot_set [$];
  int hot_percent = 15;
  int mix [7];
  int caching_nodes = 128;
  int generated_ops [7] = '{default: 0};

  function bit [7:0] random_caching_node();
    return 8'($urandom % caching_nodes);
  endfunction

  function bit [7:0] random_member(bit [255:0] set);
    int count;
    int pick;
    count = $countones(set);
    if (count == 0) return random_caching_node();
    pick = int'($urandom % count);
    for (int n = 0; n < 256; n++)
      if (set[n]) begin
        if (pick == 0) return 8'(n);
        pick--;
      end
    return 8'd0;
  endfunction

  function void generate_request();
    bit [39:0] line;
    bit hit;
    entry_t entry;
    int roll;
    int op;
    bit [7:0] node;
    bit [255:0] held;
    line = ($urandom % 100 < hot_percent && hot_set.size() != 0) ? hot_set[$urandom % hot_set.size()]
                                                                  : working_set[$urandom % working_set.size()];
    sb.lookup(line, hit, entry);
    held = hit ? sb.holders(entry) : '0;
    roll = int'($urandom % 100);
    op = 0;
    for (int k = 0; k < 7; k++) begin
      if (roll < mix[k]) begin
        op = k;
        break;
      end
      roll -= mix[k];
    end
    node = random_caching_node();
    case (op)
      OP_RDS, OP_RDO: if (hit && entry.state != ST_SC && node == entry.owner) node = 8'((node + 1) % caching_nodes);
      OP_UPG: if (hit) node = (entry.state == ST_EC || entry.state == ST_EM || entry.state == ST_SM) && $urandom % 2 ? entry.owner : random_member(held);
      OP_EVC: begin
        if (hit && entry.state == ST_EM) op = OP_WBE;
        else if (hit && entry.state == ST_EC) node = entry.owner;
        else if (hit && entry.format != FMT_COARSE) node = random_member(held & ~((entry.state == ST_SM) ? (256'(1) << entry.owner) : '0));
      end
      default: ;
    endcase
    if (op == OP_WBE) begin
      if (hit && entry.state != ST_SC) node = entry.owner;
      else op = OP_RDS;
    end
    if (op == OP_NCR || op == OP_WRI) node = 8'(240 + $urandom % 16);
    if ((op == OP_RDS || op == OP_RDO || op == OP_NCR) && hit && entry.state != ST_SC && node == entry.owner)
      node = 8'((node + 1) % caching_nodes);
    generated_ops[op]++;
    void'(issue(4'(op), node, line));
  endfunction

  // cycle step: outputs sampled and inputs driven at the falling edge, so
  // both are stable at the rising edge that follows
  longint cycle = 0;
  longint posedges = 0;
  longint hposedges = 0;
  bit checking = 0;
  bit last_req_handshake = 0;
  bit inv_valid_last = 0;
  bit inv_ready_last = 0;
  bit [319:0] inv_data_last;
  bit cmp_valid_last = 0;
  bit cmp_ready_last = 0;
  bit [15:0] cmp_data_last;
  longint reset_fall_posedge = -1;
  longint reset_rise_posedge = -1;
  bit core_quiet_check = 0;
  bit sweep_watch = 0;
  int sweep_length;
  longint sweep_end_cycle;
  bit core_busy = 1;
  // The slice takes requests until its synchronized reset acts, and these are lost.
  bit requests_in_reset = 0;

  always @(posedge clk) posedges++;
  always @(posedge hclk) hposedges++;

  // The AHB master leaves reset through two hclk flops, as AHB-Lite masters
  // do, so its first address phase is at the third rising edge after hresetn.
  logic [1:0] master_reset_sync = 2'b00;
  longint hresetn_rise_posedge = -1;
  longint ahb_address_posedge = -1;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) master_reset_sync <= 2'b00;
    else master_reset_sync <= {master_reset_sync[0], 1'b1};

  always @(posedge hresetn) hresetn_rise_posedge = hposedges;

  // Macro pins come from the macro models, and the synchronized core reset from
  // our own two flops on rst_n, as the interface describes the synchronizer.
  logic [15:0] directory_enable;
  logic [15:0] directory_write;
  logic [1:0] pool_enable;
  logic [1:0] pool_write;
  logic [1:0] core_reset_sync = 2'b00;
  logic core_reset_inside;

  always @(posedge clk) core_reset_sync <= {core_reset_sync[0], rst_n};
  assign core_reset_inside = test_mode ? !rst_n : !core_reset_sync[1];

  function void read_macro_pins();
    bit [MACROS-1:0] reported;
    directory_enable = macro_enable[15:0];
    directory_write = macro_write[15:0];
    pool_enable = macro_enable[17:16];
    pool_write = macro_write[17:16];
    // every model reports once at time 0, so one look is enough
    if (cycle != 10) return;
    reported = '0;
    foreach (macro_slot[name]) if (macro_slot[name] >= 0) reported[macro_slot[name]] = 1'b1;
    if (macro_strangers.size() != 0 || macro_slot.num() != MACROS || reported != '1)
      tb_fail($sformatf("%0d macro models report their pins, %0d of them under names that are no directory or pool macro (%s), expected one for each of the %0d macros",
                        macro_slot.num(), macro_strangers.size(), macro_strangers.size() != 0 ? macro_strangers[0] : "none", MACROS));
  endfunction

  typedef struct packed {
    bit request_taken;
    bit [15:0] directory_enable;
    bit [15:0] directory_write;
    bit [1:0] pool_enable;
    bit [1:0] pool_write;
  } macro_activity_t;

  bit watch_enables = 0;
  bit record_enables = 0;
  macro_activity_t activity [longint];
  int reset_cycles_seen = 0;
  longint first_reset_cycle;
  int resets_watched = 0;
  string watch_label = "";

  function automatic string macros_named(bit [15:0] directory_on, bit [15:0] directory_written, bit [1:0] pool_on, bit [1:0] pool_written);
    string names [$];
    string text;
    string access;
    for (int k = 0; k < 16; k++)
      if (directory_on[k]) begin
        if (directory_written[k]) access = "write";
        else access = "read";
        names.push_back($sformatf("directory bank %0d way %0d (%s)", k / 4, k % 4, access));
      end
    for (int k = 0; k < 2; k++)
      if (pool_on[k]) begin
        if (pool_written[k]) access = "write";
        else access = "read";
        names.push_back($sformatf("pool macro %0d (%s)", k, access));
      end
    if (names.size() == 0) return "no macro";
    text = names[0];
    for (int k = 1; k < names.size(); k++) text = {text, ", ", names[k]};
    return text;
  endfunction

  // sampled at the falling edge, so each value is the one that the next rising edge takes
  function void watch_macros();
    if (record_enables) activity[cycle] = '{1'b0, directory_enable, directory_write, pool_enable, pool_write};
    if (!watch_enables) return;
    if (core_reset_inside) begin
      if (reset_cycles_seen == 0) first_reset_cycle = cycle;
      reset_cycles_seen++;
      if (directory_enable != '0 || pool_enable != '0)
        tb_fail($sformatf("%s%s enabled in cycle %0d of the synchronized core reset", watch_label,
                          macros_named(directory_enable, directory_write, pool_enable, pool_write), reset_cycles_seen));
    end else if (reset_cycles_seen != 0) begin
      if (directory_enable != '1 || directory_write != '1 || pool_enable != '0)
        tb_fail($sformatf("%sfirst cycle after the synchronized core reset enables %s, where the sweep's first write to all 16 directory macros is due",
                          watch_label, macros_named(directory_enable, directory_write, pool_enable, pool_write)));
      reset_cycles_seen = 0;
      resets_watched++;
    end
  endfunction

  always @(negedge clk) step();

  function void step();
    bit ready;
    bit response_valid;
    bit [47:0] response;
    bit multicast_valid;
    bit [319:0] multicast;
    bit completion_valid;
    bit [15:0] completion;
    bit request_handshake;
    bit multicast_handshake;
    bit completion_handshake;
    int chosen;

    cycle++;
    read_macro_pins();
    watch_macros();
    ready = req_ready;
    response_valid = rsp_valid;
    response = rsp_data;
    multicast_valid = inv_valid;
    multicast = inv_data;
    completion_valid = cmp_valid;
    completion = cmp_data;

    // reset windows
    if (sb.trace && (core_quiet_check || sweep_watch) && posedges - reset_fall_posedge < 8)
      $display("trace reset: cycle %0d, %0d rising edges after rst_n fell, rst_n %0d req_ready %0d rsp %0d inv %0d cmp %0d",
               cycle, posedges - reset_fall_posedge, rst_n, ready, response_valid, multicast_valid, completion_valid);
    if (sweep_watch && rst_n && ready) begin
      sweep_watch = 0;
      core_busy = 0;
      sweep_length = int'(posedges - reset_rise_posedge);
      sweep_end_cycle = cycle;
      if (sweep_length < 256 || sweep_length > 260)
        tb_fail($sformatf("req_ready rose %0d cycles after rst_n rose, expected 256 to 260", sweep_length));
    end
    if (core_quiet_check && posedges - reset_fall_posedge >= 3) begin
      if (ready && (!rst_n || sweep_watch)) tb_fail("req_ready high 3 cycles after rst_n fell");
      if (response_valid || multicast_valid || completion_valid)
        tb_fail($sformatf("output valid during reset or sweep (rsp %0d inv %0d cmp %0d)", response_valid, multicast_valid, completion_valid));
    end

    if (workload_on)
      while (request_queue.size() < 3) generate_request();

    // request
    if (!rst_n && !requests_in_reset) begin
      req_valid = 1'b0;
    end else if (!(req_valid && !last_req_handshake)) begin
      chosen = -1;
      foreach (request_queue[k])
        if (request_queue[k].not_before <= cycle) begin
          chosen = k;
          break;
        end
      if (chosen >= 0) begin
        req_valid = 1'b1;
        req_data = request_queue[chosen].data;
        current_id = request_queue[chosen].id;
        request_queue.delete(chosen);
      end else begin
        req_valid = 1'b0;
      end
    end
    request_handshake = req_valid && ready && (rst_n || requests_in_reset);
    if (record_enables) activity[cycle].request_taken = request_handshake;

    // fabric readiness
    inv_ready = !inv_ready_force_low && ($urandom % 100 < inv_ready_percent);
    cmp_ready = !cmp_ready_force_low && ($urandom % 100 < cmp_ready_percent);
    multicast_handshake = multicast_valid && inv_ready;
    completion_handshake = completion_valid && cmp_ready;

    // acknowledgment for this edge
    ack_valid = 1'b0;
    if (!rst_n) begin
      ack_queue.delete();
      held_acks.delete();
      forced_acks.delete();
    end else if (multicast_handshake && same_cycle_ack_armed) begin
      ack_valid = 1'b1;
      ack_data = {same_cycle_ack_kind, same_cycle_ack_node, multicast[300:296]};
      same_cycle_ack_armed = 0;
      same_cycle_acks++;
    end else if (forced_acks.size() != 0) begin
      ack_valid = 1'b1;
      ack_data = forced_acks.pop_front().data;
    end else if (ack_flood != 0) begin
      ack_valid = 1'b1;
      ack_data = {3'd0, 8'd1, 5'd31};
      ack_flood--;
    end else begin
      chosen = -1;
      foreach (ack_queue[k])
        if (ack_queue[k].due <= cycle && (chosen < 0 || ack_queue[k].due < ack_queue[chosen].due)) chosen = k;
      if (chosen >= 0) begin
        ack_valid = 1'b1;
        ack_data = ack_queue[chosen].data;
        ack_queue.delete(chosen);
      end
    end

    // scoreboard
    if (checking) begin
      if (inv_valid_last && !inv_ready_last && (!multicast_valid || multicast != inv_data_last))
        tb_fail("multicast changed or withdrawn while inv_ready was low");
      if (cmp_valid_last && !cmp_ready_last && (!completion_valid || completion != cmp_data_last))
        tb_fail("completion changed or withdrawn while cmp_ready was low");
      sb.note_response(cycle, response_valid, response);
      if (multicast_handshake) sb.note_multicast(cycle, multicast);
      if (ack_valid) void'(sb.note_ack(cycle, ack_data));
      if (completion_handshake) sb.note_completion(cycle, completion);
      if (request_handshake) begin
        sb.note_request(cycle, req_data, current_id);
        accept_edge[current_id] = cycle;
        if (core_quiet_check) core_quiet_check = 0;
      end
      if (!sweep_watch) sb.note_ready(cycle, ready);
      sb.end_of_edge(cycle, multicast_valid, completion_valid);
    end
    if (multicast_handshake) begin
      last_multicast = multicast;
      last_multicast_edge = cycle;
      case_multicasts.push_back(multicast);
      schedule_acks(multicast, cycle);
    end
    inv_valid_last = multicast_valid;
    inv_ready_last = inv_ready;
    inv_data_last = multicast;
    cmp_valid_last = completion_valid;
    cmp_ready_last = cmp_ready;
    cmp_data_last = completion;

    // outcomes back to the home agent
    while (sb.outcomes.size() != 0) begin
      outcome_t o;
      o = sb.outcomes.pop_front();
      if (o.result == R_RETRY && resend_on_retry.exists(o.id) && resend_on_retry[o.id]) begin
        queued_t again;
        again.data = sent_data[o.id];
        again.id = o.id;
        again.not_before = cycle + random_range(1, resend_delay_max);
        request_queue.push_back(again);
        retry_total[o.id]++;
      end else begin
        final_result[o.id] = o.result;
        final_response[o.id] = o.response;
        final_edge[o.id] = cycle;
      end
    end
    last_req_handshake = request_handshake;
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_id(int id, int limit = 20000);
    int guard;
    guard = 0;
    while (!final_result.exists(id)) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        tb_fail($sformatf("request %0d (%s) got no final response in %0d cycles", id, opcode_name(sent_data[id][3:0]), limit));
        return;
      end
    end
  endtask

  task automatic request(bit [3:0] op, bit [7:0] node, bit [39:0] line, output bit [47:0] response);
    int id;
    id = issue(op, node, line);
    wait_id(id);
    response = final_response.exists(id) ? final_response[id] : '1;
  endtask

  task automatic expect_result(bit [3:0] op, bit [7:0] node, bit [39:0] line, bit [3:0] want, int acks = -1);
    bit [47:0] response;
    request(op, node, line, response);
    if (response[19:16] != want)
      tb_fail($sformatf("%s from %0d on %h: %s, the test expects %s", opcode_name(op), node, line,
                        result_name(response[19:16]), result_name(want)));
    else if (acks >= 0 && int'(response[36:28]) != acks)
      tb_fail($sformatf("%s from %0d on %h: %0d acks, the test expects %0d", opcode_name(op), node, line, response[36:28], acks));
  endtask

  task automatic wait_responses(int limit = 50000);
    int guard;
    guard = 0;
    while (request_queue.size() != 0 || req_valid || sb.in_flight.size() != 0 || sb.arrivals.size() != 0 || sb.blocked) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        tb_fail("requests still outstanding at the end of a wait");
        return;
      end
    end
  endtask

  task automatic settle(int limit = 50000);
    int guard;
    wait_responses(limit);
    guard = 0;
    while (!sb.idle() || ack_queue.size() != 0 || held_acks.size() != 0 || cmp_valid || inv_valid) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        tb_fail($sformatf("pending table not empty after %0d cycles (%0d valid, %0d unsent, %0d held acks)",
                          limit, sb.valid_count(), sb.send_order.size(), held_acks.size()));
        return;
      end
    end
  endtask

  // AHB-Lite master on the falling edge of hclk
  int ahb_transfers = 0;
  int ahb_errors_seen = 0;
  int ahb_wait_states_max = 0;

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                            output bit [31:0] read_data, output bit error, output bit completed);
    int waits;
    bit error_first;
    completed = 0;
    error = 0;
    read_data = '0;
    @(negedge hclk);
    waits = 0;
    while (!hreadyout || !master_reset_sync[1]) begin
      @(negedge hclk);
      waits++;
      if (waits > 500) begin
        tb_fail("hreadyout low with no transfer");
        return;
      end
    end
    ahb_address_posedge = hposedges + 1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    error_first = 0;
    while (!hreadyout) begin
      if (hresp) error_first = 1;
      @(negedge hclk);
      waits++;
      if (!hresetn) return;
      if (waits > 500) begin
        tb_fail($sformatf("AHB transfer to %h hangs", address));
        return;
      end
    end
    if (!hresetn) return;
    error = hresp;
    read_data = hrdata;
    completed = 1;
    ahb_transfers++;
    if (waits > ahb_wait_states_max) ahb_wait_states_max = waits;
    if (waits == 0) tb_fail($sformatf("AHB transfer to %h without a wait state", address));
    if (error && !error_first) tb_fail($sformatf("AHB ERROR to %h without its first cycle", address));
    if (error) ahb_errors_seen++;
  endtask

  // Incrementing burst: NONSEQ then SEQ beats, each address phase in the
  // data phase of the beat before it. With idle_selected set, the master then
  // keeps hsel high with IDLE transfers, which the slave must ignore.
  task automatic ahb_burst(input bit write, input bit [11:0] first, input bit [31:0] data [$], input bit idle_selected,
                           output bit [31:0] read_data [$], output bit errors [$]);
    int waits;
    read_data.delete();
    errors.delete();
    @(negedge hclk);
    waits = 0;
    while (!hreadyout || !master_reset_sync[1]) begin
      @(negedge hclk);
      waits++;
      if (waits > 500) begin
        tb_fail("hreadyout low with no transfer");
        return;
      end
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first;
    hwrite = write;
    hsize = 3'd2;
    foreach (data[k]) begin
      @(negedge hclk);
      hwdata = data[k];
      if (k + 1 < data.size()) begin
        htrans = 2'b11;
        haddr = first + 12'(4 * (k + 1));
      end else begin
        hsel = idle_selected;
        htrans = 2'b00;
        haddr = A_PRESENT0;
      end
      waits = 0;
      while (!hreadyout) begin
        @(negedge hclk);
        waits++;
        if (waits > 500) begin
          tb_fail($sformatf("AHB burst beat %0d to %h hangs", k, first + 12'(4 * k)));
          hsel = 1'b0;
          return;
        end
      end
      if (waits == 0) tb_fail($sformatf("AHB burst beat %0d without a wait state", k));
      read_data.push_back(hrdata);
      errors.push_back(hresp);
      ahb_transfers++;
    end
    if (idle_selected) begin
      hwrite = 1'b1;
      hwdata = 32'h0BAD_0BAD;
      for (int k = 0; k < 12; k++) begin
        @(negedge hclk);
        if (!hreadyout || hresp) tb_fail("IDLE transfer with hsel high not answered OKAY without a wait state");
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  function bit register_error_expected(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data);
    bit mapped;
    mapped = address <= A_DROPPED_ACKS || address >= A_PRESENT0 && address <= A_PRESENT0 + 28;
    if (size != 3'd2 || address[1:0] != 2'd0 || !mapped || core_busy) return 1;
    if (write && (address == A_STATUS || address == A_POOL || address == A_PARITY_WHERE)) return 1;
    if (write && address == A_CONTROL && sb.live && (data[0] != sb.hash || data[7:4] != sb.slice_id)) return 1;
    return 0;
  endfunction

  function void register_written(bit [11:0] address, bit [31:0] data);
    case (address)
      A_CONTROL: begin
        sb.hash = data[0];
        sb.slice_id = data[7:4];
        sb.inject_armed = data[8];
      end
      A_PARITY_ERRORS: begin
        sb.entry_parity_errors = 0;
        sb.request_parity_errors = 0;
      end
      A_DROPPED_ACKS: sb.dropped_acks = 0;
      default: if (address >= A_PRESENT0) sb.present[32*((address - A_PRESENT0) / 4) +: 32] = data;
    endcase
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    bit [31:0] unused;
    bit error;
    bit completed;
    bit expected;
    expected = register_error_expected(1'b1, address, size, data);
    ahb_access(1'b1, address, data, size, unused, error, completed);
    if (!completed) tb_fail($sformatf("AHB write to %h did not complete", address));
    else if (error != expected)
      tb_fail($sformatf("AHB write of %h to %h answered %s, expected %s", data, address, error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
    else if (!error) register_written(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit [2:0] size = 3'd2);
    bit error;
    bit completed;
    bit expected;
    expected = register_error_expected(1'b0, address, size, '0);
    ahb_access(1'b0, address, '0, size, data, error, completed);
    if (!completed) tb_fail($sformatf("AHB read of %h did not complete", address));
    else if (error != expected)
      tb_fail($sformatf("AHB read of %h answered %s, expected %s", address, error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(bit [11:0] address, string what = "");
    bit [31:0] data;
    bit [31:0] expected;
    reg_read(address, data);
    expected = sb.register_value(address);
    if (data != expected)
      tb_fail($sformatf("register %h reads %h, expected %h %s", address, data, expected, what));
  endtask

  task automatic check_all_registers(string what);
    check_register(A_CONTROL, what);
    check_register(A_STATUS, what);
    check_register(A_POOL, what);
    check_register(A_PARITY_ERRORS, what);
    check_register(A_PARITY_WHERE, what);
    check_register(A_DROPPED_ACKS, what);
    for (int k = 0; k < 8; k++) check_register(A_PRESENT0 + 12'(4 * k), what);
  endtask

  // resets
  task automatic start_core_reset();
    checking = 0;
    rst_n = 1'b0;
    reset_fall_posedge = posedges;
    core_quiet_check = 1;
    core_busy = 1;
  endtask

  task automatic end_core_reset();
    rst_n = 1'b1;
    req_valid = 1'b0;
    reset_rise_posedge = posedges;
    sweep_watch = 1;
    sb.reset_core();
    request_queue.delete();
    ack_queue.delete();
    held_acks.delete();
    forced_acks.delete();
    hold_line.delete();
    hold_all_acks = 0;
    inv_valid_last = 0;
    cmp_valid_last = 0;
  endtask

  task automatic core_reset(real length_ns);
    start_core_reset();
    #(length_ns);
    end_core_reset();
  endtask

  // requests may be presented during the sweep; checking resumes with it
  task automatic wait_sweep();
    int guard;
    guard = 0;
    checking = 1;
    while (sweep_watch) begin
      @(negedge clk);
      guard++;
      if (guard > 400) begin
        tb_fail("req_ready stays low after the sweep");
        sweep_watch = 0;
        return;
      end
    end
  endtask

  task automatic both_resets(real length_ns);
    hresetn = 1'b0;
    start_core_reset();
    #(length_ns);
    hresetn = 1'b1;
    end_core_reset();
  endtask

  // lines without the hash
  function bit [39:0] line_of(int tag, int set_index, int bank);
    return make_line(26'(tag), 8'(set_index), 2'(bank), sb.slice_id);
  endfunction

  // a line of pointers with the given sharers, starting from a miss
  task automatic make_shared(bit [39:0] line, bit [7:0] first, int count);
    expect_result(OP_RDS, first, line, R_DATA_EXCL);
    for (int k = 1; k < count; k++) begin
      bit [47:0] response;
      request(OP_RDS, 8'(first + k), line, response);
    end
  endtask

  // many spilled lines at once: every round goes to all lines back to back
  task automatic make_spilled_lines(bit [39:0] lines [$], bit [7:0] first, int sharers);
    for (int round = 0; round < sharers; round++) begin
      foreach (lines[k]) void'(issue(OP_RDS, 8'(first + round), lines[k]));
      wait_responses();
    end
  endtask

  // ---------------------------------------------------------------- tests

  // sustained hashed-address workload
  task automatic test_workload(int warmup, int window);
    bit [31:0] data;
    longint window_start;
    longint window_end;
    int served_start;
    int served_end;
    real rate;
    mix = '{45, 12, 6, 15, 8, 7, 7};
    reg_write(A_CONTROL, 32'h1);
    check_register(A_CONTROL);
    for (int k = 0; k < 2400; k++)
      working_set.push_back(make_line(26'($urandom), 8'($urandom), 2'($urandom), 4'd0));
    for (int k = 0; k < 96; k++)
      hot_set.push_back(make_line(26'($urandom), 8'($urandom), 2'($urandom), 4'd0));
    inv_ready_percent = 95;
    cmp_ready_percent = 95;
    ack_delay_min = 2;
    ack_delay_max = 24;
    workload_on = 1;
    wait_cycles(warmup);
    window_start = cycle;
    served_start = sb.served;
    wait_cycles(window);
    window_end = cycle;
    served_end = sb.served;
    workload_on = 0;
    settle();
    rate = real'(served_end - served_start) / real'(window_end - window_start);
    $display("workload mix: RDS 45%%, RDO 12%%, UPG 6%%, EVC 15%% (to WBE on modified lines), WBE 8%%, NCR 7%%, WRI 7%%; %0d lines, %0d%% on %0d hot lines, %0d caching nodes",
             working_set.size(), hot_percent, hot_set.size(), caching_nodes);
    $display("workload: issued RDS %0d RDO %0d UPG %0d WBE %0d EVC %0d NCR %0d WRI %0d", generated_ops[0], generated_ops[1],
             generated_ops[2], generated_ops[3], generated_ops[4], generated_ops[5], generated_ops[6]);
    $display("workload: pool writers %0d of %0d requests (%0.1f%%), RETRY %0.2f%%, window %0d cycles",
             sb.flagged, sb.requests, 100.0 * sb.flagged / sb.requests, 100.0 * sb.retries / sb.requests, window_end - window_start);
    $display("workload: pending entries in use at most %0d of %0d", sb.pending_peak, PEND_DEPTH);
    $display("FIGURE hashed_rate %0.3f", rate);
    $display("FIGURE response_latency_max %0d", sb.latency_max);
    if (rate < 0.75) tb_fail($sformatf("hashed rate %0.3f under 0.75", rate));
    check_register(A_POOL);
    check_register(A_DROPPED_ACKS);
  endtask

  // bank-alternating stream, same set in both banks, back to back
  task automatic test_bank_alternate();
    bit [39:0] lines [2][4];
    longint first_edge;
    longint last_edge;
    int ids [$];
    int total = 0;
    int bubbles;
    for (int round = 0; round < 12; round++) begin
      int set_index;
      set_index = 16 + round % 4;
      for (int bank = 0; bank < 2; bank++)
        for (int k = 0; k < 4; k++) lines[bank][k] = line_of(32'h100 + 16 * round + 4 * bank + k, set_index, bank + 2 * (round % 2));
      ids.delete();
      // misses, upgrades by the holders, write-backs, owned misses, upgrades right behind
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_RDS, 8'(10 + 4 * bank + k), lines[bank][k], 1'b0));
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_UPG, 8'(10 + 4 * bank + k), lines[bank][k], 1'b0));
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_WBE, 8'(10 + 4 * bank + k), lines[bank][k], 1'b0));
      for (int k = 0; k < 4; k++) begin
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_RDO, 8'(40 + 4 * bank + k), lines[bank][k], 1'b0));
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_UPG, 8'(40 + 4 * bank + k), lines[bank][k], 1'b0));
      end
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_NCR, 8'(250), lines[bank][k] ^ 40'h4000_0000, 1'b0));
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < 2; bank++) ids.push_back(issue(OP_WBE, 8'(40 + 4 * bank + k), lines[bank][k], 1'b0));
      wait_responses();
      first_edge = accept_edge[ids[0]];
      last_edge = accept_edge[ids[ids.size() - 1]];
      bubbles = int'(last_edge - first_edge) + 1 - ids.size();
      if (bubbles != 0) tb_fail($sformatf("round %0d: %0d requests took %0d cycles", round, ids.size(), last_edge - first_edge + 1));
      foreach (ids[k])
        if (final_result[ids[k]] == R_RETRY || final_result[ids[k]] == R_ERROR)
          tb_fail($sformatf("round %0d request %0d answered %s", round, k, result_name(final_result[ids[k]])));
      total += ids.size();
    end
    settle();
    $display("bank_alternate: %0d requests on alternating banks, same set in each bank back to back, %0d RETRY, served per cycle %0.3f",
             total, sb.retries, sb.retries == 0 ? 1.0 : 0.0);
  endtask

  // formats and their transitions, pool-writer runs, pool exhaustion and refill
  task automatic test_formats();
    bit [39:0] line;
    bit [39:0] spilled [$];
    bit [39:0] pool_lines [$];
    bit [47:0] response;
    bit [31:0] data;
    int ids [$];
    longint span;
    line = line_of(32'h321, 1, 0);

    // pointers to spilled, added-sharer slots, merge, back to pointers
    make_shared(line, 8'd10, 4);
    expect_result(OP_RDS, 8'd14, line, R_DATA_SHARED);
    check_register(A_POOL, "after the fifth sharer");
    for (int n = 15; n <= 19; n++) expect_result(OP_RDS, 8'(n), line, R_DATA_SHARED);
    for (int n = 19; n >= 14; n--) expect_result(OP_EVC, 8'(n), line, R_EVICT_OK);
    check_register(A_POOL, "after the line went back to pointers");
    expect_result(OP_RDS, 8'd30, line, R_DATA_SHARED);
    expect_result(OP_RDS, 8'd31, line, R_DATA_SHARED);
    expect_result(OP_RDO, 8'd40, line, R_DATA_MOD, 6);
    settle();
    check_register(A_POOL, "after the spilled line was invalidated");

    // runs of pool writers on alternating banks
    for (int k = 0; k < 8; k++) spilled.push_back(line_of(32'h400 + k, 2 + k / 4, k % 4));
    make_spilled_lines(spilled, 8'd20, 5);
    settle();
    ids.delete();
    for (int round = 0; round < 3; round++)
      foreach (spilled[k]) ids.push_back(issue(OP_RDS, 8'(60 + round), spilled[k], 1'b0));
    wait_responses();
    span = accept_edge[ids[ids.size() - 1]] - accept_edge[ids[0]] + 1;
    $display("formats: %0d pool writers back to back taken in %0d cycles", ids.size(), span);
    if (span < 2 * ids.size() - 4) tb_fail($sformatf("%0d pool writers taken in %0d cycles", ids.size(), span));
    ids.delete();
    foreach (spilled[k]) ids.push_back(issue(OP_EVC, 8'(61), spilled[k], 1'b0));
    foreach (spilled[k]) ids.push_back(issue(OP_EVC, 8'(20), spilled[k], 1'b0));
    wait_responses();
    span = accept_edge[ids[ids.size() - 1]] - accept_edge[ids[0]] + 1;
    if (span < 2 * ids.size() - 4) tb_fail($sformatf("%0d evictions on spilled lines taken in %0d cycles", ids.size(), span));
    settle();
    check_register(A_POOL, "after pool-writer runs");

    // pool exhaustion
    for (int k = 0; k < 256 - sb.pool_used; k++) pool_lines.push_back(line_of(32'h1000 + k, 64 + k / 4, k % 4));
    make_spilled_lines(pool_lines, 8'd100, 5);
    settle();
    check_register(A_POOL, "with the pool full");
    if (sb.pool_used != 256) tb_fail($sformatf("pool holds %0d vectors after filling", sb.pool_used));

    // coarse on a shared line, then coarse expansion on a read own
    line = line_of(32'h2000, 200, 0);
    make_shared(line, 8'd1, 4);
    expect_result(OP_RDS, 8'd9, line, R_DATA_SHARED);
    expect_result(OP_EVC, 8'd3, line, R_EVICT_OK);
    expect_result(OP_RDO, 8'd40, line, R_DATA_MOD, 16);
    settle();

    // an owned line made clean, a read right behind it, an upgrade on the coarse entry
    line = line_of(32'h2001, 200, 1);
    expect_result(OP_RDO, 8'd1, line, R_DATA_MOD);
    for (int n = 2; n <= 4; n++) begin
      expect_result(OP_RDS, 8'(n), line, R_DATA_OWNER);
      settle();
    end
    hold_line[line[39:4]] = 1;
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd5, line, 1'b0));
    ids.push_back(issue(OP_RDS, 8'd6, line, 1'b0));
    wait_responses();
    if (final_result[ids[0]] != R_DATA_OWNER || sb.pending[final_response[ids[0]][41:37]].kind != K_FORWARD_WB)
      tb_fail("owned line needing the coarse format not forwarded with write-back");
    if (final_result[ids[1]] != R_RETRY) tb_fail($sformatf("read behind the forward answered %s, expected RETRY", result_name(final_result[ids[1]])));
    release_line(line);
    settle();
    expect_result(OP_UPG, 8'd2, line, R_DATA_MOD, 7);
    settle();

    // a set of coarse lines and a victim among them
    for (int k = 0; k < 5; k++) begin
      line = line_of(32'h2100 + k, 201, 2);
      make_shared(line, 8'(8 * k + 1), 5);
      settle();
    end
    expect_result(OP_EVC, 8'd1, line_of(32'h2100, 201, 2), R_EVICT_OK);
    settle();

    // refill: invalidating spilled lines frees vectors, and a fifth sharer spills again
    for (int k = 0; k < 10; k++) expect_result(OP_RDO, 8'd200, pool_lines[k], R_DATA_MOD, 5);
    settle();
    check_register(A_POOL, "after ten vectors were freed");

    // A coarse entry stays coarse with vectors free, even for a flagged read
    // behind a read. One cycle behind a read that adds a group, or behind any
    // request for an eviction, the coarse line is retried. Within five cycles
    // behind a RETRY on the set a request may be retried as well, since the
    // retried read had found a group to add.
    line = line_of(32'h2101, 201, 2);
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd100, line, 1'b0));
    ids.push_back(issue(OP_RDS, 8'd101, line, 1'b0));
    ids.push_back(issue(OP_RDS, 8'd102, line, 1'b0));
    ids.push_back(issue(OP_EVC, 8'd9, line, 1'b0));
    wait_responses();
    settle();
    ids.push_back(issue(OP_RDS, 8'd103, line, 1'b0));
    ids.push_back(issue(OP_RDS, 8'd104, line, 1'b0));
    wait_responses();
    for (int k = 0; k < 6; k++) begin
      bit [3:0] want;
      longint gap;
      bit behind_retry;
      gap = k == 0 || k == 4 ? 100 : accept_edge[ids[k]] - accept_edge[ids[k - 1]];
      want = k == 3 ? R_EVICT_OK : R_DATA_SHARED;
      if (gap == 1 && (k == 1 || k == 3)) want = R_RETRY;
      behind_retry = 0;
      for (int j = 0; j < k; j++)
        if (final_result[ids[j]] == R_RETRY && accept_edge[ids[k]] - accept_edge[ids[j]] <= 5) behind_retry = 1;
      if (final_result[ids[k]] != want && !(final_result[ids[k]] == R_RETRY && behind_retry)) begin
        string before_text;
        before_text = "none in flight";
        if (k != 0 && k != 4)
          before_text = $sformatf("%s answered %s", opcode_name(sent_data[ids[k - 1]][3:0]), result_name(final_result[ids[k - 1]]));
        tb_fail($sformatf("%s from %0d on coarse line %h, %0d cycles behind the request before it (%s), answered %s, expected %s",
                          opcode_name(sent_data[ids[k]][3:0]), sent_data[ids[k]][11:4], line, gap, before_text,
                          result_name(final_result[ids[k]]), result_name(want)));
      end
      if (k == 1 && gap != 1) tb_fail($sformatf("coarse reads taken %0d cycles apart, wanted 1", gap));
    end
    check_register(A_POOL, "after reads on a coarse line with vectors free");

    // write-backs on a spilled shared line: a sharer leaves, a stranger gets ERROR
    line = line_of(32'h2200, 202, 3);
    make_shared(line, 8'd50, 5);
    settle();
    check_register(A_POOL, "after a new spilled line");
    expect_result(OP_WBE, 8'd60, line, R_ERROR);
    expect_result(OP_WBE, 8'd50, line, R_WB_OK);
    check_register(A_POOL, "after a write-back took a spilled line to four sharers");
    expect_result(OP_WRI, 8'd250, line, R_WRITE_OK, 4);
    settle();
    check_register(A_POOL);

    // spills back to back onto the last free vectors
    // After a core reset the pool is empty, so the k-th spill takes vector k. We fill the pool,
    // free vectors 160 to 162 and spill three lines in successive cycles, so that the free map
    // offers its second vector again while the first is still being allocated.
    #(0.3);
    core_reset(20.0);
    wait_sweep();
    pool_lines.delete();
    spilled.delete();
    for (int k = 0; k < 256; k++) pool_lines.push_back(line_of(32'h3000 + k, k / 4, k % 4));
    for (int k = 0; k < 3; k++) spilled.push_back(line_of(32'h3400 + k, 100, k));
    begin
      bit [39:0] four_sharers [$];
      four_sharers = {pool_lines, spilled};
      make_spilled_lines(four_sharers, 8'd1, 4);
    end
    settle();
    foreach (pool_lines[k]) expect_result(OP_RDS, 8'd5, pool_lines[k], R_DATA_SHARED);
    settle();
    check_register(A_POOL, "with the pool filled in order");
    for (int k = 160; k < 163; k++) expect_result(OP_RDO, 8'd9, pool_lines[k], R_DATA_MOD, 5);
    settle();
    check_register(A_POOL, "with vectors 160 to 162 free");
    ids.delete();
    foreach (spilled[k]) ids.push_back(issue(OP_RDS, 8'd5, spilled[k], 1'b0));
    wait_responses();
    if (accept_edge[ids[2]] - accept_edge[ids[0]] != 2)
      tb_fail($sformatf("three requests on three banks taken in %0d cycles, expected 3", accept_edge[ids[2]] - accept_edge[ids[0]] + 1));
    foreach (ids[k])
      if (final_result[ids[k]] != R_DATA_SHARED)
        tb_fail($sformatf("fifth sharer of line %h answered %s", spilled[k], result_name(final_result[ids[k]])));
    settle();
    check_register(A_POOL, "after three spills back to back onto the last three free vectors");
    foreach (spilled[k]) expect_result(OP_RDO, 8'd9, spilled[k], R_DATA_MOD, 5);
    settle();
    check_register(A_POOL, "after the three lines were invalidated");
    $display("formats: pointers, spilled, coarse, spilled back to pointers, %0d spills, %0d coarse encodings, %0d vectors freed, pool peak %0d",
             sb.spills, sb.coarse_made, sb.unspills, sb.pool_peak);
  endtask

  // victims of every format, and beside busy ways
  task automatic test_victims();
    bit [39:0] lines [$];
    bit [39:0] line;
    bit [47:0] response;
    int id;
    for (int k = 0; k < 9; k++) lines.push_back(line_of(32'h500 + k, 30, 2));
    expect_result(OP_RDS, 8'd1, lines[0], R_DATA_EXCL);
    expect_result(OP_RDO, 8'd2, lines[1], R_DATA_MOD);
    make_shared(lines[2], 8'd3, 3);
    expect_result(OP_RDO, 8'd6, lines[3], R_DATA_MOD);
    expect_result(OP_RDS, 8'd7, lines[3], R_DATA_OWNER);
    settle();
    for (int k = 4; k < 9; k++) begin
      expect_result(OP_RDS, 8'(20 + k), lines[k], R_DATA_EXCL, -1);
      settle();
    end

    // spilled victim: the other three ways busy
    lines.delete();
    for (int k = 0; k < 6; k++) lines.push_back(line_of(32'h600 + k, 31, 3));
    make_shared(lines[0], 8'd10, 6);
    for (int k = 1; k < 4; k++) expect_result(OP_RDS, 8'(30 + k), lines[k], R_DATA_EXCL);
    settle();
    check_register(A_POOL, "with a spilled line to be replaced");
    hold_all_acks = 1;
    for (int k = 1; k < 4; k++) expect_result(OP_RDO, 8'(40 + k), lines[k], R_DATA_AFTER, 1);
    request(OP_RDS, 8'd50, lines[4], response);
    if (!response[42] || response[36:28] != 6) tb_fail("spilled line beside three busy ways not taken as the victim");
    wait_cycles(20);
    if (last_multicast[295:256] != lines[0]) tb_fail($sformatf("victim multicast on %h, expected %h", last_multicast[295:256], lines[0]));

    // all four ways busy: RETRY until one completes
    id = issue(OP_RDS, 8'd51, lines[5], 1'b0);
    wait_id(id);
    if (final_result[id] != R_RETRY) tb_fail($sformatf("miss with four busy ways answered %s", result_name(final_result[id])));
    hold_all_acks = 0;
    release_acks();
    settle();
    check_register(A_POOL, "after the spilled victim");
    expect_result(OP_RDS, 8'd51, lines[5], R_DATA_EXCL);
    settle();

    // an invalid way is reused once its write-invalidate has completed
    lines.delete();
    for (int k = 0; k < 6; k++) lines.push_back(line_of(32'h680 + k, 33, 0));
    for (int k = 0; k < 4; k++) expect_result(OP_RDS, 8'(1 + k), lines[k], R_DATA_EXCL);
    expect_result(OP_WRI, 8'd250, lines[0], R_WRITE_OK, 1);
    settle();
    wait_cycles(20);
    request(OP_RDS, 8'd9, lines[4], response);
    if (response[19:16] != R_DATA_EXCL || response[42])
      tb_fail($sformatf("miss beside an idle invalid way answered %s with victim flag %0d", result_name(response[19:16]), response[42]));
    settle();

    // and beside an invalid way whose invalidation is still counting
    hold_all_acks = 1;
    expect_result(OP_WRI, 8'd250, lines[1], R_WRITE_OK, 1);
    request(OP_RDS, 8'd10, lines[5], response);
    hold_all_acks = 0;
    release_acks();
    settle();

    // a retried miss still claims its way for the miss right behind it
    lines.delete();
    for (int k = 0; k < 6; k++) lines.push_back(line_of(32'h690 + k, 34, 1));
    for (int k = 0; k < 3; k++) expect_result(OP_RDS, 8'(1 + k), lines[k], R_DATA_EXCL);
    expect_result(OP_RDO, 8'd4, lines[3], R_DATA_MOD);
    hold_line[lines[0][39:4]] = 1;
    expect_result(OP_WRI, 8'd250, lines[0], R_WRITE_OK, 1);
    expect_result(OP_WBE, 8'd4, lines[3], R_WB_OK);
    wait_cycles(12);
    begin
      int first;
      int second;
      first = issue(OP_RDS, 8'd5, lines[0], 1'b0);
      second = issue(OP_RDS, 8'd6, lines[4], 1'b0);
      wait_responses();
      if (final_result[first] != R_RETRY) tb_fail($sformatf("miss on a line under invalidation answered %s", result_name(final_result[first])));
      if (final_result[second] == R_RETRY && accept_edge[second] - accept_edge[first] <= 5)
        $display("victims: miss one cycle behind a retried miss on its set answered RETRY");
      else if (final_result[second] != R_DATA_EXCL || !final_response[second][42])
        tb_fail($sformatf("miss behind a retried miss answered %s with victim flag %0d, though the invalid way is claimed",
                          result_name(final_result[second]), final_response[second][42]));
    end
    release_line(lines[0]);
    settle();

    // victims in a set whose ways keep turning busy
    lines.delete();
    for (int k = 0; k < 12; k++) lines.push_back(line_of(32'h700 + k, 32, 1));
    for (int k = 0; k < 12; k++) begin
      void'(issue(OP_RDO, 8'(60 + k), lines[k]));
      void'(issue(OP_RDS, 8'(80 + k), lines[k]));
    end
    wait_responses();
    settle();

    // victim pointer of each bank
    // With every way valid and none busy, a miss takes the way that its bank's pointer names, and
    // only a response with the victim flag on that bank moves the pointer, so the pointer is the
    // count of those since the core reset.
    begin
      int bank_order [10] = '{3, 0, 3, 1, 1, 2, 2, 3, 0, 1};
      int fresh [4] = '{default: 0};
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 4; k++) expect_result(OP_RDS, 8'(1 + k), line_of(32'h800 + 16 * b + k, 40, b), R_DATA_EXCL);
      settle();
      foreach (bank_order[i]) begin
        int b;
        int way;
        bit [39:0] resident [4];
        int expected;
        b = bank_order[i];
        for (int w = 0; w < 4; w++) resident[w] = sb.directory[b][40][w].line;
        expected = sb.pointer_settled(2'(b));
        request(OP_RDS, 8'(20 + i), line_of(32'h880 + 16 * b + fresh[b], 40, b), response);
        fresh[b]++;
        settle();
        way = -1;
        for (int w = 0; w < 4; w++) if (resident[w] == last_multicast[295:256]) way = w;
        if (response[19:16] != R_DATA_EXCL || !response[42] || way < 0) begin
          tb_fail($sformatf("miss in full set 40 of bank %0d answered %s with victim flag %0d and victim line %h",
                            b, result_name(response[19:16]), response[42], last_multicast[295:256]));
          continue;
        end
        if (way != expected)
          tb_fail($sformatf("victim of bank %0d taken from way %0d, the bank's victim pointer names way %0d", b, way, expected));
      end
    end
    $display("victims: %0d victims checked, %0d RETRY", sb.victims, sb.retries);
  endtask

  // full pending table and full write buffer
  task automatic test_retry_full();
    bit [39:0] lines [$];
    bit [31:0] data;
    int ids [$];
    int id;
    int earlier;
    for (int k = 0; k < PEND_DEPTH + 2; k++) lines.push_back(line_of(32'h800 + k, 40 + k / 4, k % 4));
    foreach (lines[k]) void'(issue(OP_RDS, 8'd1, lines[k]));
    wait_responses();
    hold_all_acks = 1;
    for (int k = 0; k < PEND_DEPTH; k++) ids.push_back(issue(OP_RDS, 8'd2, lines[k]));
    wait_responses();
    wait_cycles(10);
    check_register(A_STATUS, "with the pending table full");
    id = issue(OP_RDS, 8'd2, lines[PEND_DEPTH], 1'b0);
    wait_id(id);
    if (final_result[id] != R_RETRY) tb_fail($sformatf("forward with the pending table full answered %s", result_name(final_result[id])));
    expect_result(OP_RDS, 8'd3, line_of(32'h900, 60, 0), R_DATA_EXCL);
    expect_result(OP_NCR, 8'd250, line_of(32'h901, 60, 1), R_NC_DATA);
    hold_all_acks = 0;
    release_acks();
    settle();
    check_register(A_STATUS, "after the pending table drained");
    expect_result(OP_RDS, 8'd2, lines[PEND_DEPTH], R_DATA_OWNER);
    settle();

    // one bank read every cycle fills its write buffer
    earlier = sb.retries;
    ids.delete();
    for (int k = 0; k < 40; k++) ids.push_back(issue(OP_RDS, 8'd5, line_of(32'hA00 + k, 100 + k, 0)));
    wait_responses();
    foreach (ids[k])
      if (!final_result.exists(ids[k]) || final_result[ids[k]] != R_DATA_EXCL) tb_fail($sformatf("single-bank request %0d not served", k));
    if (sb.retries == earlier) tb_fail("40 reads of one bank back to back never answered RETRY");
    $display("retry_full: pending table full answered RETRY, %0d RETRY in a 40-request single-bank stream, most retries of one request %0d",
             sb.retries - earlier, max_retries(ids));
    settle();

    // Writes to one set follow each other through a bank that is read every
    // cycle, so they meet in its write buffer: two ways of one set, a forward
    // that rewrites the same way, and reads of the set while both are buffered.
    for (int bank = 0; bank < 4; bank++) begin
      bit [39:0] pair_lines [$];
      for (int k = 0; k < 18; k++) begin
        bit [39:0] first;
        bit [39:0] second;
        first = line_of(32'h1A00 + 64 * bank + 2 * k, 180 + k, bank);
        second = line_of(32'h1A01 + 64 * bank + 2 * k, 180 + k, bank);
        pair_lines.push_back(first);
        pair_lines.push_back(second);
        void'(issue(OP_RDS, 8'd1, first));
        if (k % 3 == 1) void'(issue(OP_RDS, 8'd2, first));
        else void'(issue(OP_RDO, 8'd2, second));
        if (k % 3 == 2) void'(issue(OP_NCR, 8'd250, first));
      end
      wait_responses();
      settle();
      foreach (pair_lines[k]) void'(issue(OP_RDS, 8'd3, pair_lines[k]));
      wait_responses();
      settle();
    end

    // pool holes: free vectors at chosen places of a full pool, then spill
    // one line more than there are holes, back to back
    begin
      bit [39:0] pool_lines [$];
      int next_line;
      for (int k = 0; k < 256; k++) pool_lines.push_back(line_of(32'h2400 + k, 64 + k / 4, k % 4));
      make_spilled_lines(pool_lines, 8'd100, 5);
      settle();
      if (sb.pool_used != 256) tb_fail($sformatf("pool holds %0d vectors after filling", sb.pool_used));
      next_line = 0;
      for (int pattern = 0; pattern < 7; pattern++) begin
        bit [39:0] fresh [$];
        int holes [$];
        case (pattern)
          0: holes = '{100, 245};
          1: holes = '{50, 162, 170};
          2: holes = '{230};
          3: holes = '{0};
          4: holes = '{255};
          5: holes = '{127, 128, 129};
          default: holes = '{16, 33, 190, 191, 200, 224};
        endcase
        foreach (holes[j]) void'(issue(OP_EVC, 8'd100, pool_lines[holes[j]]));
        wait_responses();
        settle();
        check_register(A_POOL, "with holes in the pool");
        for (int j = 0; j <= holes.size(); j++) begin
          fresh.push_back(line_of(32'h2600 + next_line, 140 + next_line / 4, next_line % 4));
          next_line++;
        end
        for (int round = 0; round < 4; round++) begin
          foreach (fresh[j]) void'(issue(OP_RDS, 8'(30 + round), fresh[j]));
          wait_responses();
          settle();
        end
        foreach (fresh[j]) void'(issue(OP_RDS, 8'd34, fresh[j]));
        wait_responses();
        settle();
        check_register(A_POOL, "after spilling into the holes");
        foreach (fresh[j]) pool_lines.push_back(fresh[j]);
      end
      foreach (pool_lines[k]) void'(issue(OP_WRI, 8'd250, pool_lines[k]));
      wait_responses();
      settle();
      check_register(A_POOL, "after every spilled line was invalidated");
      $display("retry_full: 7 pool-hole patterns refilled, every spilled line invalidated with its own sharers");
    end
  endtask

  function automatic int max_retries(int ids [$]);
    int most = 0;
    foreach (ids[k]) if (retry_total[ids[k]] > most) most = retry_total[ids[k]];
    return most;
  endfunction

  // coarse lines with absent nodes
  task automatic test_absent_nodes();
    bit [39:0] pool_lines [$];
    bit [39:0] line;
    bit [47:0] response;
    for (int k = 0; k < 256; k++) pool_lines.push_back(line_of(32'h1000 + k, 64 + k / 4, k % 4));
    make_spilled_lines(pool_lines, 8'd100, 5);
    settle();
    check_register(A_POOL, "with the pool full");

    // a system of 100 agents
    reg_write(A_PRESENT0 + 12'd12, 32'h0000_000F);
    for (int k = 4; k < 8; k++) reg_write(A_PRESENT0 + 12'(4 * k), 32'h0);
    check_all_registers("with nodes 100 to 255 absent");

    // groups 0, 2, 5, 8 and 12: group 12 holds only 96 to 99
    line = line_of(32'h3000, 210, 0);
    make_shared(line, 8'd1, 1);
    expect_result(OP_RDS, 8'd17, line, R_DATA_OWNER);
    settle();
    expect_result(OP_RDS, 8'd40, line, R_DATA_SHARED);
    expect_result(OP_RDS, 8'd64, line, R_DATA_SHARED);
    expect_result(OP_RDS, 8'd97, line, R_DATA_SHARED);
    expect_result(OP_RDO, 8'd30, line, R_DATA_MOD, 36);
    settle();

    // the requester inside a coarse group is left out, and a write-back leaves the groups as they are
    line = line_of(32'h3001, 210, 1);
    make_shared(line, 8'd8, 5);
    settle();
    expect_result(OP_WBE, 8'd10, line, R_WB_OK);
    expect_result(OP_WBE, 8'd40, line, R_ERROR);
    expect_result(OP_RDO, 8'd9, line, R_DATA_MOD, 7);
    settle();

    // a coarse victim whose groups hold only absent nodes is replaced without a multicast
    begin
      bit [39:0] quiet;
      bit [39:0] others [3];
      bit [39:0] incoming;
      int multicasts_before;
      quiet = line_of(32'h3100, 212, 0);
      make_shared(quiet, 8'd104, 5);
      settle();
      for (int k = 0; k < 3; k++) begin
        others[k] = line_of(32'h3101 + k, 212, 0);
        expect_result(OP_RDS, 8'd1, others[k], R_DATA_EXCL);
        hold_line[others[k][39:4]] = 1;
        expect_result(OP_RDO, 8'd2, others[k], R_DATA_AFTER, 1);
      end
      wait_cycles(20);
      multicasts_before = sb.multicasts;
      incoming = line_of(32'h3104, 212, 0);
      request(OP_RDS, 8'd3, incoming, response);
      if (response[19:16] != R_DATA_EXCL || response[42] || response[36:28] != 0)
        tb_fail($sformatf("miss whose only victim has no present holder: %s, victim %0d, acks %0d", result_name(response[19:16]),
                          response[42], response[36:28]));
      wait_cycles(20);
      if (sb.multicasts != multicasts_before) tb_fail("a victim with no destinations sent a multicast");
      for (int k = 0; k < 3; k++) release_line(others[k]);
      settle();
    end

    // a coarse group whose nodes left after they were recorded
    line = line_of(32'h3002, 210, 2);
    make_shared(line, 8'd0, 4);
    expect_result(OP_RDS, 8'd9, line, R_DATA_SHARED);
    settle();
    reg_write(A_PRESENT0, 32'hFFFF_00FF);
    expect_result(OP_WRI, 8'd99, line, R_WRITE_OK, 8);
    settle();
    line = line_of(32'h3003, 210, 3);
    make_shared(line, 8'd0, 4);
    expect_result(OP_RDS, 8'd4, line, R_DATA_SHARED);
    settle();
    reg_write(A_PRESENT0, 32'hFFFF_FF00);
    expect_result(OP_RDO, 8'd20, line, R_DATA_MOD, 0);
    settle();

    // all nodes present again
    for (int k = 0; k < 8; k++) reg_write(A_PRESENT0 + 12'(4 * k), 32'hFFFF_FFFF);
    line = line_of(32'h3004, 211, 0);
    make_shared(line, 8'd200, 5);
    settle();
    expect_result(OP_RDO, 8'd1, line, R_DATA_MOD, 8);
    settle();
    // coarse lines of all 32 groups counted under random present-node masks
    for (int trial = 0; trial < 16; trial++) begin
      bit [7:0] reader;
      line = line_of(32'h3200 + trial, 220 + trial / 4, trial % 4);
      make_shared(line, 8'(trial % 8), 2);
      settle();
      for (int g = 1; g < 32; g++) begin
        bit [47:0] response;
        request(OP_RDS, 8'(8 * g + (trial + g) % 8), line, response);
      end
      settle();
      for (int k = 0; k < 8; k++) begin
        bit [31:0] mask;
        case (trial % 4)
          0: mask = $urandom;
          1: mask = $urandom & $urandom;
          2: mask = $urandom | $urandom;
          default: mask = $urandom | $urandom | $urandom;
        endcase
        reg_write(A_PRESENT0 + 12'(4 * k), mask);
      end
      reader = 8'($urandom);
      if (trial % 2 == 0) expect_result(OP_RDO, reader, line, R_DATA_MOD);
      else expect_result(OP_WRI, 8'd250, line, R_WRITE_OK);
      settle();
      for (int k = 0; k < 8; k++) reg_write(A_PRESENT0 + 12'(4 * k), 32'hFFFF_FFFF);
    end
    check_all_registers("after the absent-node checks");
    $display("absent_nodes: coarse expansions under a partial present-node mask checked, %0d multicasts, %0d acks", sb.multicasts, sb.acks_counted);
  endtask

  // acknowledgment errors and long backpressure
  task automatic test_ack_errors();
    bit [39:0] line;
    bit [47:0] response;
    int id;
    int p;
    int dropped_expected;
    line = line_of(32'hB00, 50, 0);
    expect_result(OP_RDS, 8'd1, line, R_DATA_EXCL);
    hold_line[line[39:4]] = 1;
    inv_ready_force_low = 1;
    request(OP_RDO, 8'd2, line, response);
    p = response[41:37];
    wait_cycles(5);

    // early, out of range and to an idle entry
    inject_ack(5'(p), 8'd1, 3'd1);
    inject_ack(5'd24, 8'd1, 3'd0);
    inject_ack(5'd31, 8'd1, 3'd0);
    inject_ack(5'((p + 1) % PEND_DEPTH), 8'd1, 3'd0);
    wait_cycles(200);
    if (!inv_valid) tb_fail("multicast not offered under backpressure");

    // an ack in the handshake cycle itself
    same_cycle_ack_armed = 1;
    same_cycle_ack_node = 8'd1;
    same_cycle_ack_kind = 3'd1;
    inv_ready_force_low = 0;
    wait_cycles(5);
    if (same_cycle_acks != 1) tb_fail("ack in the multicast handshake cycle not sent");

    // wrong kind, node not in the mask, illegal kind, then the real one
    cmp_ready_force_low = 1;
    inject_ack(5'(p), 8'd1, 3'd2);
    inject_ack(5'(p), 8'd3, 3'd0);
    inject_ack(5'(p), 8'd1, 3'd5);
    inject_ack(5'(p), 8'd1, 3'd0);
    wait_cycles(10);
    inject_ack(5'(p), 8'd1, 3'd0);
    hold_line.delete();
    held_acks.delete();
    wait_cycles(200);
    if (!cmp_valid) tb_fail("completion not offered under backpressure");
    cmp_ready_force_low = 0;
    wait_cycles(5);
    inject_ack(5'(p), 8'd1, 3'd0);
    settle();
    check_register(A_DROPPED_ACKS, "after the ack errors");

    // traffic under long backpressure on both outputs
    for (int k = 0; k < 40; k++) begin
      bit [39:0] other;
      other = line_of(32'hC00 + k, 60 + k / 4, k % 4);
      void'(issue(OP_RDS, 8'd10, other));
      void'(issue(OP_RDS, 8'd11, other));
    end
    inv_ready_force_low = 1;
    wait_cycles(300);
    inv_ready_force_low = 0;
    cmp_ready_force_low = 1;
    wait_cycles(300);
    cmp_ready_force_low = 0;
    settle();
    $display("ack_errors: %0d dropped acks predicted and read back, %0d counted, %0d completions", sb.dropped_acks, sb.acks_counted, sb.completions);

    // the dropped-ack counter stops at all ones
    ack_flood = 65540 - sb.dropped_acks;
    while (ack_flood != 0) wait_cycles(1000);
    wait_cycles(10);
    check_register(A_DROPPED_ACKS, "after more than 65535 dropped acknowledgments");
    if (sb.dropped_acks != 16'hFFFF) tb_fail("dropped-ack count of the bench did not reach all ones");
    reg_write(A_DROPPED_ACKS, 32'h0);
    check_register(A_DROPPED_ACKS, "after a clearing write");

    // every pending entry counting all 256 nodes, with duplicate and stray acks
    for (int trial = 0; trial < 2; trial++) begin
      bit [39:0] full_lines [$];
      int ids [$];
      for (int k = 0; k < PEND_DEPTH; k++) full_lines.push_back(line_of(32'hC80 + 32 * trial + k, 150 + k / 4, k % 4));
      for (int round = 0; round < 2; round++) begin
        foreach (full_lines[k]) void'(issue(OP_RDS, 8'(round + 7 * k), full_lines[k]));
        wait_responses();
        settle();
      end
      for (int round = 2; round < 256; round++) begin
        foreach (full_lines[k]) void'(issue(OP_RDS, 8'(round + 7 * k), full_lines[k]));
        if (round % 16 == 15) wait_responses();
      end
      settle();
      check_register(A_POOL, "with lines of 256 sharers");
      duplicate_acks = 1;
      hold_all_acks = 1;
      foreach (full_lines[k]) ids.push_back(issue(OP_WRI, 8'd250, full_lines[k]));
      wait_responses();
      foreach (ids[k])
        if (final_result[ids[k]] != R_WRITE_OK || final_response[ids[k]][36:28] != 256)
          tb_fail($sformatf("write-invalidate of a line of 256 sharers answered %s with %0d acks", result_name(final_result[ids[k]]),
                            final_response[ids[k]][36:28]));
      wait_cycles(40);
      if (sb.valid_count() != PEND_DEPTH) tb_fail($sformatf("%0d of %0d pending entries hold the 256-node invalidations", sb.valid_count(), PEND_DEPTH));
      hold_all_acks = 0;
      release_acks();
      settle(80000);
      duplicate_acks = 0;
      check_register(A_DROPPED_ACKS, "after duplicate acks on every entry");
      check_register(A_POOL, "after the lines of 256 sharers were invalidated");
      $display("ack_errors: every pending entry counted 256 acks, %0d duplicate and stray acks dropped", sb.dropped_acks);
    end
  endtask

  // registers, illegal accesses, parity
  task automatic test_registers();
    bit [31:0] data;
    bit error;
    bit completed;
    bit [39:0] line;
    bit [79:0] raw;
    int id;
    check_all_registers("at reset");
    for (int k = 0; k < 8; k++) reg_write(A_PRESENT0 + 12'(4 * k), 32'hA5A5_0000 | 32'(k));
    check_all_registers("after present-mask writes");
    for (int k = 0; k < 8; k++) reg_write(A_PRESENT0 + 12'(4 * k), 32'hFFFF_FFFF);

    // incrementing bursts over the present-node mask, then IDLE with hsel high
    begin
      bit [31:0] values [$];
      bit [31:0] read_back [$];
      bit errors [$];
      for (int k = 0; k < 8; k++) values.push_back($urandom);
      ahb_burst(1'b1, A_PRESENT0, values, 1'b1, read_back, errors);
      foreach (errors[k])
        if (errors[k]) tb_fail($sformatf("burst write beat %0d answered ERROR", k));
        else register_written(A_PRESENT0 + 12'(4 * k), values[k]);
      check_all_registers("after a burst write and IDLE transfers");
      values.delete();
      for (int k = 0; k < 6; k++) values.push_back('0);
      ahb_burst(1'b0, A_PRESENT0 + 12'd8, values, 1'b1, read_back, errors);
      foreach (errors[k])
        if (errors[k] || read_back[k] != sb.register_value(A_PRESENT0 + 12'(8 + 4 * k)))
          tb_fail($sformatf("burst read beat %0d gave %h (%s), expected %h", k, read_back[k], errors[k] ? "ERROR" : "OKAY",
                            sb.register_value(A_PRESENT0 + 12'(8 + 4 * k))));
      check_all_registers("after a burst read");
      for (int k = 0; k < 8; k++) reg_write(A_PRESENT0 + 12'(4 * k), 32'hFFFF_FFFF);
    end

    // illegal accesses
    reg_read(12'h018, data);
    reg_read(12'h01C, data);
    reg_read(12'h040, data);
    reg_read(12'hFFC, data);
    reg_read(12'h002, data);
    reg_read(A_CONTROL, data, 3'd1);
    reg_read(A_CONTROL, data, 3'd0);
    reg_write(A_PRESENT0, 32'h0, 3'd0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_POOL, 32'hFFFF_FFFF);
    reg_write(A_PARITY_WHERE, 32'hFFFF_FFFF);
    reg_write(12'h024 + 12'd1, 32'h0);
    check_all_registers("after illegal accesses");

    // hash and slice before the first request
    reg_write(A_CONTROL, 32'h31);
    check_register(A_CONTROL);
    line = make_line(26'h12345, 8'd7, 2'd1, 4'd3);
    expect_result(OP_RDS, 8'd1, line, R_DATA_EXCL);
    expect_result(OP_RDS, 8'd2, make_line(26'h12345, 8'd7, 2'd1, 4'd0), R_ERROR);
    check_register(A_STATUS, "after the first request");

    // mid-traffic writes of hash or slice
    for (int k = 0; k < 30; k++) void'(issue(OP_RDS, 8'(10 + k), make_line(26'(32'h200 + k), 8'(k), 2'(k), 4'd3)));
    reg_write(A_CONTROL, 32'h30);
    reg_write(A_CONTROL, 32'h21);
    check_register(A_CONTROL, "after refused writes");
    settle();

    // request parity errors and illegal opcodes
    for (int bit_index = 0; bit_index < 80; bit_index += 7) begin
      raw = pack_request(OP_RDS, 8'd3, 16'(next_id), line);
      raw[bit_index] = ~raw[bit_index];
      id = issue_data(raw, 1'b0);
      wait_id(id);
      if (final_result[id] != R_ERROR) tb_fail($sformatf("request with bit %0d flipped answered %s", bit_index, result_name(final_result[id])));
    end
    for (int op = 7; op < 16; op++) expect_result(4'(op), 8'd3, line, R_ERROR);
    check_register(A_PARITY_ERRORS, "after request parity errors");

    // entry parity injection
    reg_write(A_CONTROL, 32'h131);
    line = make_line(26'h777, 8'd90, 2'd2, 4'd3);
    expect_result(OP_RDS, 8'd4, line, R_DATA_EXCL);
    check_register(A_CONTROL, "after the injected write");
    expect_result(OP_RDS, 8'd5, line, R_ERROR);
    expect_result(OP_RDS, 8'd6, make_line(26'hB77, 8'd90, 2'd2, 4'd3), R_ERROR);
    check_register(A_PARITY_ERRORS, "after entry parity errors");
    check_register(A_PARITY_WHERE, "after entry parity errors");
    reg_write(A_PARITY_ERRORS, 32'h0);
    check_register(A_PARITY_ERRORS, "after a clearing write");
    check_register(A_PARITY_WHERE, "after a clearing write");
    settle();
    check_all_registers("at the end");
    $display("registers: %0d AHB transfers, %0d ERROR responses, longest data phase %0d wait states", ahb_transfers, ahb_errors_seen, ahb_wait_states_max);
  endtask

  // resets in mid-traffic, alone and together
  task automatic test_resets();
    bit [39:0] lines [$];
    bit [39:0] former [$];
    bit [31:0] data;
    bit error;
    bit completed;
    int id;
    real length;
    for (int k = 0; k < 12; k++) lines.push_back(line_of(32'hD00 + k, 70 + k / 4, k % 4));
    make_spilled_lines(lines, 8'd20, 6);
    for (int k = 0; k < 16; k++) lines.push_back(line_of(32'hD80 + k, 70, 0));
    settle();
    check_register(A_POOL, "before the reset");

    // core reset alone in traffic, and a request waiting for the first cycle after the sweep
    mix = '{45, 12, 6, 15, 8, 7, 7};
    working_set = lines;
    hot_set.delete();
    workload_on = 1;
    wait_cycles(137);
    workload_on = 0;
    #(0.3);
    core_reset(20.0);
    void'(issue(OP_RDS, 8'd99, lines[0]));
    fork
      begin
        bit [31:0] d;
        bit e;
        bit c;
        wait_cycles(20);
        ahb_access(1'b0, A_CONTROL, '0, 3'd2, d, e, c);
        if (!c || !e) tb_fail("AHB read during the sweep not answered ERROR");
      end
    join_none
    wait_sweep();
    wait_responses();
    id = next_id - 1;
    if (final_result[id] != R_DATA_EXCL || final_response[id][42]) tb_fail("first request after the sweep not served as a miss");
    if (accept_edge[id] != sweep_end_cycle) tb_fail($sformatf("request waiting through the sweep taken at cycle %0d, the first ready cycle was %0d", accept_edge[id], sweep_end_cycle));
    check_all_registers("after the core reset");
    foreach (lines[k]) if (k > 0 && k < 12) void'(issue(OP_RDO, 8'd98, lines[k]));
    wait_responses();
    foreach (lines[k])
      if (k > 0 && k < 12 && final_result[next_id - 12 + k] != R_DATA_MOD) tb_fail($sformatf("stale entry for line %h after the core reset", lines[k]));
    settle();
    $display("resets: core reset alone in traffic, sweep of %0d cycles, directory and free map empty after it", sweep_length);

    // AHB reset alone in traffic
    working_set = lines;
    workload_on = 1;
    wait_cycles(100);
    #(0.5);
    hresetn = 1'b0;
    begin
      longint fall;
      fall = hposedges;
      while (!hreadyout) @(negedge hclk);
      if (hposedges - fall > 4) tb_fail($sformatf("hreadyout high %0d hclk cycles after hresetn fell", hposedges - fall));
    end
    #(20.0);
    hresetn = 1'b1;
    check_register(A_CONTROL, "in the first cycle after hresetn");
    if (ahb_address_posedge != hresetn_rise_posedge + 3)
      tb_fail($sformatf("first transfer after hresetn at rising edge %0d after it, expected the third", ahb_address_posedge - hresetn_rise_posedge));
    wait_cycles(200);
    workload_on = 0;
    settle();
    check_all_registers("after the AHB reset");
    $display("resets: AHB reset alone in traffic, core kept running with %0d requests checked", sb.requests);

    // both together at their minimum length from a random state
    for (int trial = 0; trial < 3; trial++) begin
      workload_on = 1;
      wait_cycles(random_range(50, 300));
      fork
        begin
          bit [31:0] d;
          bit e;
          bit c;
          ahb_access(1'b1, A_PRESENT0 + 12'd4, 32'h1234_5678, 3'd2, d, e, c);
        end
      join_none
      wait_cycles(random_range(0, 6));
      workload_on = 0;
      #(real'($urandom % 1000) / 1000.0);
      both_resets(20.0);
      wait_sweep();
      wait_cycles(30);
      check_all_registers("after both resets");
      id = issue(OP_RDS, 8'd1, lines[trial]);
      wait_id(id);
      if (final_result[id] != R_DATA_EXCL) tb_fail("stale entry after both resets");
      settle();
    end
    $display("resets: both resets together at 20 ns from three random states, %0d requests checked in total", sb.requests);

    // a core reset while a bank read every cycle holds words in its write buffer
    for (int trial = 0; trial < 3; trial++) begin
      bit [39:0] stream [$];
      int first;
      for (int k = 0; k < 40; k++) stream.push_back(line_of(32'h1D00 + 64 * trial + k, 150 + k, trial + 1));
      foreach (stream[k]) void'(issue(OP_RDS, 8'd7, stream[k]));
      wait_cycles(20 + 9 * trial);
      #(0.3);
      core_reset(20.0);
      wait_sweep();
      first = next_id;
      foreach (stream[k]) void'(issue(OP_RDS, 8'd8, stream[k]));
      wait_responses();
      foreach (stream[k])
        if (!final_result.exists(first + k) || final_result[first + k] != R_DATA_EXCL)
          tb_fail($sformatf("line %h written before the core reset is still in the directory after it", stream[k]));
      settle();
    end
    $display("resets: core reset with buffered directory writes, nothing written before it seen after the sweep");
  endtask

  // each reset alone in each cycle of an AHB read and an AHB write
  task automatic test_resets_ahb();
    int length;
    bit [31:0] data;
    bit error;
    bit completed;
    int experiments = 0;
    // length of a transfer in hclk cycles
    begin
      longint start;
      start = hposedges;
      reg_read(A_PRESENT0, data);
      length = int'(hposedges - start) + 2;
    end
    for (int which = 0; which < 2; which++)
      for (int write = 0; write < 2; write++)
        for (int k = 0; k <= length; k++) begin
          bit [31:0] earlier;
          bit [31:0] value;
          bit [31:0] after;
          value = 32'h5A00_0000 | 32'(k << 8) | 32'(which << 4) | 32'(write);
          earlier = sb.present[63:32];
          fork
            begin
              ahb_access(write[0], A_PRESENT0 + 12'd4, value, 3'd2, data, error, completed);
            end
            begin
              repeat (k) @(negedge hclk);
              #(0.2);
              if (which == 0) core_reset(20.0);
              else begin
                hresetn = 1'b0;
                #(20.0);
                hresetn = 1'b1;
              end
            end
          join
          if (which == 0) begin
            wait_sweep();
            if (completed && !error && write && k < 1) tb_fail("write finished before the reset it was under");
            wait_cycles(20);
            check_register(A_PRESENT0 + 12'd4, $sformatf("after a core reset in cycle %0d of a %s", k, write ? "write" : "read"));
          end else begin
            @(negedge hclk);
            reg_read(A_PRESENT0 + 12'd4, after);
            if (write && completed && !error && after != value) tb_fail($sformatf("completed write lost by an AHB reset in cycle %0d", k));
            if (after != earlier && after != value) tb_fail($sformatf("register invented by an AHB reset in cycle %0d", k));
            if (write && !completed && after == value) $display("resets_ahb: write cut by hresetn in cycle %0d reached the register", k);
            sb.present[63:32] = after;
            reg_write(A_PRESENT0 + 12'd4, 32'hFFFF_FFFF);
            wait_cycles(40);
            check_register(A_PRESENT0 + 12'd4, $sformatf("repeat check after an AHB reset in cycle %0d", k));
            check_register(A_PRESENT0 + 12'd8, "a read after the AHB reset");
          end
          experiments++;
        end

    // a clearing write cut by a reset must not be repeated later
    for (int k = 0; k <= length; k++) begin
      fork
        ahb_access(1'b1, A_DROPPED_ACKS, 32'h0, 3'd2, data, error, completed);
        begin
          repeat (k) @(negedge hclk);
          #(0.3);
          hresetn = 1'b0;
          #(20.0);
          hresetn = 1'b1;
        end
      join
      @(negedge hclk);
      reg_read(A_DROPPED_ACKS, data);
      sb.dropped_acks = data[15:0];
      inject_ack(5'd30, 8'd1, 3'd0);
      inject_ack(5'd30, 8'd2, 3'd0);
      wait_cycles(60);
      check_register(A_DROPPED_ACKS, $sformatf("after a clearing write cut in cycle %0d", k));
      experiments++;
    end
    $display("resets_ahb: %0d reset experiments over a transfer of %0d hclk cycles", experiments, length);
  endtask

  int p1_gaps [6] = '{1, 4, 5, 6, 7, 9};

  // cases from the second design review and the protocol models
  task automatic check_owner_read_error(int id, string what);
    bit [47:0] response;
    response = final_response[id];
    if (final_result[id] != R_ERROR || response[27:20] != sent_data[id][11:4] || response[36:28] != 0 || response[42])
      tb_fail($sformatf("non-caching read %s: %s, node %0d, %0d acks, victim flag %0d, expected ERROR to the requester with none",
                        what, result_name(final_result[id]), response[27:20], response[36:28], response[42]));
  endtask

  task automatic test_review();
    bit [39:0] line;
    bit [47:0] response;
    int ids [$];
    int id;

    // a read own right behind a read shared on a spilled line
    line = line_of(32'hE00, 80, 0);
    make_shared(line, 8'd1, 6);
    settle();
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd7, line, 1'b0));
    ids.push_back(issue(OP_RDO, 8'd8, line, 1'b0));
    wait_responses();
    if (final_result[ids[0]] != R_DATA_SHARED) tb_fail("read shared on the spilled line not served");
    if (final_result[ids[1]] != R_DATA_MOD || final_response[ids[1]][36:28] != 7)
      tb_fail($sformatf("read own behind it: %s with %0d acks, expected DATA_MOD with 7", result_name(final_result[ids[1]]), final_response[ids[1]][36:28]));
    settle();

    // sixteen single-bank requests resent after RETRY
    ids.delete();
    for (int k = 0; k < 16; k++) ids.push_back(issue(OP_RDO, 8'd9, line_of(32'hE10 + k, 120 + k, 1)));
    wait_responses();
    foreach (ids[k])
      if (!final_result.exists(ids[k]) || final_result[ids[k]] != R_DATA_MOD) tb_fail($sformatf("single-bank request %0d made no progress", k));
    $display("review: 16 single-bank requests served, most retries of one %0d", max_retries(ids));
    settle();

    // a read of an owned line made clean is not served from memory while the forward counts
    line = line_of(32'hE20, 81, 2);
    expect_result(OP_RDS, 8'd1, line, R_DATA_EXCL);
    hold_line[line[39:4]] = 1;
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd2, line, 1'b0));
    ids.push_back(issue(OP_RDS, 8'd3, line, 1'b0));
    wait_responses();
    if (final_result[ids[0]] != R_DATA_OWNER) tb_fail("read of an exclusive clean line not forwarded");
    if (final_result[ids[1]] != R_RETRY) tb_fail($sformatf("read behind the forward answered %s, expected RETRY", result_name(final_result[ids[1]])));
    wait_cycles(20);
    id = issue(OP_RDS, 8'd3, line, 1'b0);
    wait_id(id);
    if (final_result[id] != R_RETRY) tb_fail("read while the forward is pending not retried");
    release_line(line);
    settle();
    expect_result(OP_RDS, 8'd3, line, R_DATA_SHARED);
    settle();

    // an owner write-back crossing an invalidation with write-back
    line = line_of(32'hE30, 82, 3);
    expect_result(OP_RDO, 8'd1, line, R_DATA_MOD);
    hold_line[line[39:4]] = 1;
    ids.delete();
    ids.push_back(issue(OP_RDO, 8'd2, line, 1'b0));
    ids.push_back(issue(OP_WBE, 8'd1, line, 1'b0));
    wait_responses();
    if (final_result[ids[0]] != R_DATA_AFTER) tb_fail("read own of a modified line not answered DATA_AFTER");
    if (final_result[ids[1]] != R_WB_OK) tb_fail($sformatf("write-back right behind it answered %s", result_name(final_result[ids[1]])));
    wait_cycles(20);
    expect_result(OP_WBE, 8'd1, line, R_WB_OK);
    id = issue(OP_WBE, 8'd3, line, 1'b0);
    wait_id(id);
    if (final_result[id] != R_RETRY) tb_fail($sformatf("write-back from a node outside the mask answered %s", result_name(final_result[id])));
    release_line(line);
    settle();
    expect_result(OP_WBE, 8'd2, line, R_WB_OK);
    settle();

    // a pool write decided late: node 5 behind node 4 on a three-pointer line
    line = line_of(32'hE40, 83, 0);
    expect_result(OP_RDS, 8'd1, line, R_DATA_EXCL);
    expect_result(OP_RDS, 8'd2, line, R_DATA_OWNER);
    settle();
    expect_result(OP_RDS, 8'd3, line, R_DATA_SHARED);
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd4, line, 1'b0));
    ids.push_back(issue(OP_RDS, 8'd5, line, 1'b0));
    wait_responses();
    if (final_result[ids[0]] != R_DATA_SHARED || final_result[ids[1]] != R_DATA_SHARED) tb_fail("back-to-back reads on a three-pointer line not served");
    expect_result(OP_RDO, 8'd9, line, R_DATA_MOD, 5);
    settle();

    // back to back on one line through every opcode
    line = line_of(32'hE50, 84, 1);
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd1, line, 1'b0));
    ids.push_back(issue(OP_UPG, 8'd1, line, 1'b0));
    ids.push_back(issue(OP_WBE, 8'd1, line, 1'b0));
    ids.push_back(issue(OP_RDO, 8'd2, line, 1'b0));
    ids.push_back(issue(OP_NCR, 8'd250, line, 1'b0));
    ids.push_back(issue(OP_EVC, 8'd2, line, 1'b0));
    wait_responses();
    settle();

    // M1: the exclusive-clean holder's write-back crosses the forward that made the line shared
    line = line_of(32'hE60, 85, 2);
    expect_result(OP_RDS, 8'd1, line, R_DATA_EXCL);
    hold_line[line[39:4]] = 1;
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd2, line, 1'b0));
    ids.push_back(issue(OP_WBE, 8'd1, line));
    wait_id(ids[0]);
    if (final_result[ids[0]] != R_DATA_OWNER || sb.pending[final_response[ids[0]][41:37]].kind != K_FORWARD_WB)
      tb_fail("read of an exclusive clean line not forwarded with write-back");
    wait_cycles(40);
    if (final_result.exists(ids[1])) tb_fail($sformatf("holder's write-back answered %s while its forward counts", result_name(final_result[ids[1]])));
    release_line(line);
    wait_id(ids[1]);
    if (final_result[ids[1]] != R_WB_OK) tb_fail($sformatf("holder's write-back after the forward answered %s", result_name(final_result[ids[1]])));
    settle();
    expect_result(OP_RDO, 8'd3, line, R_DATA_MOD, 1);
    wait_cycles(20);
    if (last_multicast[255:0] != 256'(1) << 2) tb_fail("invalidation after the crossing write-back does not go to node 2 alone");
    settle();

    // M2: the owner's write-back behind the forward to it is retried until the completion
    line = line_of(32'hE70, 86, 3);
    expect_result(OP_RDO, 8'd2, line, R_DATA_MOD);
    hold_line[line[39:4]] = 1;
    ids.delete();
    ids.push_back(issue(OP_RDS, 8'd1, line, 1'b0));
    ids.push_back(issue(OP_WBE, 8'd2, line));
    wait_id(ids[0]);
    if (final_result[ids[0]] != R_DATA_OWNER || sb.pending[final_response[ids[0]][41:37]].kind != K_FORWARD_SHARED)
      tb_fail("read of a modified line not forwarded");
    wait_cycles(60);
    if (final_result.exists(ids[1])) tb_fail($sformatf("owner's write-back answered %s while its forward counts", result_name(final_result[ids[1]])));
    if (retry_total[ids[1]] < 3) tb_fail($sformatf("owner's write-back retried %0d times in 60 cycles", retry_total[ids[1]]));
    release_line(line);
    wait_id(ids[1]);
    if (final_result[ids[1]] != R_WB_OK) tb_fail($sformatf("owner's write-back after the completion answered %s", result_name(final_result[ids[1]])));
    settle();
    expect_result(OP_RDO, 8'd3, line, R_DATA_MOD, 1);
    settle();

    // P1: a miss one to seven cycles behind an older miss on its set, which takes the last invalid way
    for (int gap = 1; gap <= 7; gap++) begin
      bit [39:0] set_lines [5];
      for (int k = 0; k < 5; k++) set_lines[k] = line_of(32'hE80 + 8 * gap + k, 90 + gap, 1);
      for (int k = 0; k < 3; k++) expect_result(OP_RDS, 8'(1 + k), set_lines[k], R_DATA_EXCL);
      settle();
      ids.delete();
      ids.push_back(issue(OP_RDS, 8'd10, set_lines[3], 1'b0));
      for (int k = 1; k < gap; k++) ids.push_back(issue(OP_NCR, 8'd250, line_of(32'hEF0 + k, 160, k % 4), 1'b0));
      ids.push_back(issue(OP_RDS, 8'd11, set_lines[4], 1'b0));
      wait_responses();
      if (accept_edge[ids[ids.size() - 1]] - accept_edge[ids[0]] != gap) tb_fail($sformatf("P1 setup: misses taken %0d cycles apart, wanted %0d",
                                                                                        accept_edge[ids[ids.size() - 1]] - accept_edge[ids[0]], gap));
      if (final_result[ids[0]] != R_DATA_EXCL || final_response[ids[0]][42]) tb_fail("P1: older miss did not take the invalid way");
      if (final_result[ids[ids.size() - 1]] != R_DATA_EXCL || !final_response[ids[ids.size() - 1]][42])
        tb_fail($sformatf("P1: younger miss %0d cycles behind answered %s with victim flag %0d in a full set", gap,
                          result_name(final_result[ids[ids.size() - 1]]), final_response[ids[ids.size() - 1]][42]));
      settle();
    end

    // the same with the other three ways busy: the older miss's way is the only candidate
    foreach (p1_gaps[g]) begin
      bit [39:0] set_lines [5];
      int gap;
      bit hit;
      entry_t entry;
      gap = p1_gaps[g];
      for (int k = 0; k < 5; k++) set_lines[k] = line_of(32'hF80 + 8 * g + k, 100 + g, 2);
      for (int k = 0; k < 3; k++) begin
        expect_result(OP_RDS, 8'd1, set_lines[k], R_DATA_EXCL);
        hold_line[set_lines[k][39:4]] = 1;
        expect_result(OP_RDO, 8'd2, set_lines[k], R_DATA_AFTER, 1);
      end
      ids.delete();
      ids.push_back(issue(OP_RDS, 8'd10, set_lines[3], 1'b0));
      for (int k = 1; k < gap; k++) ids.push_back(issue(OP_NCR, 8'd250, line_of(32'hEF0 + k, 160, k % 4), 1'b0));
      ids.push_back(issue(OP_RDS, 8'd11, set_lines[4], 1'b0));
      wait_responses();
      wait_cycles(20);
      id = ids[ids.size() - 1];
      if (accept_edge[id] - accept_edge[ids[0]] != gap) tb_fail($sformatf("P1 setup: misses taken %0d cycles apart, wanted %0d",
                                                                       accept_edge[id] - accept_edge[ids[0]], gap));
      sb.lookup(set_lines[3], hit, entry);
      if (final_result[ids[0]] != R_DATA_EXCL || final_response[ids[0]][42]) tb_fail("P1: older miss did not take the invalid way");
      if (gap <= 5 && final_result[id] != R_RETRY)
        tb_fail($sformatf("P1: miss %0d cycles behind an older miss on its set, three ways busy, answered %s", gap, result_name(final_result[id])));
      else if (final_result[id] != R_RETRY && (final_result[id] != R_DATA_EXCL || !final_response[id][42] || hit))
        tb_fail($sformatf("P1: miss %0d cycles behind answered %s with victim flag %0d, the older miss's line %s", gap,
                          result_name(final_result[id]), final_response[id][42], hit ? "kept" : "replaced"));
      else if (gap >= 6 && final_result[id] == R_RETRY) tb_fail($sformatf("P1: miss %0d cycles behind retried with an idle valid way", gap));
      if (final_response[id][42]) $display("review: P1 with three busy ways, miss %0d cycles behind: %s, victim is the older miss's line", gap,
                                           result_name(final_result[id]));
      else $display("review: P1 with three busy ways, miss %0d cycles behind: %s", gap, result_name(final_result[id]));
      for (int k = 0; k < 3; k++) release_line(set_lines[k]);
      settle();
    end
    // A miss one cycle behind the write-back that emptied its line's way takes
    // that way, not the lower invalid one. An injected parity error on the line
    // then shows the way in PARITY_WHERE.
    begin
      bit [39:0] set_lines [4];
      for (int k = 0; k < 4; k++) set_lines[k] = line_of(32'hFC0 + k, 140, 3);
      for (int k = 0; k < 3; k++) expect_result(OP_RDS, 8'd1, set_lines[k], R_DATA_EXCL);
      expect_result(OP_RDO, 8'd1, set_lines[3], R_DATA_MOD);
      expect_result(OP_EVC, 8'd1, set_lines[2], R_EVICT_OK);
      settle();
      ids.delete();
      ids.push_back(issue(OP_WBE, 8'd1, set_lines[3], 1'b0));
      ids.push_back(issue(OP_RDO, 8'd2, set_lines[3], 1'b0));
      wait_responses();
      if (accept_edge[ids[1]] - accept_edge[ids[0]] != 1)
        tb_fail($sformatf("write-back and read own taken %0d cycles apart, wanted 1", accept_edge[ids[1]] - accept_edge[ids[0]]));
      if (final_result[ids[0]] != R_WB_OK || final_result[ids[1]] != R_DATA_MOD || final_response[ids[1]][42])
        tb_fail($sformatf("write-back then read own of its line answered %s and %s with victim flag %0d", result_name(final_result[ids[0]]),
                          result_name(final_result[ids[1]]), final_response[ids[1]][42]));
      settle();
      reg_write(A_CONTROL, {23'd0, 1'b1, sb.slice_id, 3'd0, sb.hash});
      expect_result(OP_RDS, 8'd3, set_lines[3], R_DATA_OWNER);
      settle();
      expect_result(OP_NCR, 8'd250, set_lines[0], R_ERROR);
      check_register(A_PARITY_WHERE, "after a parity error on the line that the read own placed");
    end
    // pointers of sharers far apart, also after a spilled line shrinks back to pointers
    begin
      bit [39:0] lines [$];
      bit [7:0] sharers [$][$];
      bit [7:0] edge_pairs [8][2] = '{'{0, 255}, '{127, 128}, '{1, 254}, '{63, 192}, '{128, 255}, '{0, 127}, '{133, 191}, '{64, 176}};
      for (int k = 0; k < 48; k++) begin
        bit [7:0] chosen [$];
        int count;
        lines.push_back(line_of(32'h1E00 + k, 150 + k / 4, k % 4));
        count = k < 8 ? 2 : random_range(2, 7);
        if (k < 8) chosen = '{edge_pairs[k][0], edge_pairs[k][1]};
        while (chosen.size() < count) begin
          bit [7:0] n;
          bit known;
          n = 8'($urandom);
          known = 0;
          foreach (chosen[j]) if (chosen[j] == n) known = 1;
          if (!known) chosen.push_back(n);
        end
        chosen.shuffle();
        sharers.push_back(chosen);
      end
      for (int round = 0; round < 7; round++) begin
        foreach (lines[k]) if (round < sharers[k].size()) void'(issue(OP_RDS, sharers[k][round], lines[k]));
        wait_responses();
        settle();
      end
      foreach (lines[k]) if (sharers[k].size() > 4) void'(issue(OP_EVC, sharers[k][1], lines[k]));
      wait_responses();
      foreach (lines[k]) if (sharers[k].size() > 5) void'(issue(OP_EVC, sharers[k][2], lines[k]));
      wait_responses();
      settle();
      foreach (lines[k]) void'(issue(OP_RDO, 8'($urandom), lines[k]));
      wait_responses();
      settle();
    end

    // a non-caching read from the holder or owner is an error and changes nothing
    begin
      bit [39:0] owned [3];
      for (int k = 0; k < 3; k++) owned[k] = line_of(32'h2E00 + k, 170 + k, k);
      expect_result(OP_RDS, 8'd1, owned[0], R_DATA_EXCL);
      ids.delete();
      ids.push_back(issue(OP_RDO, 8'd2, owned[1], 1'b0));
      ids.push_back(issue(OP_NCR, 8'd2, owned[1], 1'b0));
      wait_responses();
      if (accept_edge[ids[1]] - accept_edge[ids[0]] != 1)
        tb_fail($sformatf("read own and non-caching read taken %0d cycles apart, wanted 1", accept_edge[ids[1]] - accept_edge[ids[0]]));
      if (final_result[ids[0]] != R_DATA_MOD) tb_fail($sformatf("read own of a missing line answered %s", result_name(final_result[ids[0]])));
      check_owner_read_error(ids[1], "right behind the read own that made it the owner");
      expect_result(OP_RDO, 8'd3, owned[2], R_DATA_MOD);
      expect_result(OP_RDS, 8'd4, owned[2], R_DATA_OWNER, 1);
      settle();
      ids.delete();
      ids.push_back(issue(OP_NCR, 8'd1, owned[0], 1'b0));
      ids.push_back(issue(OP_NCR, 8'd3, owned[2], 1'b0));
      wait_responses();
      check_owner_read_error(ids[0], "from the exclusive clean holder");
      check_owner_read_error(ids[1], "from the shared modified owner");
      settle();
      foreach (owned[k]) begin
        bit [7:0] holder;
        holder = k == 0 ? 8'd1 : k == 1 ? 8'd2 : 8'd3;
        request(OP_NCR, 8'd250, owned[k], response);
        if (response[19:16] != R_DATA_OWNER || response[27:20] != holder || response[36:28] != 1)
          tb_fail($sformatf("non-caching read after the owner's own: %s from node %0d with %0d acks, expected DATA_OWNER from %0d with 1",
                            result_name(response[19:16]), response[27:20], response[36:28], holder));
        settle();
        if (last_multicast[302:301] != K_FORWARD_SHARED || last_multicast[255:0] != 256'(1) << holder || last_multicast[310:303] != 8'd250)
          tb_fail($sformatf("forward after the owner's non-caching read: kind %0d to %0d nodes", last_multicast[302:301],
                            $countones(last_multicast[255:0])));
      end
      expect_result(OP_EVC, 8'd1, owned[0], R_EVICT_OK);
      expect_result(OP_WBE, 8'd2, owned[1], R_WB_OK);
      expect_result(OP_WBE, 8'd3, owned[2], R_WB_OK);
      settle();
    end

    $display("review: read own behind read shared on a spilled line, retry progress, clean-made forward, crossing write-backs (M1, M2), late pool write, the way found by an older request and non-caching reads from the owner checked");
  endtask

  // victim pointer around requests answered RETRY or ERROR
  localparam int CAUSE_WRITE_BUFFER = 0;
  localparam int CAUSE_PENDING_FULL = 1;
  localparam int CAUSE_BUSY_LINE = 2;
  localparam int CAUSE_PARITY = 3;
  localparam int CAUSE_SERVED = 4;
  localparam int VICTIM_BANK = 1;

  int victim_cases = 0;
  int victim_case_only = 0;
  int victim_base;

  // the way of a set whose line a multicast since the case began invalidated
  function automatic int evicted_way(bit [39:0] lines [4]);
    foreach (case_multicasts[m])
      foreach (lines[k]) if (case_multicasts[m][295:256] == lines[k]) return k;
    return -1;
  endfunction

  function automatic string cycles_text(int count);
    if (count == 1) return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string responses_text(int count);
    if (count == 1) return "1 response";
    return $sformatf("%0d responses", count);
  endfunction

  function automatic string cause_text(int cause);
    case (cause)
      CAUSE_WRITE_BUFFER: return "RETRY for a full write buffer";
      CAUSE_PENDING_FULL: return "RETRY with the pending table full";
      CAUSE_BUSY_LINE: return "RETRY on a line under invalidation";
      CAUSE_PARITY: return "ERROR on a set with a parity error";
      default: return "served";
    endcase
  endfunction

  // Each case starts from a core reset, so that every pointer is 0, and fills
  // sets of bank 1 from empty with line k in way k.
  function automatic bit victim_case_begin(string label);
    victim_cases++;
    if (victim_case_only != 0 && victim_cases != victim_case_only) return 0;
    victim_base = 32'h4000 + 64 * victim_cases;
    sb.name = $sformatf("victim_retry case %0d (%s)", victim_cases, label);
    return 1;
  endfunction

  task automatic victim_sets(int count, output bit [39:0] sets [$][4]);
    #(0.3);
    core_reset(20.0);
    wait_sweep();
    wait_cycles(4);
    sets.delete();
    for (int k = 0; k < count; k++) begin
      bit [39:0] lines [4];
      for (int w = 0; w < 4; w++) begin
        lines[w] = line_of(victim_base + 8 * k + w, 20 + k, VICTIM_BANK);
        expect_result(OP_RDS, 8'(1 + w), lines[w], R_DATA_EXCL);
      end
      sets.push_back(lines);
    end
    settle();
  endtask

  // a miss on a full set, with nothing in flight, shows the pointer
  task automatic victim_check_pointer(bit [39:0] lines [4], int victims, string label, string outcome);
    int id;
    int way;
    hold_all_acks = 0;
    release_acks();
    hold_line.delete();
    settle();
    case_multicasts.delete();
    id = issue(OP_RDS, 8'd32, line_of(victim_base + 60, lines[0][13:6], VICTIM_BANK), 1'b0);
    wait_responses();
    settle();
    way = evicted_way(lines);
    if (final_result[id] != R_DATA_EXCL || !final_response[id][42] || way != victims % 4)
      tb_fail($sformatf("%s: miss with nothing in flight answered %s with victim flag %0d and took way %0d, where %0d responses with the victim flag name way %0d",
                        label, result_name(final_result[id]), final_response[id][42], way, victims, victims % 4));
    $display("victim_retry: %s: %s; with nothing in flight the next miss on bank %0d took way %0d, after %s with the victim flag",
             label, outcome, VICTIM_BANK, way, responses_text(victims));
    sb.name = test_name;
  endtask

  // A miss in a full set of bank 1 (first) gets the cause's answer, with a
  // miss on another full set of the bank gap cycles behind it (second), or
  // none for gap 0.
  task automatic victim_case(int cause, int gap);
    bit [39:0] sets [$][4];
    bit [39:0] stream [$];
    int first;
    int second;
    int before_first;
    int victims;
    int expected;
    int way;
    string label;
    string outcome;
    label = $sformatf("first miss %s, %s", cause_text(cause),
                      gap == 0 ? "nothing behind it" : $sformatf("a miss on another set %s behind it", cycles_text(gap)));
    if (!victim_case_begin(label)) return;
    victim_sets(3, sets);
    victims = 0;

    // cause
    case (cause)
      CAUSE_WRITE_BUFFER:
        for (int k = 0; k < WRITE_BUFFER_SLOTS; k++) stream.push_back(line_of(victim_base + 32 + k, 30 + k, VICTIM_BANK));
      CAUSE_PENDING_FULL: begin
        bit [39:0] held [$];
        for (int k = 0; k < PEND_DEPTH; k++) held.push_back(line_of(victim_base + 32 + k, 40 + k / 3, (VICTIM_BANK + 1 + k % 3) % 4));
        foreach (held[k]) expect_result(OP_RDS, 8'd1, held[k], R_DATA_EXCL);
        hold_all_acks = 1;
        foreach (held[k]) expect_result(OP_RDO, 8'd2, held[k], R_DATA_AFTER, 1);
        wait_cycles(20);
        if (sb.valid_count() != PEND_DEPTH) tb_fail($sformatf("%0d of %0d pending entries held before the retried miss", sb.valid_count(), PEND_DEPTH));
      end
      CAUSE_BUSY_LINE: begin
        hold_line[sets[0][0][39:4]] = 1;
        expect_result(OP_WRI, 8'd250, sets[0][0], R_WRITE_OK, 1);
        wait_cycles(20);
      end
      CAUSE_PARITY: reg_write(A_CONTROL, {23'd0, 1'b1, sb.slice_id, 3'd0, sb.hash});
      default: ;
    endcase

    // the misses, back to back where the cause needs it
    case_multicasts.delete();
    foreach (stream[k]) void'(issue(OP_RDS, 8'd20, stream[k], 1'b0));
    if (cause == CAUSE_PARITY) before_first = issue(OP_RDS, 8'd40, sets[0][1], 1'b0);
    if (cause == CAUSE_BUSY_LINE) first = issue(OP_RDS, 8'd30, sets[0][0], 1'b0);
    else first = issue(OP_RDS, 8'd30, line_of(victim_base + 4, 20, VICTIM_BANK), 1'b0);
    second = 0;
    if (gap > 0) begin
      for (int k = 1; k < gap; k++)
        void'(issue(OP_NCR, 8'd250, line_of(victim_base + 48 + k, 50 + k, (VICTIM_BANK + 1 + k % 3) % 4), 1'b0));
      second = issue(OP_RDS, 8'd31, line_of(victim_base + 12, 21, VICTIM_BANK), 1'b0);
    end
    wait_responses();
    if (stream.size() != 0 && accept_edge[first] - accept_edge[first - stream.size()] != stream.size())
      tb_fail($sformatf("%s: first miss taken %0d cycles after the stream began, wanted %0d", label,
                        accept_edge[first] - accept_edge[first - stream.size()], stream.size()));
    if (cause == CAUSE_PARITY && accept_edge[first] - accept_edge[before_first] != 1)
      tb_fail($sformatf("%s: first miss taken %0d cycles after the write that carries the parity error, wanted 1", label,
                        accept_edge[first] - accept_edge[before_first]));
    if (gap > 0 && accept_edge[second] - accept_edge[first] != gap)
      tb_fail($sformatf("%s: second miss taken %0d cycles behind the first", label, accept_edge[second] - accept_edge[first]));

    // first miss
    case (cause)
      CAUSE_PARITY:
        if (final_result[first] != R_ERROR) tb_fail($sformatf("%s: first miss answered %s", label, result_name(final_result[first])));
      CAUSE_SERVED: begin
        way = evicted_way(sets[0]);
        if (final_result[first] != R_DATA_EXCL || !final_response[first][42] || way != 0)
          tb_fail($sformatf("%s: first miss answered %s with victim flag %0d and took way %0d, the pointer names way 0", label,
                            result_name(final_result[first]), final_response[first][42], way));
      end
      default:
        if (final_result[first] != R_RETRY) tb_fail($sformatf("%s: first miss answered %s", label, result_name(final_result[first])));
    endcase
    outcome = $sformatf("first miss %s", result_name(final_result[first]));

    // The second miss sees the first one's advance only five or more cycles behind it.
    if (gap > 0) begin
      expected = (cause == CAUSE_SERVED && gap >= 5) ? 1 : 0;
      if (cause == CAUSE_PENDING_FULL && final_result[second] != R_RETRY)
        tb_fail($sformatf("%s: second miss answered %s with the pending table full", label, result_name(final_result[second])));
      if (final_result[second] == R_RETRY && (cause == CAUSE_PENDING_FULL || cause == CAUSE_WRITE_BUFFER && gap == 1))
        outcome = {outcome, ", second RETRY"};
      else begin
        way = evicted_way(sets[1]);
        if (final_result[second] != R_DATA_EXCL || !final_response[second][42] || way != expected)
          tb_fail($sformatf("%s: second miss answered %s with victim flag %0d and took way %0d of its set, the pointer rule names way %0d",
                            label, result_name(final_result[second]), final_response[second][42], way, expected));
        outcome = {outcome, $sformatf(", second took way %0d of its set", way)};
      end
    end
    if (cause == CAUSE_SERVED) victims++;
    if (gap > 0 && final_result[second] == R_DATA_EXCL) victims++;
    victim_check_pointer(sets[2], victims, label, outcome);
  endtask

  // a served miss four and five cycles before two misses back to back
  task automatic victim_pair_case();
    bit [39:0] sets [$][4];
    int ids [4];
    int ways [3];
    string label;
    label = "a served miss four and five cycles before a back-to-back pair";
    if (!victim_case_begin(label)) return;
    victim_sets(4, sets);
    case_multicasts.delete();
    ids[0] = issue(OP_RDS, 8'd30, line_of(victim_base + 40, 20, VICTIM_BANK), 1'b0);
    for (int k = 1; k < 4; k++) void'(issue(OP_NCR, 8'd250, line_of(victim_base + 48 + k, 50 + k, (VICTIM_BANK + k) % 4), 1'b0));
    ids[1] = issue(OP_RDS, 8'd31, line_of(victim_base + 41, 21, VICTIM_BANK), 1'b0);
    ids[2] = issue(OP_RDS, 8'd32, line_of(victim_base + 42, 22, VICTIM_BANK), 1'b0);
    wait_responses();
    settle();
    if (accept_edge[ids[1]] - accept_edge[ids[0]] != 4 || accept_edge[ids[2]] - accept_edge[ids[0]] != 5)
      tb_fail($sformatf("%s: misses taken %0d and %0d cycles behind the first", label, accept_edge[ids[1]] - accept_edge[ids[0]],
                        accept_edge[ids[2]] - accept_edge[ids[0]]));
    for (int k = 0; k < 3; k++) begin
      int expected;
      expected = k == 2 ? 1 : 0;
      ways[k] = evicted_way(sets[k]);
      if (final_result[ids[k]] != R_DATA_EXCL || !final_response[ids[k]][42] || ways[k] != expected)
        tb_fail($sformatf("%s: miss %0d answered %s with victim flag %0d and took way %0d, the pointer rule names way %0d", label, k,
                          result_name(final_result[ids[k]]), final_response[ids[k]][42], ways[k], expected));
    end
    victim_check_pointer(sets[3], 3, label, $sformatf("the three misses took ways %0d, %0d and %0d", ways[0], ways[1], ways[2]));
  endtask

  // requests on the line that a served miss evicts, one to six cycles behind it
  task automatic victim_line_case(int gap);
    bit [39:0] sets [$][4];
    int first;
    int later;
    string label;
    label = $sformatf("a read of the evicted line %s behind the miss that evicts it", cycles_text(gap));
    if (!victim_case_begin(label)) return;
    victim_sets(2, sets);
    case_multicasts.delete();
    first = issue(OP_RDS, 8'd30, line_of(victim_base + 40, 20, VICTIM_BANK), 1'b0);
    for (int k = 1; k < gap; k++) void'(issue(OP_NCR, 8'd250, line_of(victim_base + 48 + k, 50 + k, (VICTIM_BANK + k) % 4), 1'b0));
    later = issue(OP_RDS, 8'd31, sets[0][0], 1'b0);
    wait_responses();
    if (accept_edge[later] - accept_edge[first] != gap)
      tb_fail($sformatf("%s: read taken %0d cycles behind the miss", label, accept_edge[later] - accept_edge[first]));
    if (final_result[first] != R_DATA_EXCL || !final_response[first][42] || evicted_way(sets[0]) != 0)
      tb_fail($sformatf("%s: miss answered %s with victim flag %0d and took way %0d, the pointer names way 0", label,
                        result_name(final_result[first]), final_response[first][42], evicted_way(sets[0])));
    if (final_result[later] != R_RETRY)
      tb_fail($sformatf("%s: read of the line under the victim's invalidation answered %s", label, result_name(final_result[later])));
    victim_check_pointer(sets[1], 1, label, $sformatf("the miss took way 0, the read of its victim's line %s", result_name(final_result[later])));
  endtask

  // a request that fails the slice check holds no way for the miss right behind it
  task automatic victim_slice_case();
    bit [39:0] sets [$][4];
    bit [39:0] foreign;
    int bad;
    int miss;
    string label;
    label = "a miss one cycle behind a request with a bad slice field on the line in the pointer's way";
    if (!victim_case_begin(label)) return;
    victim_sets(2, sets);
    case_multicasts.delete();
    foreign = sets[0][0];
    foreign[3:0] = sb.slice_id + 4'd1;
    bad = issue(OP_RDS, 8'd30, foreign, 1'b0);
    miss = issue(OP_RDS, 8'd31, line_of(victim_base + 40, 20, VICTIM_BANK), 1'b0);
    wait_responses();
    settle();
    if (accept_edge[miss] - accept_edge[bad] != 1) tb_fail($sformatf("%s: miss taken %0d cycles behind", label, accept_edge[miss] - accept_edge[bad]));
    if (final_result[bad] != R_ERROR) tb_fail($sformatf("%s: request with a bad slice field answered %s", label, result_name(final_result[bad])));
    if (final_result[miss] != R_DATA_EXCL || !final_response[miss][42] || evicted_way(sets[0]) != 0)
      tb_fail($sformatf("%s: miss answered %s with victim flag %0d and took way %0d, the pointer names way 0", label,
                        result_name(final_result[miss]), final_response[miss][42], evicted_way(sets[0])));
    victim_check_pointer(sets[1], 1, label, $sformatf("the bad request ERROR, the miss took way %0d", evicted_way(sets[0])));
  endtask

  // a miss retried with all four ways busy holds none and retries nothing behind it
  task automatic victim_all_busy_case();
    bit [39:0] sets [$][4];
    int retried;
    int behind;
    string label;
    label = "a non-caching read one cycle behind a miss retried with all four ways busy";
    if (!victim_case_begin(label)) return;
    victim_sets(2, sets);
    foreach (sets[0][w]) begin
      hold_line[sets[0][w][39:4]] = 1;
      expect_result(OP_RDO, 8'd9, sets[0][w], R_DATA_AFTER, 1);
    end
    wait_cycles(20);
    retried = issue(OP_RDS, 8'd30, line_of(victim_base + 40, 20, VICTIM_BANK), 1'b0);
    behind = issue(OP_NCR, 8'd250, line_of(victim_base + 41, 20, VICTIM_BANK), 1'b0);
    wait_responses();
    if (accept_edge[behind] - accept_edge[retried] != 1)
      tb_fail($sformatf("%s: read taken %0d cycles behind", label, accept_edge[behind] - accept_edge[retried]));
    if (final_result[retried] != R_RETRY) tb_fail($sformatf("%s: miss with all four ways busy answered %s", label, result_name(final_result[retried])));
    if (final_result[behind] != R_NC_DATA) tb_fail($sformatf("%s: non-caching read behind it answered %s", label, result_name(final_result[behind])));
    victim_check_pointer(sets[1], 0, label, $sformatf("the miss %s, the read behind it %s", result_name(final_result[retried]),
                                                    result_name(final_result[behind])));
  endtask

  // a coarse victim whose only group has no present node: no flag, no advance
  task automatic victim_quiet_case();
    bit [39:0] sets [$][4];
    bit [39:0] pool_lines [$];
    bit [39:0] coarse;
    int miss;
    string label;
    label = "a miss whose coarse victim has no present node";
    if (!victim_case_begin(label)) return;
    #(0.3);
    core_reset(20.0);
    wait_sweep();
    wait_cycles(4);
    for (int k = 0; k < 256; k++) pool_lines.push_back(line_of(32'h1000 + k, 64 + k / 4, k % 4));
    make_spilled_lines(pool_lines, 8'd100, 5);
    settle();
    if (sb.pool_used != 256) tb_fail($sformatf("%s: pool holds %0d vectors after filling", label, sb.pool_used));
    coarse = line_of(victim_base, 20, VICTIM_BANK);
    make_shared(coarse, 8'd104, 5);
    sets.delete();
    for (int k = 0; k < 2; k++) begin
      bit [39:0] lines [4];
      for (int w = 0; w < 4; w++) begin
        lines[w] = k == 0 && w == 0 ? coarse : line_of(victim_base + 8 * k + w, 20 + k, VICTIM_BANK);
        if (k != 0 || w != 0) expect_result(OP_RDS, 8'(1 + w), lines[w], R_DATA_EXCL);
      end
      sets.push_back(lines);
    end
    settle();
    reg_write(A_PRESENT0 + 12'd12, 32'hFFFF_00FF);
    case_multicasts.delete();
    miss = issue(OP_RDS, 8'd30, line_of(victim_base + 40, 20, VICTIM_BANK), 1'b0);
    wait_responses();
    settle();
    if (final_result[miss] != R_DATA_EXCL || final_response[miss][42] || final_response[miss][36:28] != 0 || case_multicasts.size() != 0)
      tb_fail($sformatf("%s: miss answered %s with victim flag %0d, %0d acks and %0d multicasts", label, result_name(final_result[miss]),
                        final_response[miss][42], final_response[miss][36:28], case_multicasts.size()));
    victim_check_pointer(sets[1], 0, label, "the miss was served without the victim flag or a multicast");
  endtask

  task automatic test_victim_retry();
    void'($value$plusargs("case=%d", victim_case_only));
    for (int cause = CAUSE_WRITE_BUFFER; cause <= CAUSE_SERVED; cause++)
      for (int gap = cause == CAUSE_SERVED ? 1 : 0; gap <= 5; gap++) victim_case(cause, gap);
    victim_pair_case();
    for (int gap = 1; gap <= 6; gap++) victim_line_case(gap);
    victim_slice_case();
    victim_all_busy_case();
    victim_quiet_case();
    $display("victim_retry: %0d cases", victim_cases);
  endtask

  // macro enables through a core reset that falls in each cycle of a burst
  // with reads, write-buffer drains and pool accesses
  longint burst_start;

  // From a core reset, a spilled line on bank 0 with six sharers, then the
  // burst: an eviction from the spilled line (pool read and pool write) and
  // four misses on bank 1 (reads, then drains). With offset >= 0, rst_n falls
  // that many cycles after the burst is queued.
  task automatic reset_trial(int offset, bit check_rows, output longint first_cycle);
    bit [39:0] spilled;
    bit [39:0] misses [4];
    #(0.3);
    core_reset(20.0);
    wait_sweep();
    wait_cycles(4);
    spilled = line_of(32'h5000, 60, 0);
    for (int k = 0; k < 4; k++) misses[k] = line_of(32'h5010 + k, 100 + k, 1);
    make_shared(spilled, 8'd1, 6);
    settle();
    wait_cycles(8);
    // The burst waits four cycles, so that the sweep of rst_n starts ahead of it.
    burst_start = cycle;
    record_enables = 1;
    void'(issue(OP_EVC, 8'd2, spilled, 1'b0));
    foreach (misses[k]) void'(issue(OP_RDS, 8'd20, misses[k], 1'b0));
    foreach (request_queue[k]) request_queue[k].not_before = cycle + 4;
    first_cycle = -1;
    if (offset < 0) begin
      wait_cycles(40);
      record_enables = 0;
      settle();
      return;
    end
    wait_cycles(offset);
    #(0.3);
    core_reset(20.0);
    record_enables = 0;
    wait_sweep();
    first_cycle = first_reset_cycle;

    // the rows that the burst wrote or would have written read as invalid
    if (!check_rows) return;
    expect_result(OP_RDS, 8'd30, spilled, R_DATA_EXCL);
    foreach (misses[k]) expect_result(OP_RDS, 8'd31, misses[k], R_DATA_EXCL);
    settle();
  endtask

  task automatic test_reset_enables();
    longint reference_start;
    longint unused;
    macro_activity_t reference [longint];
    int drains = 0;
    int reads = 0;
    int pool_reads = 0;
    int pool_writes = 0;
    int drain_offset = -1;
    ack_delay_min = 3;
    ack_delay_max = 3;
    watch_enables = 1;
    requests_in_reset = 1;

    // reference: the burst without a reset
    activity.delete();
    reset_trial(-1, 1'b0, unused);
    reference = activity;
    reference_start = burst_start;

    for (int offset = 0; offset <= 20; offset++) begin
      longint first_cycle;
      longint position;
      macro_activity_t due;
      string what;
      int errors_before;
      activity.delete();
      errors_before = tb_errors + sb.errors;
      watch_label = $sformatf("reset_enables trial %0d (rst_n %0d cycles into the burst): ", offset, offset);
      reset_trial(offset, 1'b1, first_cycle);
      position = first_cycle - burst_start;

      // up to the reset, the trial repeats the reference cycle for cycle, requests taken included
      for (longint t = burst_start; t < first_cycle; t++)
        if (activity.exists(t) && reference.exists(t - burst_start + reference_start) &&
            activity[t] != reference[t - burst_start + reference_start])
          tb_fail($sformatf("%smacro use or request taken at burst cycle %0d differs from the run without reset", watch_label, t - burst_start));

      // what the first cycle of the synchronized reset would have done
      due = '0;
      if (reference.exists(reference_start + position)) due = reference[reference_start + position];
      what = macros_named(due.directory_enable, due.directory_write, due.pool_enable, due.pool_write);
      if ((due.directory_enable & due.directory_write) != '0) begin
        drains++;
        drain_offset = offset;
      end
      if ((due.directory_enable & ~due.directory_write) != '0) reads++;
      if ((due.pool_enable & ~due.pool_write) != '0) pool_reads++;
      if ((due.pool_enable & due.pool_write) != '0) pool_writes++;
      if (tb_errors + sb.errors == errors_before)
        $display("reset_enables: first cycle of the synchronized reset at burst cycle %0d, where the run without reset enables %s: no macro enabled through the reset, the sweep's first write next, the burst's lines missing after it",
                 position, what);
      else
        $display("reset_enables: first cycle of the synchronized reset at burst cycle %0d, where the run without reset enables %s: failed, as reported above",
                 position, what);
    end
    if (drains == 0 || reads == 0 || pool_reads == 0 || pool_writes == 0)
      tb_fail($sformatf("the reset sweep met %0d drains, %0d reads, %0d pool reads and %0d pool writes, and needs each", drains, reads,
                        pool_reads, pool_writes));

    // once more on the last drain, and then the whole directory
    if (drain_offset >= 0) begin
      longint first_cycle;
      watch_label = $sformatf("reset_enables trial on a drain again (rst_n %0d cycles into the burst): ", drain_offset);
      reset_trial(drain_offset, 1'b0, first_cycle);
    end
    watch_label = "";

    // every entry invalid with good parity: four misses fill each set without a victim
    begin
      int ids [$];
      int wrong;
      wrong = 0;
      for (int set_index = 0; set_index < 256; set_index++) begin
        for (int k = 0; k < 4; k++)
          for (int bank = 0; bank < 4; bank++) ids.push_back(issue(OP_RDS, 8'(k), line_of(32'h6000 + k, set_index, bank), 1'b0));
        if (set_index % 16 == 15) wait_responses();
      end
      wait_responses();
      settle();
      foreach (ids[k])
        if (!final_result.exists(ids[k]) || final_result[ids[k]] != R_DATA_EXCL || final_response[ids[k]][42]) wrong++;
      if (wrong != 0) tb_fail($sformatf("%0d of %0d misses after the last sweep were not served as a miss into an invalid way", wrong, ids.size()));
    end
    $display("reset_enables: %0d resets watched; the first reset cycle met %0d write-buffer drains, %0d directory reads, %0d pool reads and %0d pool writes; after the last sweep every way of every set took a miss without a victim or parity error",
             resets_watched, drains, reads, pool_reads, pool_writes);
  endtask

  // Misses whose victim is a coarse shared line, from a node outside its
  // marked group and from holders inside it. The invalidation goes to every
  // present node of the group, the requester included, since the requester
  // may hold the victim's line. A case returns its failure, or "" when it passes.
  function automatic string node_list(bit [255:0] nodes);
    string text;
    text = "";
    for (int n = 0; n < 256; n++)
      if (nodes[n]) text = text == "" ? $sformatf("%0d", n) : $sformatf("%s %0d", text, n);
    return text == "" ? "none" : text;
  endfunction

  task automatic coarse_victim_case(bit [3:0] op, bit [7:0] requester, int bank, string label, output string failure);
    bit [39:0] coarse;
    bit [39:0] incoming;
    bit [255:0] expected;
    bit [255:0] sent;
    entry_t entry;
    bit found;
    int id;
    int acks;
    string fate;
    failure = "";
    coarse = line_of(32'h7000 + 16 * bank, 20, bank);
    make_shared(coarse, 8'd104, 5);
    for (int w = 1; w < 4; w++) expect_result(OP_RDS, 8'(w), line_of(32'h7000 + 16 * bank + w, 20, bank), R_DATA_EXCL);
    settle();
    entry = sb.directory[bank][20][0];
    if (entry.line != coarse || entry.state != ST_SC || entry.format != FMT_COARSE || sb.pointer_settled(2'(bank)) != 0) begin
      failure = $sformatf("%s: line %h is not the coarse line in way 0 of set 20 with bank %0d's pointer at 0", label, coarse, bank);
      return;
    end
    expected = sb.holders(entry);

    case_multicasts.delete();
    incoming = line_of(32'h7008 + 16 * bank, 20, bank);
    id = issue(op, requester, incoming, 1'b0);
    wait_responses();
    settle();
    acks = int'(final_response[id][36:28]);
    found = 0;
    sent = '0;
    foreach (case_multicasts[m])
      if (case_multicasts[m][295:256] == coarse) begin
        found = 1;
        sent = case_multicasts[m][255:0];
      end
    if (final_result[id] != (op == OP_RDS ? R_DATA_EXCL : R_DATA_MOD) || !final_response[id][42] || !found)
      failure = $sformatf("%s: %s from %0d on %h answered %s with victim flag %0d, and %0d invalidations of the coarse line %h", label,
                          opcode_name(op), requester, incoming, result_name(final_result[id]), final_response[id][42], found, coarse);
    else if (sent != expected || acks != $countones(expected))
      failure = $sformatf("%s: %s from node %0d evicted coarse line %h (groups %h, %0d present nodes): invalidation to %0d nodes, %0d acks, expected %0d; left out: %s",
                          label, opcode_name(op), requester, coarse, entry.groups, $countones(expected), $countones(sent), acks,
                          $countones(expected), node_list(expected & ~sent));
    fate = sent[requester] ? "invalidated" : "not invalidated";
    $display("coarse_victim: %s: %s from %0d took coarse line %h as its victim, %0d of its %0d present nodes invalidated with %0d acks, the requester %s",
             label, opcode_name(op), requester, coarse, $countones(sent & expected), $countones(expected), acks, fate);
  endtask

  task automatic test_coarse_victim();
    bit [39:0] pool_lines [$];
    string failures [$];
    for (int k = 0; k < 256; k++) pool_lines.push_back(line_of(32'h1000 + k, 64 + k / 4, k % 4));
    make_spilled_lines(pool_lines, 8'd100, 5);
    settle();
    if (sb.pool_used != 256) tb_fail($sformatf("pool holds %0d vectors after filling", sb.pool_used));
    for (int k = 0; k < 3; k++) begin
      string failure;
      case (k)
        0: coarse_victim_case(OP_RDS, 8'd30, 2, "requester outside the victim's group", failure);
        1: coarse_victim_case(OP_RDS, 8'd106, 1, "ECO1-S1, requester holds the victim's line", failure);
        default: coarse_victim_case(OP_RDO, 8'd105, 3, "requester holds the victim's line, read own", failure);
      endcase
      if (failure != "") failures.push_back(failure);
    end
    if (failures.size() != 0)
      tb_fail(failures.size() == 1 ? failures[0] : $sformatf("%s; %0d more: %s", failures[0], failures.size() - 1, failures[1]));
  endtask

  // A write of a new hash or slice value in CONTROL, around the handshake of
  // the first request after the sweep. Either the write is taken and the
  // request uses the new value, or the write gets ERROR and the request uses
  // the old one. From a core reset with CONTROL at slice 5 and hash 0, hclk
  // is aligned to a rising edge of clk and the write starts at its next
  // falling edge, so within a pass the write reaches the registers in the
  // same cycle after that clk edge in every trial. The request is offered
  // spacing cycles after it, and so meets the write one cycle later at each
  // spacing.
  task automatic control_lock_trial(bit slice_change, real phase, int spacing, string label, output bit taken);
    bit [39:0] line;
    bit [39:0] probe;
    bit [31:0] value;
    bit [31:0] unused;
    bit error;
    bit completed;
    int first;
    int second;
    longint start;
    bit [3:0] want;
    bit [47:0] response;
    string answer;
    string field;
    taken = 0;
    sb.name = label;
    hclk_phase_ns = phase;
    #(0.3);
    core_reset(20.0);
    wait_sweep();
    wait_cycles(4);
    reg_write(A_CONTROL, 32'h50);

    // Line 0x0000554255 is bank 1, set 9 without the hash and bank 0, set 92 with it.
    value = slice_change ? 32'h60 : 32'h51;
    line = make_line(26'h155, 8'd9, 2'd1, slice_change ? 4'd6 : 4'd5);
    sb.policy_unsettled = 1;
    hclk_align = 1;
    @(negedge hclk);
    @(posedge clk);
    start = cycle;
    first = issue(OP_RDS, 8'd9, line, 1'b0);
    request_queue[request_queue.size() - 1].not_before = start + spacing;
    ahb_access(1'b1, A_CONTROL, value, 3'd2, unused, error, completed);
    if (!completed) tb_fail($sformatf("%s: CONTROL write did not complete", label));
    taken = completed && !error;
    if (taken) register_written(A_CONTROL, value);
    sb.policy_unsettled = 0;
    sb.process_arrivals();
    wait_responses();
    if (accept_edge[first] != start + spacing)
      tb_fail($sformatf("%s: request taken at cycle %0d, offered at %0d", label, accept_edge[first], start + spacing));
    check_register(A_CONTROL, label);
    check_register(A_STATUS, label);

    // what the first request used
    if (taken) answer = "OKAY";
    else answer = "ERROR";
    if (slice_change) field = "slice";
    else field = "hash";
    want = slice_change && !taken ? R_ERROR : R_DATA_EXCL;
    if (final_result[first] != want)
      tb_fail($sformatf("%s: CONTROL write of %h answered %s, and RDS from 9 on %h (slice field %0d) answered %s, expected %s", label,
                        value, answer, line, line[3:0], result_name(final_result[first]), result_name(want)));

    // A read from node 10 on the line, under the value that the write left, is
    // forwarded to node 9 only if the first request used that value too.
    probe = line;
    probe[3:0] = sb.slice_id;
    second = issue(OP_RDS, 8'd10, probe, 1'b0);
    wait_id(second);
    response = final_response[second];
    if (final_result[first] == R_DATA_EXCL && probe == line) begin
      if (response[19:16] != R_DATA_OWNER || response[27:20] != 8'd9 || response[36:28] != 9'd1)
        tb_fail($sformatf("%s: CONTROL write of %h answered %s, then RDS from 10 on %h answered %s from node %0d with %0d acks, expected DATA_OWNER from node 9 with 1 ack, so the first request did not use the %s that the write left",
                          label, value, answer, probe, result_name(response[19:16]), response[27:20], response[36:28], field));
    end else if (response[19:16] != R_DATA_EXCL)
      tb_fail($sformatf("%s: RDS from 10 on %h, where the first request installed nothing, answered %s", label, probe,
                        result_name(response[19:16])));
    settle();
  endtask

  task automatic test_control_lock();
    real phases [4] = '{0.10, 0.94, 1.21, 2.05};
    string label;
    int trials;
    trials = 0;
    foreach (phases[pass])
      for (int which = 0; which < 2; which++) begin
        string kind;
        string refused;
        string accepted;
        int first_taken;
        if (which == 0) kind = "hash";
        else kind = "slice";
        refused = "";
        accepted = "";
        first_taken = -1;
        for (int spacing = 1; spacing <= 16; spacing++) begin
          bit taken;
          label = $sformatf("control_lock pass %0d (hclk %0.2f ns after clk), %s write, request at spacing %0d", pass, phases[pass], kind,
                            spacing);
          control_lock_trial(1'(which), phases[pass], spacing, label, taken);
          if (taken) begin
            accepted = {accepted, $sformatf(" %0d", spacing)};
            if (first_taken < 0) first_taken = spacing;
          end else begin
            refused = {refused, $sformatf(" %0d", spacing)};
            // a write that meets the request earlier than a taken one must be taken too
            if (first_taken >= 0)
              tb_fail($sformatf("%s: write refused, though it was taken with the request at spacing %0d", label, first_taken));
          end
          trials++;
        end
        sb.name = test_name;
        if (refused == "")
          tb_fail($sformatf("control_lock pass %0d, %s write: the write was taken at every spacing, so the first request's handshake was not met",
                            pass, kind));
        if (accepted == "")
          tb_fail($sformatf("control_lock pass %0d, %s write: the write was refused at every spacing, so the first request's handshake was not met",
                            pass, kind));
        $display("control_lock: pass %0d (hclk %0.2f ns after clk), %s write: refused with the request at spacings%s; taken at spacings%s",
                 pass, phases[pass], kind, refused, accepted);
      end
    $display("control_lock: %0d trials, each from a core reset", trials);
  endtask

  // An SM line that a read makes SC coarse, with two requests behind the
  // change that are retried while its forward counts, then a read or NCR.
  // The pool is full, so the fifth sharer makes the line coarse.
  int handover_served = 0;
  int handover_window = 0;

  function automatic bit [7:0] handover_node(bit [3:0] op, bit last);
    case (op)
      OP_EVC: return 8'd183;
      OP_WBE: return 8'd59;
      OP_NCR: return 8'd250;
      default: return last ? 8'd60 : 8'd100;
    endcase
  endfunction

  task automatic coarse_handover_case(int index, int gaps [3], bit [3:0] ops [4]);
    bit [39:0] line;
    bit [7:0] nodes [4];
    int offsets [4];
    int ids [4];
    longint start;
    string label;
    bit hit;
    entry_t entry;
    bit [47:0] response;
    line = line_of(32'h8100 + index, 160 + index / 4, index % 4);
    label = $sformatf("coarse_handover case %0d (%s %0d after the change, %s %0d after it, %s %0d after that)", index,
                      opcode_name(ops[1]), gaps[0], opcode_name(ops[2]), gaps[1], opcode_name(ops[3]), gaps[2]);
    sb.name = label;

    // SM, owner 59, sharers 59, 183, 190 and 204 in pointers
    expect_result(OP_RDO, 8'd59, line, R_DATA_MOD);
    expect_result(OP_RDS, 8'd183, line, R_DATA_OWNER, 1);
    expect_result(OP_RDS, 8'd190, line, R_DATA_OWNER, 1);
    expect_result(OP_RDS, 8'd204, line, R_DATA_OWNER, 1);
    settle();
    sb.lookup(line, hit, entry);
    if (!hit || entry.state != ST_SM || entry.owner != 8'd59 || entry.format != FMT_POINTERS || $countones(entry.sharers) != 4) begin
      tb_fail($sformatf("%s: line %h is not SM of owner 59 with four sharers in pointers", label, line));
      return;
    end

    // the change, the two retried requests and the read
    offsets[0] = 0;
    for (int k = 1; k < 4; k++) offsets[k] = offsets[k - 1] + gaps[k - 1];
    nodes[0] = 8'd198;
    for (int k = 1; k < 4; k++) nodes[k] = handover_node(ops[k], k == 3);
    start = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      ids[k] = issue(ops[k], nodes[k], line, 1'b0);
      request_queue[request_queue.size() - 1].not_before = start + offsets[k];
    end
    wait_responses();
    for (int k = 1; k < 4; k++)
      if (accept_edge[ids[k]] - accept_edge[ids[0]] != offsets[k])
        tb_fail($sformatf("%s: %s from %0d taken %0d cycles after the change, offered at %0d", label, opcode_name(ops[k]), nodes[k],
                          accept_edge[ids[k]] - accept_edge[ids[0]], offsets[k]));

    response = final_response[ids[0]];
    if (response[19:16] != R_DATA_OWNER || response[27:20] != 8'd59 || response[36:28] != 9'd1)
      tb_fail($sformatf("%s: RDS from 198, the fifth sharer, answered %s from node %0d with %0d acks, expected DATA_OWNER from node 59 with 1 ack",
                        label, result_name(response[19:16]), response[27:20], response[36:28]));
    response = final_response[ids[3]];
    if (response[19:16] != R_RETRY) begin
      bit [3:0] want;
      want = ops[3] == OP_NCR ? R_NC_DATA : R_DATA_SHARED;
      handover_served++;
      if (gaps[0] == 2) handover_window++;
      if (response[19:16] != want || response[27:20] != nodes[3] || response[36:28] != 9'd0 || response[42])
        tb_fail($sformatf("%s: %s from %0d on the SC coarse line answered %s from node %0d with %0d acks, expected %s from node %0d with none",
                          label, opcode_name(ops[3]), nodes[3], result_name(response[19:16]), response[27:20], response[36:28],
                          result_name(want), nodes[3]));
    end
    settle();

    // The line stays SC coarse, so a non-caching read goes to memory.
    request(OP_NCR, 8'd251, line, response);
    if (response[19:16] != R_NC_DATA || response[36:28] != 9'd0)
      tb_fail($sformatf("%s: NCR from 251 after the case answered %s from node %0d with %0d acks, expected NC_DATA with none", label,
                        result_name(response[19:16]), response[27:20], response[36:28]));
    settle();
  endtask

  // The change is a pool writer, so req_ready is low four cycles after it, as
  // it is four cycles after each retried RDS, EVC or WBE, which are pool
  // writers behind an older request on the line. A request due in such a
  // cycle cannot be taken there.
  function automatic bit handover_reachable(bit [3:0] ops [4], int offsets [4]);
    for (int k = 1; k < 4; k++)
      for (int j = 0; j < k; j++)
        if (offsets[k] == offsets[j] + 4 && (j == 0 || ops[j] != OP_NCR)) return 0;
    return 1;
  endfunction

  task automatic test_coarse_handover();
    bit [39:0] pool_lines [$];
    bit [3:0] retried [4] = '{OP_EVC, OP_NCR, OP_WBE, OP_RDS};
    int cases;
    int combinations;
    int unreachable;
    for (int k = 0; k < 256; k++) pool_lines.push_back(line_of(32'h1000 + k, 64 + k / 4, k % 4));
    make_spilled_lines(pool_lines, 8'd100, 5);
    settle();
    if (sb.pool_used != 256) tb_fail($sformatf("pool holds %0d vectors after filling", sb.pool_used));
    ack_delay_min = 1;
    ack_delay_max = 1;
    cases = 0;
    combinations = 0;
    unreachable = 0;

    // Every gap and read is tried. With the first retried request two cycles
    // after the change every pair of retried kinds is tried, elsewhere one pair
    // in turn.
    for (int first_gap = 1; first_gap <= 4; first_gap++)
      for (int second_gap = 2; second_gap <= 4; second_gap++)
        for (int read_gap = 1; read_gap <= 5; read_gap++)
          for (int read = 0; read < 2; read++) begin
            int gaps [3];
            int offsets [4];
            int tried;
            gaps = '{first_gap, second_gap, read_gap};
            offsets = '{0, first_gap, first_gap + second_gap, first_gap + second_gap + read_gap};
            tried = 0;
            for (int pair = 0; pair < 16; pair++) begin
              bit [3:0] ops [4];
              int turn;
              turn = (pair + combinations) % 16;
              ops = '{OP_RDS, retried[turn % 4], retried[turn / 4], read == 0 ? OP_RDS : OP_NCR};
              if (!handover_reachable(ops, offsets)) continue;
              coarse_handover_case(cases, gaps, ops);
              cases++;
              tried++;
              if (first_gap != 2) break;
            end
            if (tried == 0) unreachable++;
            combinations++;
          end
    sb.name = test_name;
    $display("coarse_handover: %0d cases over %0d combinations of gaps and read, %0d reads served (%0d with the first retried request two cycles after the change); %0d combinations cannot be taken, as a request falls in the change's pool bubble",
             cases, combinations, handover_served, handover_window, unreachable);
    if (handover_window == 0) tb_fail("coarse_handover: no read was served with the first retried request two cycles after the change");
  endtask

  // random stress on a few sets
  task automatic test_stress(int count);
    bit [39:0] lines [$];
    int requests_before;
    int served_before;
    int retries_before;
    int victims_before;
    requests_before = sb.requests;
    served_before = sb.served;
    retries_before = sb.retries;
    victims_before = sb.victims;
    mix = '{40, 15, 8, 15, 8, 7, 7};
    for (int k = 0; k < 48; k++) lines.push_back(line_of(32'hF00 + k, 90 + k % 4, k % 2));
    working_set = lines;
    hot_set.delete();
    caching_nodes = 24;
    ack_delay_min = 1;
    ack_delay_max = 40;
    inv_ready_percent = 70;
    cmp_ready_percent = 70;
    workload_on = 1;
    for (int k = 0; k < count / 500; k++) begin
      wait_cycles(500);
      if (k % 4 == 3) begin
        inv_ready_force_low = 1;
        wait_cycles(60);
        inv_ready_force_low = 0;
      end
      if (k % 5 == 4) begin
        cmp_ready_force_low = 1;
        wait_cycles(60);
        cmp_ready_force_low = 0;
      end
    end
    workload_on = 0;
    settle();
    check_register(A_POOL);
    check_register(A_DROPPED_ACKS);
    $display("stress: %0d requests on 48 lines in 8 sets, %0d served, %0d RETRY, %0d victims", sb.requests - requests_before,
             sb.served - served_before, sb.retries - retries_before, sb.victims - victims_before);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload(2000, 12000);
      "bank_alternate": test_bank_alternate();
      "formats": test_formats();
      "victims": test_victims();
      "retry_full": test_retry_full();
      "absent_nodes": test_absent_nodes();
      "ack_errors": test_ack_errors();
      "registers": test_registers();
      "resets": test_resets();
      "resets_ahb": test_resets_ahb();
      "review": test_review();
      "stress": test_stress(10000);
      "victim_retry": test_victim_retry();
      "reset_enables": test_reset_enables();
      "coarse_victim": test_coarse_victim();
      "control_lock": test_control_lock();
      "coarse_handover": test_coarse_handover();
      default: tb_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run can chain tests (+test=resets+resets_ahb). Each test after the
  // first starts as at power-up: both resets, the sweep, the bench's defaults.
  task automatic restart();
    settle();
    inv_ready_percent = 100;
    cmp_ready_percent = 100;
    inv_ready_force_low = 0;
    cmp_ready_force_low = 0;
    ack_delay_min = 1;
    ack_delay_max = 12;
    ack_flood = 0;
    duplicate_acks = 0;
    same_cycle_ack_armed = 0;
    workload_on = 0;
    working_set.delete();
    hot_set.delete();
    hot_percent = 15;
    caching_nodes = 128;
    resend_delay_max = 6;
    requests_in_reset = 0;
    watch_enables = 0;
    record_enables = 0;
    @(negedge clk);
    #(0.3);
    both_resets(20.0);
    wait_sweep();
    wait_cycles(4);
  endtask

  // watchdog
  initial begin
    #(120_000.0);
    $display("BENCH FAIL: watchdog expired in %s", test_name);
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sb = new(test_name);

    // power-up: both resets, then the sweep
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(40.3);
    hresetn = 1'b1;
    #(2.1);
    rst_n = 1'b1;
    reset_rise_posedge = posedges;
    sweep_watch = 1;
    wait_sweep();
    wait_cycles(4);

    begin
      string parts [$];
      int start;
      start = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == "+") begin
          parts.push_back(test_name.substr(start, k - 1));
          start = k + 1;
        end
      foreach (parts[k]) begin
        if (k > 0) restart();
        test_name = parts[k];
        sb.name = test_name;
        run_test(test_name);
      end
    end

    settle();
    sb.summary();
    $display("%s: %0d AHB transfers, latency of every response %0d cycles", test_name, ahb_transfers, sb.latency_max);
    if (sb.errors == 0 && tb_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d scoreboard and %0d test mismatches", sb.errors, tb_errors);
    $finish;
  end

endmodule
