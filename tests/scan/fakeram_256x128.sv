// SRAM macro model for scan simulation

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Write the word, or read it onto the output register
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
