// Reset, test request and zero fill

module rte_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  output logic       func_rst,
  output logic       credit_rst,
  output logic       bist_active,
  output logic       fill_active,
  output logic [7:0] fill_row,
  output logic       engine_ready
);

  // Register reset and test request
  always_ff @(posedge clk) begin
    credit_rst <= !rst_n;
    func_rst <= !rst_n || bist_en;
    bist_active <= rst_n && bist_en;
  end

  // Fill every row after reset
  always_ff @(posedge clk) begin
    if (func_rst) begin
      fill_active <= 1'b0;
      fill_row <= '0;
      engine_ready <= 1'b0;
    end else if (fill_active) begin
      fill_row <= fill_row + 8'd1;
      if (fill_row == 8'hff) begin
        fill_active <= 1'b0;
        engine_ready <= 1'b1;
      end
    end else if (!engine_ready) begin
      fill_active <= 1'b1;
    end
  end

endmodule
