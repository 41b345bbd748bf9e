// Bank read select

module rte_bank_select (
  input  logic                clk,
  input  logic [7:0][383:0]   bank_data,
  input  logic [2:0]          select_bank,
  output logic [383:0]        sram_context
);

  logic [383:0] north_east;
  logic [383:0] south_east;

  // Select inside the east clusters
  always_comb begin
    case (select_bank[1:0])
      2'd1: north_east = bank_data[1];
      2'd2: north_east = bank_data[2];
      default: north_east = bank_data[3];
    endcase
  end

  always_comb begin
    case (select_bank[1:0])
      2'd1: south_east = bank_data[5];
      2'd2: south_east = bank_data[6];
      default: south_east = bank_data[7];
    endcase
  end

  // Register the selected bank
  always_ff @(posedge clk) begin
    if (select_bank[1:0] != 2'd0) begin
      sram_context <= select_bank[2] ? south_east : north_east;
    end else begin
      sram_context <= select_bank[2] ? bank_data[4] : bank_data[0];
    end
  end

endmodule
