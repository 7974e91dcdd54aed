// The sixteen directory macros, one per bank and way, with a write buffer for each bank. A write
// from commit waits in its bank's buffer and drains in a cycle in which the bank is not read; a
// second write to the same set and way replaces the buffered word. Every issued request reserves
// a slot until its commit, and a request that finds none is not granted its read. The read stage
// takes a buffered word in place of the macro's, chosen at issue and registered beside the read.
module thistle_dir_array
  import thistle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        sweep,
  input  logic [7:0]  sweep_row,

  input  logic        read_request,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_set,
  output logic        read_granted,

  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_set,
  input  logic [1:0]  write_way,
  input  logic [63:0] write_word,

  input  logic        release_valid,
  input  logic [1:0]  release_bank,

  output logic [WAYS-1:0][63:0] read_word
);

  localparam int SLOTS = WB_SLOTS;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic sweep_write;

  assign sweep_write = sweep & !reset;

  // write buffers
  logic [SLOTS-1:0]      slot_valid [BANKS];
  logic [7:0]            slot_set [BANKS][SLOTS];
  logic [1:0]            slot_way [BANKS][SLOTS];
  logic [63:0]           slot_word [BANKS][SLOTS];
  logic [COUNT_BITS-1:0] reserved [BANKS];
  logic [COUNT_BITS-1:0] occupied [BANKS];
  logic [BANKS-1:0]      has_room;
  logic [BANKS-1:0]      bank_read;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      occupied[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        occupied[b] = occupied[b] + COUNT_BITS'(slot_valid[b][s]);
      end
      has_room[b] = (occupied[b] + reserved[b]) < COUNT_BITS'(SLOTS);
    end
  end

  // grant at issue
  assign read_granted = read_request & !sweep & has_room[read_bank];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_granted & (read_bank == 2'(b));
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        reserved[b] <= '0;
      end else begin
        reserved[b] <= reserved[b] + COUNT_BITS'(bank_read[b]) - COUNT_BITS'(release_valid && release_bank == 2'(b));
      end
    end
  end

  // drain choice, lowest valid slot of a bank that is not read
  logic [BANKS-1:0]  drain;
  logic [SLOTS-1:0]  drain_slot [BANKS];
  logic [7:0]        drain_set [BANKS];
  logic [1:0]        drain_way [BANKS];
  logic [63:0]       drain_word [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_slot[b] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_valid[b][s]) begin
          drain_slot[b] = '0;
          drain_slot[b][s] = 1'b1;
        end
      end
      drain[b] = (|slot_valid[b]) & !bank_read[b] & !sweep_write;
      drain_set[b] = '0;
      drain_way[b] = '0;
      drain_word[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        drain_set[b] = drain_set[b] | (slot_set[b][s] & {8{drain_slot[b][s]}});
        drain_way[b] = drain_way[b] | (slot_way[b][s] & {2{drain_slot[b][s]}});
        drain_word[b] = drain_word[b] | (slot_word[b][s] & {64{drain_slot[b][s]}});
      end
    end
  end

  // buffer write from commit
  // A word that is draining in this cycle is not replaced in place, since its slot empties at
  // the edge. The reservation guarantees a free slot for the new word.
  logic [SLOTS-1:0] write_slot [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SLOTS-1:0] same;
      logic [SLOTS-1:0] free_slot;

      for (int s = 0; s < SLOTS; s++) begin
        same[s] = slot_valid[b][s] & slot_set[b][s] == write_set & slot_way[b][s] == write_way & !(drain[b] & drain_slot[b][s]);
      end

      free_slot = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!slot_valid[b][s]) begin
          free_slot = '0;
          free_slot[s] = 1'b1;
        end
      end

      if (!(write_valid && write_bank == 2'(b))) begin
        write_slot[b] = '0;
      end else if (|same) begin
        write_slot[b] = same;
      end else begin
        write_slot[b] = free_slot;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    for (genvar s = 0; s < SLOTS; s++) begin : slot
      logic slot_clk;

      always_ff @(posedge clk) begin
        if (reset) begin
          slot_valid[b][s] <= 1'b0;
        end else if (write_slot[b][s]) begin
          slot_valid[b][s] <= 1'b1;
        end else if (drain[b] && drain_slot[b][s]) begin
          slot_valid[b][s] <= 1'b0;
        end
      end

      thistle_clock_gate gate (
        .clk         (clk),
        .enable      (write_slot[b][s]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      logic [7:0]  set_q;
      logic [1:0]  way_q;
      logic [63:0] word_q;

      always_ff @(posedge slot_clk) begin
        set_q <= write_set;
        way_q <= write_way;
        word_q <= write_word;
      end

      assign slot_set[b][s] = set_q;
      assign slot_way[b][s] = way_q;
      assign slot_word[b][s] = word_q;
    end
  end

  // macros
  logic [63:0] macro_word [BANKS][WAYS];

  for (genvar b = 0; b < BANKS; b++) begin : bank_macros
    for (genvar w = 0; w < WAYS; w++) begin : way_macro
      logic       drain_here;
      logic       enable;
      logic       write;
      logic [7:0] address;

      assign drain_here = drain[b] & (drain_way[b] == 2'(w));
      assign enable = sweep_write | bank_read[b] | drain_here;
      assign write = sweep_write | drain_here;

      always_comb begin
        if (sweep_write) begin
          address = sweep_row;
        end else if (bank_read[b]) begin
          address = read_set;
        end else begin
          address = drain_set[b];
        end
      end

      // The sweep writes an invalid entry, all zeros, whose even parity is zero.
      thistle_sram_dir macro (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (drain_word[b] & {64{!sweep_write}}),
        .read_data  (macro_word[b][w])
      );
    end
  end

  // bypass chosen at issue
  // The commit in the issue cycle is newer than any buffered word of its set and way.
  logic [WAYS-1:0]       bypass_next;
  logic [WAYS-1:0][63:0] bypass_word_next;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic       commit_hit;
      logic [63:0] buffered;
      logic        buffered_hit;

      commit_hit = write_valid & write_bank == read_bank & write_set == read_set & write_way == 2'(w);
      buffered = '0;
      buffered_hit = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        logic hit;
        hit = slot_valid[read_bank][s] & slot_set[read_bank][s] == read_set & slot_way[read_bank][s] == 2'(w);
        buffered_hit = buffered_hit | hit;
        buffered = buffered | (slot_word[read_bank][s] & {64{hit}});
      end
      bypass_next[w] = commit_hit | buffered_hit;
      bypass_word_next[w] = commit_hit ? write_word : buffered;
    end
  end

  logic                  read_clk;
  logic [BANKS-1:0]      read_bank_select;
  logic [WAYS-1:0]       bypass;
  logic [WAYS-1:0][63:0] bypass_word;

  thistle_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_granted),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank_select <= bank_read;
    bypass <= bypass_next;
    bypass_word <= bypass_word_next;
  end

  // read stage, AND-OR bank mux then bypass
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [63:0] macro_out;
      macro_out = '0;
      for (int b = 0; b < BANKS; b++) begin
        macro_out = macro_out | (macro_word[b][w] & {64{read_bank_select[b]}});
      end
      read_word[w] = bypass[w] ? bypass_word[w] : macro_out;
    end
  end

endmodule
