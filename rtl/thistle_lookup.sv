// Tag compare and parity of the four ways at the read stage, and the way choice at select. The
// read stage only compares and checks parity after the macros, and registers the words. Select
// takes a hit from the read words or from an older request in flight that holds the line, and
// for a miss that needs a way it takes the lowest invalid way, else the bank's victim pointer,
// skipping ways that are busy in the pending table or held by an older request in flight.
module thistle_lookup
  import thistle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // read stage
  input  logic        read_valid,
  input  logic [WAYS-1:0][63:0] read_word,
  input  logic [25:0] read_tag,
  input  logic [3:0]  busy_table,

  // select stage
  input  logic        select_enable,
  input  logic [1:0]  select_bank,
  input  logic        needs_way,
  input  logic [3:0]  held,
  input  logic [3:0]  kept,
  input  logic        forward_hit,
  input  logic [1:0]  forward_way,
  output logic        parity_error,
  output logic [1:0]  error_way,
  output logic [3:0]  raw_hit,
  output logic        hit,
  output logic        allocate,
  output logic        victim,
  output logic        all_busy,
  output logic [1:0]  way,
  output logic [62:0] entry
);

  // read stage compare and parity
  logic [3:0]            match_next;
  logic [3:0]            valid_next;
  logic [3:0]            bad_next;
  logic [WAYS-1:0][62:0] entry_next;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [63:0] way_word;
      way_word = read_word[w];
      match_next[w] = way_word[ENTRY_TAG_LSB +: 26] == read_tag;
      valid_next[w] = way_word[ENTRY_STATE_LSB +: 3] != ST_I;
      bad_next[w] = ^way_word;
      entry_next[w] = way_word[62:0];
    end
  end

  logic                  select_clk;
  logic [WAYS-1:0][62:0] word;
  logic [3:0]  match;
  logic [3:0]  valid;
  logic [3:0]  bad;
  logic [3:0]  busy_pending;

  thistle_clock_gate gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    word <= entry_next;
    match <= match_next;
    valid <= valid_next;
    bad <= bad_next;
    busy_pending <= busy_table;
  end

  // parity
  assign parity_error = |bad;

  always_comb begin
    error_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (bad[w]) begin
        error_way = 2'(w);
      end
    end
  end

  // hit
  logic [3:0] read_hit;
  logic [1:0] read_hit_way;

  assign raw_hit = match & valid;
  assign read_hit = raw_hit & ~held;

  always_comb begin
    read_hit_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (read_hit[w]) begin
        read_hit_way = 2'(w);
      end
    end
  end

  assign hit = forward_hit | (|read_hit);

  // way for a miss
  logic [1:0] pointer [BANKS];
  logic [3:0] free_ways;
  logic [3:0] empty_ways;
  logic [1:0] empty_way;
  logic [1:0] start;
  logic [1:0] rotated_way;
  logic       rotated_found;

  assign free_ways = ~held & ~kept & ~busy_pending;
  assign empty_ways = free_ways & ~valid;
  assign start = pointer[select_bank];

  always_comb begin
    empty_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty_ways[w]) begin
        empty_way = 2'(w);
      end
    end
  end

  always_comb begin
    rotated_way = 2'd0;
    rotated_found = 1'b0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (free_ways[2'(start + 2'(k))]) begin
        rotated_way = 2'(start + 2'(k));
        rotated_found = 1'b1;
      end
    end
  end

  assign all_busy = needs_way & !hit & !rotated_found;
  assign allocate = needs_way & !hit & rotated_found;
  assign victim = allocate & !(|empty_ways);

  always_comb begin
    if (forward_hit) begin
      way = forward_way;
    end else if (hit) begin
      way = read_hit_way;
    end else if (|empty_ways) begin
      way = empty_way;
    end else begin
      way = rotated_way;
    end
  end

  assign entry = word[way];

  // victim pointers
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        pointer[b] <= 2'd0;
      end else if (select_enable && victim && select_bank == 2'(b)) begin
        pointer[b] <= pointer[b] + 2'd1;
      end
    end
  end

endmodule
