// Scoreboard of the thistle-dir bench, following the interface specification
`timescale 1ns / 1ps

package thistle_tb_pkg;

  localparam int PEND_DEPTH = 16;
  localparam int LATENCY = 8;
  localparam int WRITE_BUFFER_SLOTS = 6;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sd1000000;

  // macro pins, as the macro models report them: slot 4 * bank + way for the
  // directory macros, 16 and 17 for the low and high pool halves
  localparam int MACROS = 18;
  bit [MACROS-1:0] macro_enable;
  bit [MACROS-1:0] macro_write;
  int macro_slot [string];
  string macro_strangers [$];

  function automatic int text_index(string text, string word);
    for (int k = 0; k + word.len() <= text.len(); k++)
      if (text.substr(k, k + word.len() - 1) == word) return k;
    return -1;
  endfunction

  // The slot comes from the instance name, which keeps its hierarchy in the
  // RTL and in both netlists (dir_array.bank_macros[b].way_macro[w].macro.macro).
  function automatic int slot_of_macro(string name);
    int bank;
    int way;
    bank = text_index(name, "bank_macros[");
    way = text_index(name, "way_macro[");
    if (bank >= 0 && way >= 0) begin
      bank = name.getc(bank + 12) - "0";
      way = name.getc(way + 10) - "0";
      if (bank >= 0 && bank < 4 && way >= 0 && way < 4) return 4 * bank + way;
      return -1;
    end
    if (text_index(name, "pool.low_half") >= 0) return 16;
    if (text_index(name, "pool.high_half") >= 0) return 17;
    return -1;
  endfunction

  function automatic void note_macro_pins(string name, bit enable, bit write);
    int slot;
    if (!macro_slot.exists(name)) begin
      macro_slot[name] = slot_of_macro(name);
      if (macro_slot[name] < 0) macro_strangers.push_back(name);
    end
    slot = macro_slot[name];
    if (slot < 0) return;
    macro_enable[slot] = enable;
    macro_write[slot] = write;
  endfunction

  // opcodes
  localparam bit [3:0] OP_RDS = 4'd0;
  localparam bit [3:0] OP_RDO = 4'd1;
  localparam bit [3:0] OP_UPG = 4'd2;
  localparam bit [3:0] OP_WBE = 4'd3;
  localparam bit [3:0] OP_EVC = 4'd4;
  localparam bit [3:0] OP_NCR = 4'd5;
  localparam bit [3:0] OP_WRI = 4'd6;

  // results
  localparam bit [3:0] R_DATA_SHARED = 4'd0;
  localparam bit [3:0] R_DATA_EXCL = 4'd1;
  localparam bit [3:0] R_DATA_MOD = 4'd2;
  localparam bit [3:0] R_DATA_OWNER = 4'd3;
  localparam bit [3:0] R_DATA_AFTER = 4'd4;
  localparam bit [3:0] R_UPGRADE = 4'd5;
  localparam bit [3:0] R_WB_OK = 4'd6;
  localparam bit [3:0] R_EVICT_OK = 4'd7;
  localparam bit [3:0] R_NC_DATA = 4'd8;
  localparam bit [3:0] R_WRITE_OK = 4'd9;
  localparam bit [3:0] R_RETRY = 4'd14;
  localparam bit [3:0] R_ERROR = 4'd15;

  // entry states, formats and multicast kinds
  localparam bit [2:0] ST_I = 3'd0;
  localparam bit [2:0] ST_EC = 3'd1;
  localparam bit [2:0] ST_SC = 3'd2;
  localparam bit [2:0] ST_EM = 3'd3;
  localparam bit [2:0] ST_SM = 3'd4;
  localparam bit [2:0] ST_UNCHANGED = 3'd7;
  localparam bit [1:0] FMT_POINTERS = 2'd0;
  localparam bit [1:0] FMT_SPILLED = 2'd1;
  localparam bit [1:0] FMT_COARSE = 2'd2;
  localparam bit [1:0] K_INVALIDATE = 2'd0;
  localparam bit [1:0] K_INVALIDATE_WB = 2'd1;
  localparam bit [1:0] K_FORWARD_SHARED = 2'd2;
  localparam bit [1:0] K_FORWARD_WB = 2'd3;

  // registers
  localparam bit [11:0] A_CONTROL = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_POOL = 12'h008;
  localparam bit [11:0] A_PARITY_ERRORS = 12'h00C;
  localparam bit [11:0] A_PARITY_WHERE = 12'h010;
  localparam bit [11:0] A_DROPPED_ACKS = 12'h014;
  localparam bit [11:0] A_PRESENT0 = 12'h020;

  function automatic string result_name(bit [3:0] code);
    case (code)
      R_DATA_SHARED: return "DATA_SHARED";
      R_DATA_EXCL: return "DATA_EXCL";
      R_DATA_MOD: return "DATA_MOD";
      R_DATA_OWNER: return "DATA_OWNER";
      R_DATA_AFTER: return "DATA_AFTER";
      R_UPGRADE: return "UPGRADE";
      R_WB_OK: return "WB_OK";
      R_EVICT_OK: return "EVICT_OK";
      R_NC_DATA: return "NC_DATA";
      R_WRITE_OK: return "WRITE_OK";
      R_RETRY: return "RETRY";
      R_ERROR: return "ERROR";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string opcode_name(bit [3:0] code);
    case (code)
      OP_RDS: return "RDS";
      OP_RDO: return "RDO";
      OP_UPG: return "UPG";
      OP_WBE: return "WBE";
      OP_EVC: return "EVC";
      OP_NCR: return "NCR";
      OP_WRI: return "WRI";
      default: return $sformatf("op%0d", code);
    endcase
  endfunction

  // request packing
  function automatic bit [11:0] request_parity(bit [67:0] low);
    bit [11:0] parity;
    parity = '0;
    for (int j = 0; j < 68; j++) parity[j % 12] ^= low[j];
    return parity;
  endfunction

  function automatic bit [39:0] make_line(bit [25:0] tag, bit [7:0] set_index, bit [1:0] bank, bit [3:0] slice_id);
    return {tag, set_index, bank, slice_id};
  endfunction

  function automatic bit [79:0] pack_request(bit [3:0] op, bit [7:0] node, bit [15:0] tag, bit [39:0] line);
    bit [67:0] low;
    low = {line, tag, node, op};
    return {request_parity(low), low};
  endfunction

  function automatic bit [255:0] expand_groups(bit [31:0] groups);
    bit [255:0] mask;
    mask = '0;
    for (int g = 0; g < 32; g++) if (groups[g]) mask[8*g +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic bit [31:0] groups_of(bit [255:0] mask);
    bit [31:0] groups;
    for (int g = 0; g < 32; g++) groups[g] = |mask[8*g +: 8];
    return groups;
  endfunction

  function automatic bit kind_allows(bit [1:0] kind, bit [2:0] ack_kind);
    case (kind)
      K_INVALIDATE: return ack_kind == 3'd0;
      K_INVALIDATE_WB: return ack_kind == 3'd0 || ack_kind == 3'd1;
      K_FORWARD_SHARED: return ack_kind == 3'd2;
      default: return ack_kind == 3'd3;
    endcase
  endfunction

  typedef struct {
    bit [2:0] state;
    bit [25:0] tag;
    bit [39:0] line;
    bit [1:0] format;
    bit [7:0] owner;
    bit [255:0] sharers;
    bit [31:0] groups;
    bit parity_bad;
  } entry_t;

  typedef struct {
    bit valid;
    bit sent;
    bit empty;
    longint alloc_edge;
    longint sent_edge;
    longint empty_edge;
    longint free_edge;
    longint last_ack_edge;
    bit [255:0] mask;
    bit [255:0] mask_alt;
    bit [255:0] outstanding;
    bit [255:0] acked;
    bit [39:0] line;
    bit [1:0] bank;
    bit [7:0] set_index;
    bit [1:0] way;
    bit [1:0] kind;
    bit [7:0] requester;
    int count;
  } pending_t;

  typedef struct {
    bit [79:0] data;
    longint cycle;
    int id;
    bit flag;
    bit flag_seen;
    int same_line_gap;
    int older_in_flight;
  } request_t;

  typedef struct {
    request_t request;
    bit [47:0] response;
    longint cycle;
  } arrival_t;

  typedef struct {
    int id;
    bit [3:0] result;
    bit [47:0] response;
  } outcome_t;

  typedef struct {
    bit [3:0] result;
    bit [3:0] result_alt;
    bit [7:0] node;
    bit [7:0] node_alt;
    bit multicast;
    bit [1:0] kind;
    bit [255:0] destinations;
    bit [255:0] destinations_alt;
    bit [2:0] new_state;
    bit [7:0] new_owner;
    bit [255:0] new_sharers;
  } expect_t;

  typedef struct {
    arrival_t arrival;
    expect_t expected;
    bit [1:0] bank;
    bit [7:0] set_index;
    bit [3:0] candidates;
    bit [3:0] replaceable;
    bit [3:0] rule_ways;
    bit exact;
    int pointer;
  } deferred_t;

  typedef struct {
    bit [319:0] data;
    longint cycle;
  } multicast_seen_t;

  // edges at which one pending entry was valid
  typedef struct {
    int index;
    longint valid_from;
    longint freed_at;
  } lifetime_t;

  // ways that a request found or chose, busy for younger misses on its set
  typedef struct {
    longint cycle;
    bit [35:0] line;
    bit [1:0] bank;
    bit [7:0] set_index;
    bit [3:0] must;
    bit [3:0] may;
    int found;
    bit unsure;
  } claim_t;

  class thistle_scoreboard;

    // directory and pool
    entry_t directory [4][256][4];
    int pool_used;
    int pool_peak;

    // pending table
    pending_t pending [PEND_DEPTH];
    pending_t freed_entries [$];
    int send_order [$];
    int completion_order [$];
    longint line_free_edge [bit [35:0]];
    longint way_free_edge [4096];

    // requests and responses
    request_t in_flight [$];
    arrival_t arrivals [$];
    multicast_seen_t multicasts_seen [$];
    claim_t claims [$];
    outcome_t outcomes [$];
    bit blocked;
    // A CONTROL write that races a request holds the responses until its own
    // answer tells which hash and slice the request had to use.
    bit policy_unsettled;
    deferred_t deferred;
    longint recent_edge [8];
    bit [35:0] recent_line [8];
    int recent_next;

    // the request processed last, for the coarse retry cause
    longint prior_cycle;
    bit [39:0] prior_line;
    bit prior_known;
    bit prior_changed;
    bit prior_coarse_before;

    // history for the retry causes
    longint chain_edge [1024];
    bit [3:0] bank_read [256];
    bit [3:0] bank_taken [256];
    byte bank_writes [256][4];
    lifetime_t lifetimes [$];

    // victim pointers: responses of each bank with the victim flag since the
    // core reset, older ones counted and the last few kept by handshake edge
    int victims_counted [4];
    longint victim_edges [4][$];
    // Where the pending entry of an invalid way may or may not have been seen
    // at the read, a miss may fill either of two invalid ways and nothing at
    // the ports tells which. The way numbers of that set are then unknown
    // until the set is empty again.
    bit layout_known [4][256];
    int pointer_checks;

    // registers
    bit hash;
    bit [3:0] slice_id;
    bit [255:0] present;
    bit inject_armed;
    bit live;
    int entry_parity_errors;
    int request_parity_errors;
    bit [12:0] parity_where;
    int dropped_acks;

    // statistics
    int errors;
    int requests;
    int served;
    int retries;
    int error_responses;
    int retries_busy_line;
    int retries_other;
    int retries_chain;
    int flagged;
    int multicasts;
    int acks_counted;
    int completions;
    int victims;
    int latency_max;
    int pending_peak;
    int result_count [16];
    int spills;
    int coarse_made;
    int unspills;
    longint edge_now;
    bit trace;
    string name;

    function new(string test_name);
      name = test_name;
      trace = $test$plusargs("trace");
      errors = 0;
      latency_max = 0;
      pending_peak = 0;
      requests = 0;
      served = 0;
      retries = 0;
      error_responses = 0;
      retries_busy_line = 0;
      retries_other = 0;
      retries_chain = 0;
      flagged = 0;
      multicasts = 0;
      acks_counted = 0;
      completions = 0;
      victims = 0;
      spills = 0;
      coarse_made = 0;
      unspills = 0;
      pointer_checks = 0;
      edge_now = 0;
      foreach (result_count[k]) result_count[k] = 0;
      reset_core();
    endfunction

    function void fail(string text);
      if (errors == 0) $display("BENCH FAIL in %s: edge %0d: %s", name, edge_now, text);
      errors++;
      $error("%s edge %0d: %s", name, edge_now, text);
    endfunction

    function string set_text(bit [1:0] bank, bit [7:0] set_index, longint hs);
      string text;
      text = "";
      for (int w = 0; w < 4; w++) begin
        bit m1, m2;
        way_busy(bank, set_index, w, hs, m1, m2);
        text = {text, $sformatf(" [way %0d state %0d line %h busy %0d/%0d freed %0d]", w, directory[bank][set_index][w].state,
                               directory[bank][set_index][w].line, m1, m2, way_free_edge[{bank, set_index, 2'(w)}])};
      end
      return text;
    endfunction

    function void lookup(bit [39:0] line, output bit hit, output entry_t entry);
      bit [1:0] bank;
      bit [7:0] set_index;
      index_of(line, bank, set_index);
      hit = 0;
      entry = '{default: '0};
      for (int w = 0; w < 4; w++)
        if (directory[bank][set_index][w].state != ST_I && directory[bank][set_index][w].tag == line[39:14]) begin
          hit = 1;
          entry = directory[bank][set_index][w];
        end
    endfunction

    function bit line_pending(bit [39:0] line);
      for (int p = 0; p < PEND_DEPTH; p++)
        if (pending[p].valid && pending[p].line[39:4] == line[39:4]) return 1;
      return 0;
    endfunction

    // core reset: directory empty, free map empty, registers at reset values
    function void reset_core();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 4; w++) begin
            directory[b][s][w] = '{default: '0};
          end
      pool_used = 0;
      pool_peak = 0;
      for (int p = 0; p < PEND_DEPTH; p++) begin
        pending[p] = '{default: '0};
        pending[p].free_edge = LONG_AGO;
      end
      send_order.delete();
      completion_order.delete();
      freed_entries.delete();
      line_free_edge.delete();
      for (int k = 0; k < 4096; k++) way_free_edge[k] = LONG_AGO;
      in_flight.delete();
      arrivals.delete();
      multicasts_seen.delete();
      claims.delete();
      blocked = 0;
      policy_unsettled = 0;
      for (int k = 0; k < 8; k++) begin
        recent_edge[k] = LONG_AGO;
        recent_line[k] = '0;
      end
      recent_next = 0;
      prior_cycle = LONG_AGO;
      prior_line = '0;
      prior_known = 0;
      prior_changed = 0;
      prior_coarse_before = 0;
      for (int k = 0; k < 256; k++) begin
        bank_read[k] = '0;
        bank_taken[k] = '0;
        for (int b = 0; b < 4; b++) bank_writes[k][b] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        victims_counted[b] = 0;
        victim_edges[b].delete();
        for (int k = 0; k < 256; k++) layout_known[b][k] = 1;
      end
      lifetimes.delete();
      for (int k = 0; k < 1024; k++) chain_edge[k] = LONG_AGO;
      hash = 0;
      slice_id = 0;
      present = '1;
      inject_armed = 0;
      live = 0;
      entry_parity_errors = 0;
      request_parity_errors = 0;
      parity_where = '0;
      dropped_acks = 0;
    endfunction

    // addressing
    function void index_of(bit [39:0] line, output bit [1:0] bank, output bit [7:0] set_index);
      bank = line[5:4];
      set_index = line[13:6];
      if (hash) begin
        bank ^= line[15:14];
        set_index ^= line[23:16];
      end
    endfunction

    // The pointer that a miss taken at hs reads at its select: a response with
    // the victim flag moves it from its own cycle, so only those of requests
    // taken five or more edges before count.
    function int victim_pointer(bit [1:0] bank, longint hs);
      int count;
      count = victims_counted[bank];
      foreach (victim_edges[bank][k]) if (victim_edges[bank][k] <= hs - 5) count++;
      return count % 4;
    endfunction

    function void note_victim_taken(bit [1:0] bank, longint hs);
      while (victim_edges[bank].size() != 0 && victim_edges[bank][0] < hs - 16) begin
        void'(victim_edges[bank].pop_front());
        victims_counted[bank]++;
      end
      victim_edges[bank].push_back(hs);
    endfunction

    function int pointer_settled(bit [1:0] bank);
      return (victims_counted[bank] + victim_edges[bank].size()) % 4;
    endfunction

    function bit bank_in_flight(bit [1:0] bank, longint hs);
      for (longint t = hs - 5; t < hs; t++)
        if (t >= 0 && bank_taken[t % 256][bank]) return 1;
      return 0;
    endfunction

    // Ways that the pointer rule allows for a victim: the first way from the
    // pointer on that is not busy. A way whose pending entry may or may not
    // have been seen at the read leaves the next one possible too.
    function bit [3:0] pointer_ways(bit [1:0] bank, bit [7:0] set_index, int pointer, bit [3:0] must_busy, bit [3:0] may_busy);
      bit [3:0] allowed;
      allowed = '0;
      for (int k = 0; k < 4; k++) begin
        int w;
        w = (pointer + k) % 4;
        if (!must_busy[w] && directory[bank][set_index][w].state != ST_I) allowed[w] = 1'b1;
        if (!may_busy[w]) break;
      end
      return allowed;
    endfunction

    function string pointer_text(bit [1:0] bank, bit [7:0] set_index, int pointer, bit [3:0] allowed);
      string text;
      int named;
      text = $sformatf("bank %0d's victim pointer is %0d", bank, pointer);
      named = 0;
      for (int k = 0; k < 4; k++) begin
        int w;
        w = (pointer + k) % 4;
        if (allowed[w]) begin
          string lead;
          if (named == 0) lead = "so the victim is";
          else lead = "or";
          text = {text, $sformatf(", %s way %0d of set %0d (line %h, %0d holders)", lead, w, set_index,
                                  directory[bank][set_index][w].line, $countones(holders(directory[bank][set_index][w])))};
          named++;
        end
      end
      if (allowed == '0) text = {text, $sformatf(" and allows no way of set %0d", set_index)};
      return text;
    endfunction

    function bit [255:0] holders(entry_t entry);
      if (entry.state == ST_I) return '0;
      if (entry.format == FMT_COARSE) return expand_groups(entry.groups) & present;
      return entry.sharers;
    endfunction

    function int valid_count();
      int count = 0;
      for (int p = 0; p < PEND_DEPTH; p++) count += pending[p].valid;
      return count;
    endfunction

    // busy checks, as edges: a pending entry freed at or after hs+7 was valid
    // through the whole pipeline, one freed before hs-1 was gone before issue
    function void line_busy(bit [39:0] line, longint hs, output bit must, output bit may, output int index);
      longint free_edge;
      must = 0;
      may = 0;
      index = -1;
      for (int p = 0; p < PEND_DEPTH; p++)
        if (pending[p].valid && pending[p].line[39:4] == line[39:4]) begin
          must = 1;
          index = p;
        end
      free_edge = line_free_edge.exists(line[39:4]) ? line_free_edge[line[39:4]] : LONG_AGO;
      if (free_edge >= hs + 7) must = 1;
      may = must || free_edge >= hs - 1;
    endfunction

    function void way_busy(bit [1:0] bank, bit [7:0] set_index, int way, longint hs, output bit must, output bit may);
      longint free_edge;
      must = 0;
      for (int p = 0; p < PEND_DEPTH; p++)
        if (pending[p].valid && pending[p].bank == bank && pending[p].set_index == set_index && pending[p].way == way)
          must = 1;
      free_edge = way_free_edge[{bank, set_index, 2'(way)}];
      if (free_edge >= hs + 7) must = 1;
      may = must || free_edge >= hs - 1;
    endfunction

    function void note_claim(longint hs, bit [39:0] line, bit [1:0] bank, bit [7:0] set_index, bit [3:0] must, bit [3:0] may,
                             int found = -1, bit unsure = 1'b0);
      claim_t c;
      c.cycle = hs;
      c.line = line[39:4];
      c.bank = bank;
      c.set_index = set_index;
      c.must = must;
      c.may = may;
      c.found = found;
      c.unsure = unsure;
      while (claims.size() != 0 && claims[0].cycle < hs - 16) void'(claims.pop_front());
      claims.push_back(c);
    endfunction

    function void update_claim(longint hs, int way);
      foreach (claims[k])
        if (claims[k].cycle == hs) begin
          claims[k].must = 4'(1 << way);
          claims[k].may = '0;
          claims[k].found = -1;
          claims[k].unsure = 0;
        end
    endfunction

    // ways that older requests in flight on other lines of the set found or chose
    function void ways_of_others(bit [39:0] line, bit [1:0] bank, bit [7:0] set_index, longint hs, output bit [3:0] must,
                                 output bit [3:0] may);
      must = '0;
      may = '0;
      foreach (claims[k])
        if (claims[k].bank == bank && claims[k].set_index == set_index && claims[k].cycle < hs && claims[k].cycle >= hs - 5 &&
            claims[k].line != line[39:4]) begin
          must |= claims[k].must;
          may |= claims[k].must | claims[k].may;
        end
    endfunction

    // Ways found or chosen by older requests in flight (taken one to five
    // edges before) are busy, whatever their answers; older ones hold none.
    // The youngest such request that found or chose a way for this line gives
    // the way that a miss on the line must take, or tells that it is unsure.
    function void claimed_ways(bit [39:0] line, bit [1:0] bank, bit [7:0] set_index, longint hs, output bit [3:0] must,
                               output bit [3:0] may, output int forced, output bit unsure);
      must = '0;
      may = '0;
      forced = -1;
      unsure = 0;
      foreach (claims[k])
        if (claims[k].bank == bank && claims[k].set_index == set_index && claims[k].cycle < hs && claims[k].cycle >= hs - 5) begin
          must |= claims[k].must;
          may |= claims[k].must | claims[k].may;
          if (claims[k].line == line[39:4] && (claims[k].found >= 0 || claims[k].unsure)) begin
            forced = claims[k].found;
            unsure = claims[k].unsure;
          end
        end
    endfunction

    // Upper bound of the slots of a bank write buffer taken at an issue edge:
    // words of served requests not yet drained, plus one slot reserved by each
    // older request of the bank still in flight. A word drains at the earliest
    // in the cycle after its commit, and only in a cycle without a read of its
    // bank. A read is assumed for every request unless it can only have found
    // the buffer full.
    function int write_buffer_bound(bit [1:0] bank, longint at_edge);
      int words = 0;
      int reserved = 0;
      for (longint t = at_edge - 150; t < at_edge; t++) begin
        if (t < 0) continue;
        if (!bank_read[t % 256][bank] && words > 0) words--;
        words += bank_writes[t % 256][bank];
      end
      for (longint t = at_edge - 6; t < at_edge; t++)
        if (t >= 0 && bank_read[t % 256][bank]) reserved++;
      return words + reserved;
    endfunction

    // a request answered RETRY, or WB_OK with its entry unchanged, lets the
    // requests on its set in the next five cycles be retried
    function void note_chain(longint hs, bit [39:0] line);
      bit [1:0] bank;
      bit [7:0] set_index;
      index_of(line, bank, set_index);
      if (hs > chain_edge[{bank, set_index}]) chain_edge[{bank, set_index}] = hs;
    endfunction

    // Entries valid at the end of an edge. The scoreboard may learn of an
    // allocation only after a victim's multicast, well after the edge that
    // the RTL allocated it in, so occupancy is taken from the lifetimes and
    // not from a count made at each edge.
    function int occupancy(longint at_edge);
      int count = 0;
      foreach (lifetimes[k])
        if (lifetimes[k].valid_from <= at_edge && lifetimes[k].freed_at > at_edge) count++;
      return count;
    endfunction

    function bit pending_full_possible(longint hs, int older);
      int most = 0;
      for (longint t = hs - 1; t <= edge_now && t <= hs + 8; t++)
        if (t >= 0 && occupancy(t) > most) most = occupancy(t);
      return most + older >= PEND_DEPTH;
    endfunction

    // protocol table of the interface specification
    function expect_t protocol(bit [3:0] op, bit [7:0] r, bit hit, entry_t entry, bit pool_writer);
      expect_t x;
      bit [2:0] state;
      bit [7:0] h;
      bit [255:0] held;
      bit [255:0] rb;
      bit [255:0] grown;
      x = '{default: '0};
      x.result = R_ERROR;
      x.node = r;
      x.node_alt = r;
      x.new_state = ST_UNCHANGED;
      state = hit ? entry.state : ST_I;
      h = entry.owner;
      held = hit ? holders(entry) : '0;
      rb = '0;
      rb[r] = 1'b1;
      grown = held | rb;

      case (op)
        OP_RDS: begin
          if (state == ST_I) begin
            x.result = R_DATA_EXCL;
            x.new_state = ST_EC;
            x.new_owner = r;
            x.new_sharers = rb;
          end else if ((state == ST_EC || state == ST_EM || state == ST_SM) && h == r) begin
            x.result = R_ERROR;
          end else if (state == ST_EC) begin
            x.result = R_DATA_OWNER;
            x.node = h;
            x.node_alt = h;
            x.multicast = 1;
            x.kind = K_FORWARD_WB;
            x.destinations[h] = 1'b1;
            x.new_state = ST_SC;
            x.new_sharers = grown;
          end else if (state == ST_EM) begin
            x.result = R_DATA_OWNER;
            x.node = h;
            x.node_alt = h;
            x.multicast = 1;
            x.kind = K_FORWARD_SHARED;
            x.destinations[h] = 1'b1;
            x.new_state = ST_SM;
            x.new_owner = h;
            x.new_sharers = grown;
          end else if (state == ST_SC) begin
            x.result = R_DATA_SHARED;
            x.new_state = ST_SC;
            x.new_sharers = grown;
          end else begin
            x.result = R_DATA_OWNER;
            x.node = h;
            x.node_alt = h;
            x.multicast = 1;
            x.destinations[h] = 1'b1;
            x.new_sharers = grown;
            if ($countones(grown) > 4 && entry.format != FMT_SPILLED && !(pool_writer && pool_used < 256)) begin
              x.kind = K_FORWARD_WB;
              x.new_state = ST_SC;
            end else begin
              x.kind = K_FORWARD_SHARED;
              x.new_state = ST_SM;
              x.new_owner = h;
            end
          end
        end

        OP_RDO, OP_UPG: begin
          if (op == OP_UPG && (state == ST_EC || state == ST_EM) && h == r) begin
            x.result = R_UPGRADE;
            x.new_state = ST_EM;
            x.new_owner = r;
            x.new_sharers = rb;
          end else if (state == ST_I) begin
            x.result = R_DATA_MOD;
            x.new_state = ST_EM;
            x.new_owner = r;
            x.new_sharers = rb;
          end else if ((state == ST_EC || state == ST_EM) && h == r) begin
            x.result = R_ERROR;
          end else begin
            x.new_state = ST_EM;
            x.new_owner = r;
            x.new_sharers = rb;
            x.destinations = held & ~rb;
            x.destinations_alt = x.destinations;
            x.multicast = x.destinations != '0;
            if (state == ST_EC || state == ST_EM) begin
              x.result = R_DATA_AFTER;
              x.node = h;
              x.kind = K_INVALIDATE_WB;
              x.destinations = '0;
              x.destinations[h] = 1'b1;
              x.destinations_alt = x.destinations;
              x.multicast = 1;
            end else if (state == ST_SC) begin
              x.result = R_DATA_MOD;
              x.kind = K_INVALIDATE;
            end else if (h == r) begin
              x.result = R_UPGRADE;
              x.kind = K_INVALIDATE;
            end else begin
              x.result = R_DATA_AFTER;
              x.node = h;
              x.kind = K_INVALIDATE_WB;
            end
          end
        end

        OP_WBE: begin
          if ((state == ST_EC || state == ST_EM) && h == r) begin
            x.result = R_WB_OK;
            x.new_state = ST_I;
          end else if (state == ST_SM && h == r) begin
            x.result = R_WB_OK;
            x.new_sharers = held & ~rb;
            x.new_state = x.new_sharers != '0 ? ST_SC : ST_I;
          end else if (state == ST_SC && entry.format != FMT_COARSE && held[r]) begin
            x.result = R_WB_OK;
            x.new_sharers = held & ~rb;
            x.new_state = x.new_sharers != '0 ? ST_SC : ST_I;
          end else if (state == ST_SC && entry.format == FMT_COARSE && entry.groups[r[7:3]]) begin
            // A node of a recorded group that the present mask leaves out may
            // count as a possible sharer or not, so either answer is taken.
            x.result = R_WB_OK;
            if (!present[r]) x.result_alt = R_ERROR;
          end
        end

        OP_EVC: begin
          if (state == ST_EC && h == r) begin
            x.result = R_EVICT_OK;
            x.new_state = ST_I;
          end else if ((state == ST_EM || state == ST_SM) && h == r) begin
            x.result = R_ERROR;
          end else begin
            x.result = R_EVICT_OK;
            if ((state == ST_SC || state == ST_SM) && entry.format != FMT_COARSE && held[r]) begin
              x.new_sharers = held & ~rb;
              x.new_owner = h;
              x.new_state = x.new_sharers != '0 ? state : ST_I;
            end
          end
        end

        OP_NCR: begin
          if (state == ST_EC || state == ST_EM || state == ST_SM) begin
            if (h == r) x.result = R_ERROR;
            else begin
              x.result = R_DATA_OWNER;
              x.node = h;
              x.node_alt = h;
              x.multicast = 1;
              x.kind = K_FORWARD_SHARED;
              x.destinations[h] = 1'b1;
              x.destinations_alt = x.destinations;
            end
          end else x.result = R_NC_DATA;
        end

        OP_WRI: begin
          x.result = R_WRITE_OK;
          if (state != ST_I) begin
            x.new_state = ST_I;
            x.kind = K_INVALIDATE;
            x.destinations = held;
            x.destinations_alt = entry.format == FMT_COARSE ? held & ~rb : held;
            x.multicast = held != '0;
          end
        end

        default: x.result = R_ERROR;
      endcase
      if (op != OP_WRI) x.destinations_alt = x.destinations;
      if (x.result_alt == 4'd0) x.result_alt = x.result;
      return x;
    endfunction

    // encoding after an update
    function void encode(bit [1:0] bank, bit [7:0] set_index, int way, bit [2:0] state, bit [7:0] owner,
                         bit [255:0] sharers, bit pool_writer);
      int count;
      bit [1:0] old_format;
      old_format = directory[bank][set_index][way].format;
      directory[bank][set_index][way].state = state;
      directory[bank][set_index][way].owner = owner;
      count = $countones(sharers);
      if (state == ST_I || count <= 4) begin
        if (old_format == FMT_SPILLED) begin
          pool_used--;
          unspills++;
        end
        directory[bank][set_index][way].format = FMT_POINTERS;
        directory[bank][set_index][way].sharers = state == ST_I ? '0 : sharers;
        directory[bank][set_index][way].groups = '0;
      end else if (old_format == FMT_SPILLED) begin
        directory[bank][set_index][way].sharers = sharers;
      end else if (old_format != FMT_COARSE && pool_writer && pool_used < 256) begin
        directory[bank][set_index][way].format = FMT_SPILLED;
        directory[bank][set_index][way].sharers = sharers;
        pool_used++;
        spills++;
        if (pool_used > pool_peak) pool_peak = pool_used;
      end else begin
        if (old_format != FMT_COARSE) coarse_made++;
        directory[bank][set_index][way].format = FMT_COARSE;
        directory[bank][set_index][way].groups = groups_of(sharers);
        directory[bank][set_index][way].sharers = '0;
      end
    endfunction

    // pending allocation
    function void allocate(int index, bit [1:0] kind, bit [255:0] mask, bit [255:0] mask_alt, bit [39:0] line,
                           bit [1:0] bank, bit [7:0] set_index, int way, bit [7:0] requester, int count, longint at_edge);
      pending[index] = '{default: '0};
      pending[index].valid = 1;
      pending[index].alloc_edge = at_edge;
      pending[index].free_edge = NEVER;
      pending[index].mask = mask;
      pending[index].mask_alt = mask_alt;
      pending[index].outstanding = mask;
      pending[index].line = line;
      pending[index].bank = bank;
      pending[index].set_index = set_index;
      pending[index].way = 2'(way);
      pending[index].kind = kind;
      pending[index].requester = requester;
      pending[index].count = count;
      send_order.push_back(index);
      begin
        lifetime_t life;
        life.index = index;
        life.valid_from = at_edge;
        life.freed_at = NEVER;
        lifetimes.push_back(life);
        if (occupancy(at_edge) > pending_peak) pending_peak = occupancy(at_edge);
      end
    endfunction

    function bit index_free(int index, longint hs, string what);
      if (index >= PEND_DEPTH) begin
        fail($sformatf("%s pending index %0d beyond the table", what, index));
        return 0;
      end
      if (pending[index].valid || pending[index].free_edge > hs + 7) begin
        fail($sformatf("%s pending index %0d is still in use (freed at edge %0d)", what, index, pending[index].free_edge));
        return 0;
      end
      return 1;
    endfunction

    // requests seen at the west port
    function void note_request(longint at_edge, bit [79:0] data, int id);
      request_t q;
      q.data = data;
      q.cycle = at_edge;
      q.id = id;
      q.flag = 0;
      q.flag_seen = 0;
      q.same_line_gap = 1000;
      q.older_in_flight = 0;
      for (int k = 0; k < 8; k++) begin
        if (at_edge - recent_edge[k] <= 5) q.older_in_flight++;
        if (recent_line[k] == data[67:32] && at_edge - recent_edge[k] < q.same_line_gap)
          q.same_line_gap = int'(at_edge - recent_edge[k]);
      end
      recent_edge[recent_next] = at_edge;
      recent_line[recent_next] = data[67:32];
      recent_next = (recent_next + 1) % 8;
      begin
        bit [1:0] bank;
        bit [7:0] set_index;
        index_of(data[67:28], bank, set_index);
        bank_read[(at_edge + 1) % 256][bank] = 1'b1;
        bank_taken[at_edge % 256][bank] = 1'b1;
      end
      in_flight.push_back(q);
      requests++;
      live = 1;
    endfunction

    // req_ready low outside reset and sweep: the pool-writer bubble of the
    // request taken four edges before
    function void note_ready(longint at_edge, bit ready);
      bit found = 0;
      for (int k = in_flight.size() - 1; k >= 0; k--)
        if (in_flight[k].cycle == at_edge - 4) begin
          in_flight[k].flag = !ready;
          in_flight[k].flag_seen = 1;
          found = 1;
        end
      if (!ready && !found)
        fail("req_ready low with no request taken four cycles before");
    endfunction

    // responses
    function void note_response(longint at_edge, bit valid, bit [47:0] data);
      edge_now = at_edge;
      if (in_flight.size() != 0 && in_flight[0].cycle < at_edge - LATENCY) begin
        fail($sformatf("no response for the request taken at edge %0d (tag %h)", in_flight[0].cycle, in_flight[0].data[27:12]));
        void'(in_flight.pop_front());
      end
      if (!valid) begin
        if (in_flight.size() != 0 && in_flight[0].cycle == at_edge - LATENCY) begin
          fail($sformatf("response missing at edge %0d for the request taken at %0d", at_edge, in_flight[0].cycle));
          void'(in_flight.pop_front());
        end
        return;
      end
      if (in_flight.size() == 0 || in_flight[0].cycle != at_edge - LATENCY) begin
        fail($sformatf("response %h at edge %0d with no request taken at edge %0d", data, at_edge, at_edge - LATENCY));
        return;
      end
      begin
        arrival_t a;
        a.request = in_flight.pop_front();
        a.response = data;
        a.cycle = at_edge;
        if (int'(at_edge - a.request.cycle) > latency_max) latency_max = int'(at_edge - a.request.cycle);
        arrivals.push_back(a);
      end
      process_arrivals();
    endfunction

    function void process_arrivals();
      while (!blocked && !policy_unsettled && arrivals.size() != 0) process(arrivals.pop_front());
    endfunction

    function void report_outcome(request_t q, bit [3:0] result, bit [47:0] response);
      outcome_t o;
      if (trace)
        $display("trace %0d: %s from %0d on %h taken %0d: %s node %0d acks %0d pending %0d victim %0d/%0d flag %0d",
                 edge_now, opcode_name(q.data[3:0]), q.data[11:4], q.data[67:28], q.cycle, result_name(result),
                 response[27:20], response[36:28], response[41:37], response[42], response[47:43], q.flag);
      o.id = q.id;
      o.result = result;
      o.response = response;
      outcomes.push_back(o);
      result_count[result]++;
      if (result == R_RETRY) begin
        retries++;
        note_chain(q.cycle, q.data[67:28]);
      end
      else if (result == R_ERROR) error_responses++;
      else served++;
    endfunction

    function void process(arrival_t a);
      request_t q;
      bit [47:0] rsp;
      bit [3:0] op;
      bit [7:0] r;
      bit [39:0] line;
      longint hs;
      bit [3:0] got_result;
      bit [7:0] got_node;
      int got_acks;
      int got_pending;
      bit got_victim;
      int got_victim_pending;
      bit [1:0] bank;
      bit [7:0] set_index;
      bit format_error;
      bit parity_error;
      int parity_way;
      int hit_way;
      entry_t entry;
      bit busy_must;
      bit busy_may;
      int busy_index;
      bit in_mask_must;
      bit in_mask_may;
      bit wb_may;
      bit pend_may;
      bit retry_must;
      bit retry_may;
      bit flag_state;
      bit flag_must;
      bit flag_may;
      bit pool_writer;
      expect_t x;
      bit needs_way;
      int invalid_way;
      bit [3:0] must_busy;
      bit [3:0] may_busy;
      bit would_allocate;
      bit busy_retry;
      int free_way;
      bit victim_possible;
      bit [3:0] claim_must;
      bit [3:0] claim_may;
      int forced_way;
      bit forced_unsure;
      int older_found;
      bit older_unsure;
      bit [3:0] others_must;
      bit [3:0] others_may;
      bit claim_unsure;
      int claim_found;
      bit coarse_now;
      bit any_older_counts;
      bit coarse_must;
      bit coarse_may;
      bit chain_may;
      bit retry_other;
      bit exact;
      int pointer;
      bit [3:0] rule_ways;
      int fill_choices;

      q = a.request;
      rsp = a.response;
      hs = q.cycle;
      op = q.data[3:0];
      r = q.data[11:4];
      line = q.data[67:28];
      got_result = rsp[19:16];
      got_node = rsp[27:20];
      got_acks = rsp[36:28];
      got_pending = rsp[41:37];
      got_victim = rsp[42];
      got_victim_pending = rsp[47:43];

      if (rsp[15:0] != q.data[27:12])
        fail($sformatf("response tag %h for request tag %h", rsp[15:0], q.data[27:12]));
      index_of(line, bank, set_index);
      wb_may = write_buffer_bound(bank, hs + 1) >= WRITE_BUFFER_SLOTS;
      chain_may = hs - chain_edge[{bank, set_index}] <= 5;

      // A coarse line is retried one edge behind an older request on it that
      // changed the entry, and an EVC, WBE or WRI one edge behind any older
      // request on it. Where the line was coarse only before the older request
      // changed it, either answer is taken.
      coarse_now = 0;
      for (int w = 0; w < 4; w++)
        if (directory[bank][set_index][w].state != ST_I && directory[bank][set_index][w].tag == line[39:14] &&
            directory[bank][set_index][w].format == FMT_COARSE) coarse_now = 1;
      coarse_must = 0;
      coarse_may = 0;
      if (prior_cycle == hs - 1 && prior_line == line) begin
        any_older_counts = op == OP_EVC || op == OP_WBE || op == OP_WRI;
        coarse_must = coarse_now && (prior_changed || any_older_counts && prior_known);
        coarse_may = coarse_must || (coarse_now || prior_coarse_before) && (prior_changed || any_older_counts);
      end
      prior_cycle = hs;
      prior_line = line;
      prior_known = 0;
      prior_changed = 0;
      prior_coarse_before = coarse_now;

      // malformed requests and sets with a parity error
      parity_error = request_parity(q.data[67:0]) != q.data[79:68];
      format_error = parity_error || line[3:0] != slice_id || op > OP_WRI;
      parity_way = -1;
      for (int w = 0; w < 4; w++) if (directory[bank][set_index][w].parity_bad) parity_way = w;
      if (format_error || parity_way >= 0) begin
        if (!(got_result == R_ERROR || got_result == R_RETRY && (wb_may || chain_may)))
          fail($sformatf("%s from %0d on %h: %s where ERROR is required", opcode_name(op), r, line, result_name(got_result)));
        if (got_result == R_RETRY && wb_may && !chain_may) bank_read[(hs + 1) % 256][bank] = 1'b0;
        check_plain(got_node, r, got_acks, got_victim, "ERROR");
        if (got_result == R_ERROR) begin
          if (parity_error) request_parity_errors++;
          else if (parity_way >= 0 && !format_error) begin
            entry_parity_errors++;
            parity_where = {1'b1, bank, set_index, 2'(parity_way)};
          end
        end
        if (q.flag_seen && q.flag && !(op == OP_RDS || op == OP_EVC || op == OP_WBE))
          fail($sformatf("%s answered ERROR was flagged as a pool writer", opcode_name(op)));
        note_claim(hs, line, bank, set_index, 4'h0, 4'h0);
        report_outcome(q, got_result, rsp);
        return;
      end
      prior_known = !(got_result == R_RETRY && wb_may);

      // lookup
      hit_way = -1;
      for (int w = 0; w < 4; w++)
        if (directory[bank][set_index][w].state != ST_I && directory[bank][set_index][w].tag == line[39:14]) hit_way = w;
      entry = hit_way >= 0 ? directory[bank][set_index][hit_way] : '{default: '0};

      // busy line, and a write-back from a node that a pending entry waits for
      line_busy(line, hs, busy_must, busy_may, busy_index);
      in_mask_must = 0;
      in_mask_may = 0;
      for (int p = 0; p < PEND_DEPTH; p++)
        if (pending[p].valid && pending[p].line[39:4] == line[39:4] &&
            (pending[p].kind == K_INVALIDATE || pending[p].kind == K_INVALIDATE_WB)) begin
          if (pending[p].outstanding[r]) in_mask_must = 1;
          if (pending[p].outstanding[r] || pending[p].acked[r] && pending[p].last_ack_edge >= hs - 2) in_mask_may = 1;
        end
      // An entry may have completed after this request read the pending table
      // but before a victim ahead of it let the request be checked.
      foreach (freed_entries[k])
        if (freed_entries[k].free_edge >= hs - 1 && freed_entries[k].line[39:4] == line[39:4] &&
            (freed_entries[k].kind == K_INVALIDATE || freed_entries[k].kind == K_INVALIDATE_WB) &&
            freed_entries[k].acked[r] && freed_entries[k].last_ack_edge >= hs - 2) in_mask_may = 1;

      // pool-writer flag
      flag_state = (op == OP_RDS || op == OP_EVC || op == OP_WBE) && hit_way >= 0 &&
                   (entry.format == FMT_SPILLED ||
                    op == OP_RDS && entry.format == FMT_POINTERS && $countones(entry.sharers) == 4 && !entry.sharers[r]);
      flag_must = flag_state || (op == OP_RDS || op == OP_EVC || op == OP_WBE) && q.same_line_gap <= 5;
      flag_may = flag_must;
      pool_writer = q.flag_seen ? q.flag : flag_must;

      x = protocol(op, r, hit_way >= 0, entry, pool_writer);

      // way for a miss that installs the line
      needs_way = hit_way < 0 && x.new_state != ST_UNCHANGED && x.new_state != ST_I;
      invalid_way = -1;
      must_busy = '0;
      may_busy = '0;
      // an invalid way still held by a pending entry may be skipped, so a
      // victim is legal while every invalid way may be busy
      free_way = -1;
      forced_way = -1;
      forced_unsure = 0;
      victim_possible = 0;
      older_found = -1;
      older_unsure = 0;
      if (needs_way) begin
        for (int w = 0; w < 4; w++) begin
          bit m1, m2;
          way_busy(bank, set_index, w, hs, m1, m2);
          must_busy[w] = m1;
          may_busy[w] = m2;
        end
        claimed_ways(line, bank, set_index, hs, claim_must, claim_may, forced_way, forced_unsure);
        older_found = forced_way;
        older_unsure = forced_unsure;
        must_busy |= claim_must;
        may_busy |= claim_may;
        for (int w = 3; w >= 0; w--) if (directory[bank][set_index][w].state == ST_I) invalid_way = w;
        for (int w = 3; w >= 0; w--)
          if (directory[bank][set_index][w].state == ST_I && !must_busy[w] && way_free_edge[{bank, set_index, 2'(w)}] < hs + 2)
            free_way = w;
        victim_possible = 1;
        for (int w = 0; w < 4; w++) if (directory[bank][set_index][w].state == ST_I && !may_busy[w]) victim_possible = 0;
        if (free_way < 0)
          for (int w = 3; w >= 0; w--)
            if (directory[bank][set_index][w].state == ST_I && !must_busy[w]) free_way = w;
        fill_choices = 0;
        for (int w = 0; w < 4; w++)
          if (directory[bank][set_index][w].state == ST_I) begin
            if (!must_busy[w]) fill_choices++;
            if (!may_busy[w]) break;
          end

        // The way of an unsure older request is a guess. When another line
        // now holds it, the older request took this line from another way by
        // forwarding, and no way is forced.
        if (forced_way >= 0 && forced_unsure && directory[bank][set_index][forced_way].state != ST_I) forced_way = -1;

        // the way where an older request in flight found this line
        if (forced_way >= 0) begin
          if (directory[bank][set_index][forced_way].state != ST_I)
            fail($sformatf("%s from %0d on %h: way %0d, where an older request found the line, holds line %h", opcode_name(op), r,
                           line, forced_way, directory[bank][set_index][forced_way].line));
          free_way = forced_way;
          victim_possible = 0;
          must_busy[forced_way] = 1'b0;
        end
      end
      would_allocate = x.multicast || needs_way && victim_possible;

      // With no request on the bank in flight, the pointer rule decides the
      // victim. Otherwise the way is learned from the multicast.
      exact = needs_way && !bank_in_flight(bank, hs) && forced_way < 0 && layout_known[bank][set_index];
      pointer = victim_pointer(bank, hs);
      rule_ways = exact ? pointer_ways(bank, set_index, pointer, must_busy, may_busy) : 4'hF;

      pend_may = would_allocate && pending_full_possible(hs, q.older_in_flight);

      // A miss that must take the way of an older request while the other
      // three are busy may also be retried.
      busy_retry = busy_must && !(op == OP_WBE && in_mask_must);
      retry_must = busy_retry || needs_way && must_busy == 4'hF || coarse_must;
      retry_other = retry_must || busy_may || pend_may || needs_way && may_busy == 4'hF || coarse_may;
      retry_may = retry_other || wb_may || chain_may;

      // What this request found or chose, for the misses behind it. Whether a
      // miss that installs nothing chooses a way is left open, so any way may
      // be held by it. One that surely found all four ways busy holds none.
      claim_must = '0;
      claim_may = '0;
      claim_found = -1;
      // A request that misses only because an older one in flight made the
      // line invalid still found it in that way, and passes the way on.
      if (!needs_way) begin
        bit [3:0] older_must;
        bit [3:0] older_may;
        claimed_ways(line, bank, set_index, hs, older_must, older_may, forced_way, forced_unsure);
        older_found = forced_way;
        older_unsure = forced_unsure;
      end
      ways_of_others(line, bank, set_index, hs, others_must, others_may);
      claim_unsure = 0;
      if (hit_way >= 0 && forced_unsure) begin
        // It follows an older request on its line that took the line from
        // an unsure way, and holds this way only where another line's
        // request may have chosen it.
        claim_must = others_must & 4'(1 << hit_way);
        claim_may = 4'hF;
        claim_found = hit_way;
        claim_unsure = 1;
      end else if (hit_way >= 0 && others_may[hit_way]) begin
        // An older request in flight on another line that may have chosen
        // this way as its victim makes this one take its line as missing.
        // It keeps the way busy all the same, yet may have chosen any other
        // way, which younger requests on the line then follow.
        claim_must[hit_way] = 1'b1;
        claim_may = 4'hF;
        claim_found = hit_way;
        claim_unsure = 1;
      end else if (hit_way >= 0) begin
        claim_must[hit_way] = 1'b1;
        claim_found = hit_way;
      end else if (forced_way >= 0 && forced_unsure) begin
        claim_may = 4'hF;
        claim_found = forced_way;
        claim_unsure = 1;
      end else if (forced_way >= 0) begin
        claim_must[forced_way] = 1'b1;
        claim_found = forced_way;
      end else if (forced_unsure) begin
        claim_may = 4'hF;
        claim_unsure = 1;
      end else if (needs_way && (forced_way >= 0 || must_busy != 4'hF) && free_way >= 0 && directory[bank][set_index][free_way].state == ST_I &&
               (!victim_possible || got_result != R_RETRY && !got_victim)) begin
        claim_must[free_way] = 1'b1;
        claim_found = free_way;
      end else if (!needs_way || must_busy != 4'hF) begin
        // a miss that finds all four ways busy chooses none
        claim_may = 4'hF;
        claim_unsure = needs_way;
      end
      // Without its directory read it holds nothing, and a younger request on
      // the line then follows an older holder. Where another cause of the
      // RETRY is possible too, it may have read the set and passed on its own
      // way instead, so unless both give the same way a younger request on
      // the line cannot tell which it takes.
      if (got_result == R_RETRY && wb_may) begin
        bit same_way;
        same_way = claim_found == older_found && claim_unsure == older_unsure;
        claim_may |= claim_must;
        claim_must = '0;
        if (!(retry_other || chain_may) || same_way) begin
          claim_found = -1;
          claim_unsure = 0;
        end else begin
          if (claim_found != older_found) claim_found = -1;
          claim_unsure = 1;
        end
      end
      note_claim(hs, line, bank, set_index, claim_must, claim_may, claim_found, claim_unsure);

      // flag legality
      if (q.flag_seen) begin
        if (got_result == R_RETRY || got_result == R_ERROR) begin
          if (q.flag && !((op == OP_RDS || op == OP_EVC || op == OP_WBE) && (flag_state || flag_may)))
            fail($sformatf("%s from %0d on %h flagged as a pool writer without cause", opcode_name(op), r, line));
        end else if (q.flag && !flag_may)
          fail($sformatf("%s from %0d on %h flagged as a pool writer without cause", opcode_name(op), r, line));
        else if (!q.flag && flag_must)
          fail($sformatf("%s from %0d on %h (format %0d) not flagged as a pool writer", opcode_name(op), r, line, entry.format));
        if (q.flag) flagged++;
      end

      // retry
      if (got_result == R_RETRY) begin
        if (!retry_may)
          fail($sformatf("RETRY of %s from %0d on %h taken at edge %0d without a cause (expected %s; bank %0d set %0d, line freed at %0d, %0d entries valid, %0d older in flight, write buffer bound %0d of %0d, last RETRY on the set at %0d)",
                         opcode_name(op), r, line, hs, result_name(x.result), bank, set_index,
                         line_free_edge.exists(line[39:4]) ? line_free_edge[line[39:4]] : LONG_AGO, valid_count(), q.older_in_flight,
                         write_buffer_bound(bank, hs + 1), WRITE_BUFFER_SLOTS, chain_edge[{bank, set_index}]));
        if (wb_may && !retry_other && !chain_may) bank_read[(hs + 1) % 256][bank] = 1'b0;
        check_plain(got_node, r, got_acks, got_victim, "RETRY");
        if (busy_may) retries_busy_line++;
        else if (chain_may && !retry_other && !wb_may) retries_chain++;
        else retries_other++;
        report_outcome(q, got_result, rsp);
        return;
      end
      if (op == OP_WBE && in_mask_may && busy_may && got_result == R_WB_OK && (busy_must || x.result != R_WB_OK)) begin
        check_plain(got_node, r, got_acks, got_victim, "WB_OK");
        report_outcome(q, got_result, rsp);
        bank_writes[(hs + 7) % 256][bank]++;
        note_chain(hs, line);
        return;
      end
      if (op == OP_WBE && busy_must && in_mask_must) begin
        fail($sformatf("WBE from %0d on %h: %s, a write-back from a node in the pending mask gets WB_OK", r, line, result_name(got_result)));
        report_outcome(q, got_result, rsp);
        return;
      end
      if (retry_must && !(x.result == R_ERROR && got_result == R_ERROR)) begin
        string cause;
        if (busy_retry) cause = "its line is busy";
        else if (coarse_must) cause = "it is on a coarse line one cycle behind an older request on it";
        else cause = "all four ways are busy";
        fail($sformatf("%s from %0d on %h taken at edge %0d served as %s while %s", opcode_name(op), r, line, hs,
                       result_name(got_result), cause));
        report_outcome(q, got_result, rsp);
        return;
      end

      // result
      if (got_result != x.result && got_result == x.result_alt) x.result = got_result;
      if (got_result != x.result) begin
        fail($sformatf("%s from %0d on %h (state %0d format %0d): %s, expected %s", opcode_name(op), r, line,
                       entry.state, entry.format, result_name(got_result), result_name(x.result)));
        report_outcome(q, got_result, rsp);
        return;
      end
      if (got_node != x.node && got_node != x.node_alt)
        fail($sformatf("%s from %0d on %h: node %0d, expected %0d", opcode_name(op), r, line, got_node, x.node));
      report_outcome(q, got_result, rsp);
      if (x.result == R_ERROR) begin
        check_plain(got_node, r, got_acks, got_victim, "ERROR");
        return;
      end

      // miss: lowest invalid way, else a victim that is not busy
      if (needs_way && got_victim) begin
        bit [3:0] candidates;
        int count_candidates;
        if (!victim_possible) begin
          fail($sformatf("%s from %0d on %h has a victim beside invalid way %0d:%s", opcode_name(op), r, line, free_way,
                         set_text(bank, set_index, hs)));
          return;
        end
        if (!index_free(got_victim_pending, hs, "victim")) return;
        candidates = '0;
        count_candidates = 0;
        for (int w = 0; w < 4; w++)
          if (!must_busy[w] && directory[bank][set_index][w].state != ST_I) begin
            int n1, n2;
            n1 = $countones(holders(directory[bank][set_index][w]));
            n2 = $countones(holders(directory[bank][set_index][w]) & ~(256'(1) << r));
            if (got_acks == n1 || got_acks == n2) begin
              candidates[w] = 1;
              count_candidates++;
            end
          end
        if (count_candidates == 0) begin
          fail($sformatf("victim with %0d acks matches no way that may be replaced:%s", got_acks, set_text(bank, set_index, hs)));
          return;
        end
        if (exact) begin
          pointer_checks++;
          if ((candidates & rule_ways) == '0)
            fail($sformatf("%s from %0d on %h taken at edge %0d, nothing on bank %0d in flight: %s, and the response gives a victim with %0d acks:%s",
                           opcode_name(op), r, line, hs, bank, pointer_text(bank, set_index, pointer, rule_ways), got_acks,
                           set_text(bank, set_index, hs)));
        end
        victims++;
        note_victim_taken(bank, hs);
        deferred.arrival = a;
        deferred.expected = x;
        deferred.bank = bank;
        deferred.set_index = set_index;
        deferred.replaceable = candidates;
        deferred.candidates = exact && (candidates & rule_ways) != '0 ? candidates & rule_ways : candidates;
        deferred.exact = exact;
        deferred.rule_ways = rule_ways;
        deferred.pointer = pointer;
        blocked = 1;
        prior_changed = 1;
        return;
      end
      if (got_victim)
        fail($sformatf("%s from %0d on %h: victim flag without a miss", opcode_name(op), r, line));

      // a victim with no destinations allocates no entry and shows no flag
      if (needs_way && free_way < 0) begin
        int quiet_way;
        quiet_way = -1;
        for (int w = 3; w >= 0; w--)
          if (!must_busy[w] && directory[bank][set_index][w].state != ST_I && holders(directory[bank][set_index][w]) == '0)
            quiet_way = w;
        if (exact) begin
          int ruled;
          ruled = -1;
          for (int k = 3; k >= 0; k--)
            if (rule_ways[(pointer + k) % 4] && holders(directory[bank][set_index][(pointer + k) % 4]) == '0) ruled = (pointer + k) % 4;
          pointer_checks++;
          if (ruled < 0)
            fail($sformatf("%s from %0d on %h taken at edge %0d, nothing on bank %0d in flight: %s, yet the response shows no victim:%s",
                           opcode_name(op), r, line, hs, bank, pointer_text(bank, set_index, pointer, rule_ways),
                           set_text(bank, set_index, hs)));
          else quiet_way = ruled;
        end
        if (quiet_way < 0) begin
          fail($sformatf("%s from %0d on %h has neither a way that is free and idle nor a victim:%s", opcode_name(op), r, line,
                         set_text(bank, set_index, hs)));
          return;
        end
        victims++;
        encode(bank, set_index, quiet_way, ST_I, 8'd0, '0, 1'b0);
        directory[bank][set_index][quiet_way].parity_bad = 0;
        update_claim(hs, quiet_way);
        free_way = quiet_way;
      end

      // own multicast
      if (x.multicast) begin
        if (got_acks != $countones(x.destinations) && got_acks != $countones(x.destinations_alt))
          fail($sformatf("%s from %0d on %h: acks %0d, expected %0d", opcode_name(op), r, line, got_acks, $countones(x.destinations)));
        else if (index_free(got_pending, hs, "own"))
          allocate(got_pending, x.kind, x.destinations, x.destinations_alt, line, bank, set_index,
                   hit_way >= 0 ? hit_way : 0, r, got_acks, a.cycle);
      end else if (got_acks != 0)
        fail($sformatf("%s from %0d on %h: acks %0d, expected none", opcode_name(op), r, line, got_acks));

      if (needs_way && forced_way < 0 && fill_choices > 1 && directory[bank][set_index][free_way].state == ST_I)
        layout_known[bank][set_index] = 0;
      apply(x, bank, set_index, needs_way ? free_way : hit_way, line, hs, pool_writer);
      note_layout(bank, set_index);
      bank_writes[(hs + 7) % 256][bank]++;
      if (needs_way ? free_way >= 0 : hit_way >= 0)
        prior_changed = needs_way || entry_differs(entry, directory[bank][set_index][needs_way ? free_way : hit_way]);
      if (op == OP_WBE && got_result == R_WB_OK && !prior_changed) note_chain(hs, line);
    endfunction

    function void note_layout(bit [1:0] bank, bit [7:0] set_index);
      for (int w = 0; w < 4; w++) if (directory[bank][set_index][w].state != ST_I) return;
      layout_known[bank][set_index] = 1;
    endfunction

    function bit entry_differs(entry_t old_entry, entry_t new_entry);
      return old_entry.state != new_entry.state || old_entry.format != new_entry.format || old_entry.owner != new_entry.owner ||
             old_entry.sharers != new_entry.sharers || old_entry.groups != new_entry.groups;
    endfunction

    function void apply(expect_t x, bit [1:0] bank, bit [7:0] set_index, int way, bit [39:0] line, longint hs, bit pool_writer);
      if (way < 0 || x.new_state == ST_UNCHANGED) return;
      if (directory[bank][set_index][way].state == ST_I) begin
        directory[bank][set_index][way].tag = line[39:14];
        directory[bank][set_index][way].line = line;
        directory[bank][set_index][way].format = FMT_POINTERS;
      end
      encode(bank, set_index, way, x.new_state, x.new_owner, x.new_sharers, pool_writer);
      if (inject_armed) begin
        directory[bank][set_index][way].parity_bad = 1;
        inject_armed = 0;
      end
    endfunction

    function void check_plain(bit [7:0] node, bit [7:0] r, int acks, bit victim, string what);
      if (node != r || acks != 0 || victim)
        fail($sformatf("%s response with node %0d acks %0d victim %0d (requester %0d)", what, node, acks, victim, r));
    endfunction

    // victim resolution by its multicast
    function void resolve_victim(multicast_seen_t m);
      arrival_t a;
      bit [7:0] r;
      bit [39:0] line;
      int way;
      bit [255:0] mask;
      bit [255:0] alternative;
      bit [1:0] kind;
      a = deferred.arrival;
      r = a.request.data[11:4];
      line = a.request.data[67:28];
      way = -1;
      for (int w = 0; w < 4; w++)
        if (deferred.candidates[w] && directory[deferred.bank][deferred.set_index][w].line == m.data[295:256]) way = w;
      blocked = 0;
      if (m.data[300:296] != a.response[47:43])
        fail($sformatf("multicast for pending %0d where the victim of pending %0d was next", m.data[300:296], a.response[47:43]));
      // A victim against the pointer rule is reported, and the scoreboard then
      // follows the way that was taken, so that one fault is reported once.
      if (way < 0 && deferred.exact)
        for (int w = 0; w < 4; w++)
          if (deferred.replaceable[w] && directory[deferred.bank][deferred.set_index][w].line == m.data[295:256]) begin
            fail($sformatf("victim of %s from %0d on %h taken at edge %0d is line %h in way %0d, where nothing on bank %0d was in flight and %s",
                           opcode_name(a.request.data[3:0]), r, line, a.request.cycle, m.data[295:256], w, deferred.bank,
                           pointer_text(deferred.bank, deferred.set_index, deferred.pointer, deferred.rule_ways)));
            way = w;
          end
      if (way < 0) begin
        fail($sformatf("victim multicast on line %h, which is no way that may be replaced:%s", m.data[295:256],
                       set_text(deferred.bank, deferred.set_index, a.request.cycle)));
        process_arrivals();
        return;
      end
      mask = holders(directory[deferred.bank][deferred.set_index][way]);
      alternative = directory[deferred.bank][deferred.set_index][way].format == FMT_COARSE ? mask & ~(256'(1) << r) : mask;
      kind = directory[deferred.bank][deferred.set_index][way].state == ST_SC ? K_INVALIDATE : K_INVALIDATE_WB;
      allocate(a.response[47:43], kind, mask, alternative, directory[deferred.bank][deferred.set_index][way].line,
               deferred.bank, deferred.set_index, way, r, a.response[36:28], a.cycle);
      update_claim(a.request.cycle, way);
      encode(deferred.bank, deferred.set_index, way, ST_I, 8'd0, '0, 1'b0);
      directory[deferred.bank][deferred.set_index][way].parity_bad = 0;
      apply(deferred.expected, deferred.bank, deferred.set_index, way, line, a.request.cycle, 1'b0);
      bank_writes[(a.request.cycle + 7) % 256][deferred.bank]++;
      process_arrivals();
    endfunction

    // multicasts, in allocation order
    function void note_multicast(longint at_edge, bit [319:0] data);
      multicast_seen_t m;
      m.data = data;
      m.cycle = at_edge;
      multicasts_seen.push_back(m);
      multicasts++;
      match_multicasts();
    endfunction

    function void match_multicasts();
      while (multicasts_seen.size() != 0) begin
        multicast_seen_t m;
        int p;
        bit [255:0] mask;
        m = multicasts_seen[0];
        if (send_order.size() == 0 && blocked) resolve_victim(m);
        if (send_order.size() == 0) return;
        void'(multicasts_seen.pop_front());
        p = send_order.pop_front();
        mask = m.data[255:0];
        if (m.data[300:296] != p)
          fail($sformatf("multicast for pending %0d, expected pending %0d next", m.data[300:296], p));
        if (mask != pending[p].mask && mask != pending[p].mask_alt)
          fail($sformatf("multicast mask of pending %0d has %0d bits, expected %0d (%0d bits differ)", p, $countones(mask),
                         $countones(pending[p].mask), $countones(mask ^ pending[p].mask)));
        else if (mask != pending[p].mask) begin
          pending[p].mask = mask;
          pending[p].outstanding = mask;
        end
        if (m.data[295:256] != pending[p].line)
          fail($sformatf("multicast of pending %0d on line %h, expected %h", p, m.data[295:256], pending[p].line));
        if (m.data[302:301] != pending[p].kind)
          fail($sformatf("multicast of pending %0d kind %0d, expected %0d", p, m.data[302:301], pending[p].kind));
        if (m.data[310:303] != pending[p].requester)
          fail($sformatf("multicast of pending %0d requester %0d, expected %0d", p, m.data[310:303], pending[p].requester));
        if (int'(m.data[319:311]) != $countones(mask))
          fail($sformatf("multicast of pending %0d count %0d for %0d destinations", p, m.data[319:311], $countones(mask)));
        if (pending[p].count != $countones(mask))
          fail($sformatf("multicast of pending %0d has %0d destinations, the response said %0d", p, $countones(mask), pending[p].count));
        pending[p].sent = 1;
        pending[p].sent_edge = m.cycle;
      end
    endfunction

    // acknowledgments
    function bit note_ack(longint at_edge, bit [15:0] data);
      int p;
      bit [7:0] n;
      bit counted;
      p = data[4:0];
      n = data[12:5];
      counted = p < PEND_DEPTH && pending[p].valid && pending[p].sent && pending[p].sent_edge < at_edge &&
                pending[p].outstanding[n] && kind_allows(pending[p].kind, data[15:13]);
      if (!counted) begin
        if (dropped_acks < 16'hFFFF) dropped_acks++;
        return 0;
      end
      acks_counted++;
      pending[p].outstanding[n] = 1'b0;
      pending[p].acked[n] = 1'b1;
      pending[p].last_ack_edge = at_edge;
      if (pending[p].outstanding == '0) begin
        pending[p].empty = 1;
        pending[p].empty_edge = at_edge;
        completion_order.push_back(p);
      end
      return 1;
    endfunction

    // completions, in the order the masks emptied
    function void note_completion(longint at_edge, bit [15:0] data);
      int p;
      if (completion_order.size() == 0) begin
        fail($sformatf("completion %h with no entry whose mask is empty", data));
        return;
      end
      p = completion_order.pop_front();
      completions++;
      if (data[4:0] != p) fail($sformatf("completion of pending %0d, expected %0d", data[4:0], p));
      if (data[6:5] != pending[p].kind) fail($sformatf("completion of pending %0d kind %0d, expected %0d", p, data[6:5], pending[p].kind));
      if (int'(data[15:7]) != $countones(pending[p].mask))
        fail($sformatf("completion of pending %0d count %0d, expected %0d", p, data[15:7], $countones(pending[p].mask)));
      if (pending[p].empty_edge >= at_edge) fail($sformatf("completion of pending %0d before its last ack", p));
      pending[p].valid = 0;
      pending[p].free_edge = at_edge;
      foreach (lifetimes[k])
        if (lifetimes[k].index == p && lifetimes[k].freed_at == NEVER) lifetimes[k].freed_at = at_edge;
      for (int k = lifetimes.size() - 1; k >= 0; k--)
        if (lifetimes[k].freed_at < at_edge - 300) lifetimes.delete(k);
      while (freed_entries.size() != 0 && freed_entries[0].free_edge < at_edge - 300) void'(freed_entries.pop_front());
      freed_entries.push_back(pending[p]);
      line_free_edge[pending[p].line[39:4]] = at_edge;
      way_free_edge[{pending[p].bank, pending[p].set_index, pending[p].way}] = at_edge;
    endfunction

    // liveness and history at the end of each edge
    function void end_of_edge(longint at_edge, bit inv_valid, bit cmp_valid);
      bank_read[(at_edge + 100) % 256] = '0;
      bank_taken[(at_edge + 100) % 256] = '0;
      for (int b = 0; b < 4; b++) bank_writes[(at_edge + 100) % 256][b] = 0;
      if (multicasts_seen.size() != 0 && at_edge - multicasts_seen[0].cycle > 12) begin
        fail($sformatf("multicast %h at edge %0d matches no allocated entry", multicasts_seen[0].data[319:256], multicasts_seen[0].cycle));
        void'(multicasts_seen.pop_front());
      end
      if (send_order.size() != 0 && !inv_valid && at_edge - pending[send_order[0]].alloc_edge > 16 &&
          at_edge - pending[send_order[0]].alloc_edge < 18)
        fail($sformatf("multicast of pending %0d not offered 16 cycles after allocation", send_order[0]));
      if (completion_order.size() != 0 && !cmp_valid && at_edge - pending[completion_order[0]].empty_edge > 16 &&
          at_edge - pending[completion_order[0]].empty_edge < 18)
        fail($sformatf("completion of pending %0d not offered 16 cycles after its last ack", completion_order[0]));
    endfunction

    function bit idle();
      return in_flight.size() == 0 && arrivals.size() == 0 && !blocked && valid_count() == 0 && multicasts_seen.size() == 0;
    endfunction

    function bit done_sending();
      return send_order.size() == 0 && !blocked;
    endfunction

    // register view
    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        A_CONTROL: return {23'd0, inject_armed, slice_id, 3'd0, hash};
        A_STATUS: return {30'd0, valid_count() == PEND_DEPTH, live};
        A_POOL: return {7'd0, 9'(pool_peak), 7'd0, 9'(pool_used)};
        A_PARITY_ERRORS: return {16'(request_parity_errors), 16'(entry_parity_errors)};
        A_PARITY_WHERE: return {19'd0, parity_where};
        A_DROPPED_ACKS: return {16'd0, 16'(dropped_acks)};
        default: begin
          if (address >= A_PRESENT0 && address <= A_PRESENT0 + 28 && address[1:0] == 0)
            return present[32*((address - A_PRESENT0) / 4) +: 32];
          return 32'hDEAD_BEEF;
        end
      endcase
    endfunction

    function void summary();
      $display("%s: %0d requests, %0d served, %0d RETRY (%0d busy line, %0d behind a RETRY on the set only, %0d other), %0d ERROR, %0d flagged pool writers",
               name, requests, served, retries, retries_busy_line, retries_chain, retries_other, error_responses, flagged);
      $display("%s: %0d multicasts, %0d acks counted, %0d dropped, %0d completions, %0d victims (%0d ways checked against the victim pointer), %0d spills, %0d coarse, %0d vectors freed, pool peak %0d",
               name, multicasts, acks_counted, dropped_acks, completions, victims, pointer_checks, spills, coarse_made, unspills, pool_peak);
    endfunction

  endclass

endpackage
