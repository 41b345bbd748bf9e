// Context bank

module rte_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [383:0] wd,
  input  logic         cmp_valid,
  input  logic [127:0] expected,
  input  logic         fail_clear,
  output logic [383:0] read_word,
  output logic [2:0]   fail
);

  logic [383:0] rdata;
  logic [383:0] rd_q;
  logic         read_done;
  logic         read_fresh;
  logic         read_clk;
  logic [2:0]   mismatch;

  // Instantiate the three macros
  rte_sram u_seq (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wd[127:0]),
    .rdata (rdata[127:0])
  );

  rte_sram u_msg (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wd[255:128]),
    .rdata (rdata[255:128])
  );

  rte_sram u_bmp (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wd[383:256]),
    .rdata (rdata[383:256])
  );

  // Mark a read at the macros
  always_ff @(posedge clk) begin
    read_done <= ce && !we;
  end

  // Capture the read word
  // Nothing but wire sits between the macro outputs and this register, and
  // it holds its word until the next read of the bank.
  rte_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_q <= rdata;
  end

  // Offer the word only in the cycle after it was captured
  // The flag stays in the bank's channel, so the bank select is an OR of the eight words and
  // no select has to reach the east clusters. While the engine is in use one bank is read per
  // cycle, so at most one word is offered. BIST reads every bank at once, but the zero fill
  // after it keeps headers out until those words are gone.
  always_ff @(posedge clk) begin
    read_fresh <= read_done;
  end

  assign read_word = read_fresh ? rd_q : '0;

  // Compare against the expected word
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mismatch[m] = rd_q[128*m +: 128] != expected;
    end
  end

  // Hold the fail flags
  always_ff @(posedge clk) begin
    if (fail_clear) begin
      fail <= '0;
    end else if (cmp_valid) begin
      fail <= fail | mismatch;
    end
  end

endmodule
