// Control and status registers of the slice in clk, accessed one word at a time by the bridge.
// An access fails, and writes nothing, while the core is busy (reset or sweep) or when it would
// change CONTROL.hash or CONTROL.slice after the directory has gone live. The present-node mask
// is held in eight clock-gated words.
module thistle_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // access from the bridge
  input  logic         access_valid,
  input  logic [3:0]   access_address,
  input  logic         access_write,
  input  logic [31:0]  access_data,
  output logic [31:0]  read_data,
  output logic         access_error,

  // core state and events
  input  logic         core_busy,
  input  logic         live,
  input  logic         pend_full,
  input  logic [8:0]   pool_in_use,
  input  logic [8:0]   pool_peak,
  input  logic         entry_parity_error,
  input  logic [1:0]   error_bank,
  input  logic [7:0]   error_set,
  input  logic [1:0]   error_way,
  input  logic         request_parity_error,
  input  logic         ack_dropped,
  input  logic         inject_taken,

  // policy
  output logic         hash,
  output logic [3:0]   slice,
  output logic         inject,
  output logic [255:0] present
);

  localparam logic [3:0] ADDRESS_CONTROL       = 4'd0;
  localparam logic [3:0] ADDRESS_STATUS        = 4'd1;
  localparam logic [3:0] ADDRESS_POOL          = 4'd2;
  localparam logic [3:0] ADDRESS_PARITY_ERRORS = 4'd3;
  localparam logic [3:0] ADDRESS_PARITY_WHERE  = 4'd4;
  localparam logic [3:0] ADDRESS_DROPPED_ACKS  = 4'd5;

  logic        policy_change;
  logic        write;
  logic        control_write;
  logic        parity_clear;
  logic        dropped_clear;
  logic [15:0] entry_errors;
  logic [15:0] request_errors;
  logic [15:0] dropped_acks;
  logic [11:0] where;
  logic        where_valid;

  // access check
  assign policy_change = access_data[0] != hash || access_data[7:4] != slice;
  assign access_error = core_busy || (access_write && access_address == ADDRESS_CONTROL && live && policy_change);
  assign write = access_valid && access_write && !access_error;

  assign control_write = write && access_address == ADDRESS_CONTROL;
  assign parity_clear = write && access_address == ADDRESS_PARITY_ERRORS;
  assign dropped_clear = write && access_address == ADDRESS_DROPPED_ACKS;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      hash <= 1'b0;
      slice <= 4'd0;
      inject <= 1'b0;
    end else begin
      if (control_write) begin
        hash <= access_data[0];
        slice <= access_data[7:4];
      end

      // a write in the cycle of use wins
      if (control_write) begin
        inject <= access_data[8];
      end else if (inject_taken) begin
        inject <= 1'b0;
      end
    end
  end

  // Saturating counters. A clear and an event in the same cycle leave the count at one.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_errors <= 16'd0;
      request_errors <= 16'd0;
      dropped_acks <= 16'd0;
    end else begin
      if (parity_clear) begin
        entry_errors <= {15'd0, entry_parity_error};
      end else if (entry_parity_error && entry_errors != 16'hffff) begin
        entry_errors <= entry_errors + 16'd1;
      end

      if (parity_clear) begin
        request_errors <= {15'd0, request_parity_error};
      end else if (request_parity_error && request_errors != 16'hffff) begin
        request_errors <= request_errors + 16'd1;
      end

      if (dropped_clear) begin
        dropped_acks <= {15'd0, ack_dropped};
      end else if (ack_dropped && dropped_acks != 16'hffff) begin
        dropped_acks <= dropped_acks + 16'd1;
      end
    end
  end

  // PARITY_WHERE
  always_ff @(posedge clk) begin
    if (reset) begin
      where <= 12'd0;
      where_valid <= 1'b0;
    end else if (entry_parity_error) begin
      where <= {error_bank, error_set, error_way};
      where_valid <= 1'b1;
    end
  end

  // PRESENT0 to PRESENT7, each word on its own gated clock
  for (genvar k = 0; k < 8; k++) begin : present_word
    logic        load;
    logic        gated_clk;
    logic [31:0] word;

    assign load = reset || (write && access_address == 4'(8 + k));

    thistle_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        word <= 32'hffff_ffff;
      end else begin
        word <= access_data;
      end
    end

    assign present[32*k +: 32] = word;
  end

  // read mux
  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:       read_data = {23'd0, inject, slice, 3'd0, hash};
      ADDRESS_STATUS:        read_data = {30'd0, pend_full, live};
      ADDRESS_POOL:          read_data = {7'd0, pool_peak, 7'd0, pool_in_use};
      ADDRESS_PARITY_ERRORS: read_data = {request_errors, entry_errors};
      ADDRESS_PARITY_WHERE:  read_data = {19'd0, where_valid, where};
      ADDRESS_DROPPED_ACKS:  read_data = {16'd0, dropped_acks};
      default:               read_data = present[32*access_address[2:0] +: 32];
    endcase
  end

endmodule
