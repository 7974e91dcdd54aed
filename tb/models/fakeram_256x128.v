// Behavioural model of the ASAP7 fakeram_256x128 macro, with writes that replace the word
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [127:0] wd_in;
  input             clk;
  input             ce_in;

  reg [127:0] mem [0:255];

  // The bench checks macro use during the core reset at these pins, since no port shows it.
  // Tools that read this model without the bench, such as Icarus in the scan check, leave
  // THISTLE_BENCH undefined.
`ifdef THISTLE_BENCH
  initial thistle_tb_pkg::note_macro_pins($sformatf("%m"), ce_in, we_in);
  always @(ce_in or we_in) thistle_tb_pkg::note_macro_pins($sformatf("%m"), ce_in, we_in);
`endif

  // The read returns the word held before a write in the same cycle, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
