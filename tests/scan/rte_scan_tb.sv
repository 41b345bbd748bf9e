// Scan flush testbench

`timescale 1ns/1ps

module rte_scan_tb;

  localparam int CHAINS = 24;
  localparam int TAIL_CYCLES = 128;
  localparam int REPORT_EVERY = 256;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [159:0] hdr_data = '0;
  logic ack_credit = 1'b0;
  logic rrq_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic bist_en = 1'b0;

  wire hdr_ready;
  wire plc_valid;
  wire [95:0] plc_data;
  wire ack_valid;
  wire [191:0] ack_data;
  wire rrq_valid;
  wire [95:0] rrq_data;
  wire [CHAINS-1:0] scan_out;
  wire bist_done;
  wire [23:0] bist_fail;

  rte dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .plc_valid(plc_valid),
    .plc_data(plc_data),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .rrq_valid(rrq_valid),
    .rrq_data(rrq_data),
    .rrq_credit(rrq_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int period_ps;
  realtime half_period;
  int scan_flops;
  int max_length;
  int cycles;
  int faults = 0;

  logic sent[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];
  logic [31:0] stream_state[CHAINS];

  int length[CHAINS];
  logic inverted[CHAINS];

  // Run one clock period, inputs and samples taken while the clock is low
  task automatic clock_cycle();
    #(half_period);
    clk = 1'b1;
    #(half_period);
    clk = 1'b0;
  endtask

  // Advance a chain's xorshift stream
  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Name a chain's polarity
  function automatic string polarity(logic invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  // Check that scan_out[chain] equals scan_in[source] after delay cycles, inverted or not
  function automatic bit returns_stream(int chain, int source, int delay, logic invert);
    for (int t = delay; t < cycles; t++)
      if (seen[chain][t] !== (sent[source][t - delay] ^ invert))
        return 0;
    return 1;
  endfunction

  // Explain a chain that returns nothing of its own input
  task automatic diagnose(int chain);
    int unknown = 0;
    int ones = 0;
    int window = cycles - max_length;

    for (int t = max_length; t < cycles; t++) begin
      if ($isunknown(seen[chain][t]))
        unknown++;
      else if (seen[chain][t])
        ones++;
    end
    if (unknown > 0)
      $display("scan-flush: chain %0d has unknown values on scan_out[%0d] in %0d of the last %0d cycles", chain, chain, unknown, window);
    else if (ones == 0 || ones == window)
      $display("scan-flush: chain %0d is stuck at %0d on scan_out[%0d] for the last %0d cycles", chain, ones == 0 ? 0 : 1, chain, window);

    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay <= max_length; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (source != chain && returns_stream(chain, source, delay, invert[0]))
            $display("scan-flush: chain %0d returns the data of scan_in[%0d] after %0d cycles", chain, source, delay);
  endtask

  initial begin
    // Read the run settings
    if (!$value$plusargs("shift_period_ps=%d", period_ps) || period_ps <= 0)
      $fatal(1, "scan-flush: +shift_period_ps=<ps> is missing");
    half_period = period_ps / 2000.0;
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS)
      $fatal(1, "scan-flush: +scan_flops=<count> is missing");
    max_length = 2 * scan_flops / CHAINS + 8;
    cycles = max_length + TAIL_CYCLES;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan-flush: %0d scan flops need more than %0d shift cycles", scan_flops, MAX_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++)
      stream_state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));

    // Reset in functional mode
    $display("scan-flush: reset, %0d scan flops in the netlist", scan_flops);
    repeat (16)
      clock_cycle();
    rst_n = 1'b1;
    repeat (4)
      clock_cycle();

    // Enter shift mode with memory BIST held off
    scan_en = 1'b1;
    bist_en = 1'b0;
    repeat (2)
      clock_cycle();

    // Shift a pseudo-random stream into every chain
    $display("scan-flush: shifting %0d cycles at a %0d ps period, lengths up to %0d searched", cycles, period_ps, max_length);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        stream_state[chain] = next_state(stream_state[chain]);
        sent[chain][t] = stream_state[chain][0];
        scan_in[chain] = sent[chain][t];
      end
      clock_cycle();
      if ((t + 1) % REPORT_EVERY == 0)
        $display("scan-flush: %0d of %0d cycles shifted", t + 1, cycles);
    end

    // Measure each chain from its own data
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;

      found = 0;
      length[chain] = 0;
      for (int delay = 1; delay <= max_length; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (returns_stream(chain, chain, delay, invert[0])) begin
            found++;
            length[chain] = delay;
            inverted[chain] = invert[0];
          end

      if (found == 0) begin
        faults++;
        $display("scan-flush: chain %0d BROKEN, scan_out[%0d] never returns scan_in[%0d] within %0d cycles", chain, chain, chain, max_length);
        diagnose(chain);
      end
      else if (found > 1) begin
        faults++;
        $display("scan-flush: chain %0d AMBIGUOUS, %0d lengths fit its data", chain, found);
      end
      else if (inverted[chain] != length[chain][0]) begin
        faults++;
        $display("scan-flush: chain %0d length %0d %s, but %0d inverting flops make it %s", chain, length[chain],
                 polarity(inverted[chain]), length[chain], polarity(length[chain][0]));
      end
      else
        $display("scan-flush: chain %0d length %0d %s, ok", chain, length[chain], polarity(inverted[chain]));
    end

    // Account for every scan flop
    if (faults == 0) begin
      int total;
      int shortest;
      int longest;

      total = 0;
      shortest = length[0];
      longest = length[0];
      foreach (length[chain]) begin
        total += length[chain];
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
      end
      $display("scan-flush: %0d chains of %0d to %0d flops, %0d of %0d scan flops shifted", CHAINS, shortest, longest, total, scan_flops);
      if (total != scan_flops) begin
        faults++;
        $display("scan-flush: the chains hold %0d flops, but the netlist has %0d scan flops", total, scan_flops);
      end
    end

    // Give the verdict
    if (faults == 0) begin
      $display("scan-flush: PASS");
      $finish;
    end
    else begin
      $display("scan-flush: FAIL, %0d faults", faults);
      $fatal(1, "scan-flush: chain faults");
    end
  end

endmodule
