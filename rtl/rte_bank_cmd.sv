// Bank command registers

module rte_bank_cmd (
  input  logic            clk,
  input  logic            func_rst,
  input  logic            rd_valid,
  input  logic [2:0]      rd_bank,
  input  logic [7:0]      rd_row,
  input  logic            wr_valid,
  input  logic [2:0]      wr_bank,
  input  logic [7:0]      wr_row,
  input  logic [383:0]    wr_data,
  input  logic            fill_active,
  input  logic [7:0]      fill_row,
  input  logic            bist_active,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_row,
  input  logic [127:0]    bist_wdata,
  output logic [7:0]      ce,
  output logic [7:0]      we,
  output logic [7:0][7:0] addr,
  output logic [383:0]    wd
);

  logic [7:0] rd_hit;
  logic [7:0] wr_hit;

  // Decode the functional banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rd_hit[b] = rd_valid && rd_bank == 3'(b);
      wr_hit[b] = wr_valid && wr_bank == 3'(b);
    end
  end

  // Register enables
  // BIST and the zero fill drive every bank at once and take priority over
  // the pipeline, which is held in reset while they run.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bist_active) begin
        ce[b] <= bist_ce;
        we[b] <= bist_we;
      end else if (fill_active) begin
        ce[b] <= 1'b1;
        we[b] <= 1'b1;
      end else if (func_rst) begin
        ce[b] <= 1'b0;
        we[b] <= 1'b0;
      end else begin
        ce[b] <= rd_hit[b] || wr_hit[b];
        we[b] <= wr_hit[b] && !rd_hit[b];
      end
    end
  end

  // Register addresses
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bist_active) begin
        addr[b] <= bist_row;
      end else if (fill_active) begin
        addr[b] <= fill_row;
      end else begin
        addr[b] <= rd_hit[b] ? rd_row : wr_row;
      end
    end
  end

  // Register the shared write data
  // Keep a single AND-OR level ahead of this register, because its outputs
  // fan out to all 24 macros.
  always_ff @(posedge clk) begin
    if (bist_active) begin
      wd <= {3{bist_wdata}};
    end else if (fill_active) begin
      wd <= '0;
    end else begin
      wd <= wr_data;
    end
  end

endmodule
