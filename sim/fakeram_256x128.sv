// Behavioural model of the fakeram_256x128 macro

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  import rte_tb_pkg::*;

  reg [127:0] mem [0:255];
  integer slot;

  // Find own bank and role for fault injection
  initial begin
    slot = macro_slot($sformatf("%m"));
    macro_register($sformatf("%m"));
  end

  // Access the array
  // A write replaces the word and returns the old one on rd_out, as a read
  // in the same cycle would. With ce_in low, rd_out holds.
  always @(posedge clk) begin
    if (ce_in) begin
      macro_access(slot, addr_in, we_in);
      rd_out <= macro_read(slot, addr_in, mem[addr_in]);
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
