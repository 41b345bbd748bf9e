// Bank read select

module rte_bank_select (
  input  logic                clk,
  input  logic [7:0][383:0]   bank_word,
  output logic [383:0]        sram_context
);

  logic [383:0] north_east;
  logic [383:0] south_east;

  // Combine inside the east clusters
  assign north_east = bank_word[1] | bank_word[2] | bank_word[3];
  assign south_east = bank_word[5] | bank_word[6] | bank_word[7];

  // Register the offered word
  always_ff @(posedge clk) begin
    sram_context <= north_east | south_east | bank_word[0] | bank_word[4];
  end

endmodule
