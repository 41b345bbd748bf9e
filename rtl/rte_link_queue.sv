// Credit-linked output queue

module rte_link_queue #(
  parameter int WIDTH    = 192,
  parameter int DEPTH    = 12,
  parameter int CREDITS  = 16,
  parameter int COALESCE = 1
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,
  input  logic                       func_rst,
  input  logic                       credit_rst,
  input  logic                       retire,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       push_merge,
  input  logic [10:0]                push_key,
  input  logic                       credit_in,
  output logic [1:0]                 released,
  output logic                       link_valid,
  output logic [WIDTH-1:0]           link_data
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [10:0]             entry_key [DEPTH];
  logic [DEPTH-1:0]        entry_merge;
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0]        head;
  logic [DEPTH-1:0]        tail;
  logic [DEPTH-1:0]        match;
  logic [DEPTH-1:0]        load;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [WIDTH-1:0]        head_data;
  logic                    send;
  logic                    merged;
  logic                    push_new;
  logic                    freed;
  logic                    link_clk;

  // Send the head entry on a credit
  // An entry is charged a credit only when its valid reaches the port, so
  // nothing is sent in a cycle of functional reset.
  assign send = |(entry_valid & head) && credits != '0 && !func_rst;

  // Find a selective ack to replace
  // The head entry is skipped when it leaves in this cycle, and the new
  // entry then goes to the tail.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      match[j] = COALESCE != 0
          && push
          && push_merge
          && entry_valid[j]
          && entry_merge[j]
          && entry_key[j] == push_key
          && !(send && head[j]);
    end
  end

  assign merged = |match;
  assign push_new = push && !merged;
  assign freed = retire && !push_new;

  // Store pushed entries
  // Every push also writes the tail entry, which the reservations keep
  // free, so the clock-gate enables do not wait for the merge decision.
  assign load = match | (tail & {DEPTH{push}});

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic [WIDTH-1:0] data;

    rte_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      data <= push_data;
    end

    assign entry_data[j] = data;

    if (COALESCE != 0) begin : g_key
      logic [10:0] key;
      logic        mergeable;

      always_ff @(posedge entry_clk[j]) begin
        key <= push_key;
        mergeable <= push_merge;
      end

      assign entry_key[j] = key;
      assign entry_merge[j] = mergeable;
    end else begin : g_no_key
      assign entry_key[j] = '0;
      assign entry_merge[j] = 1'b0;
    end
  end

  // Track valid entries
  always_ff @(posedge clk) begin
    if (func_rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(head & {DEPTH{send}})) | (tail & {DEPTH{push_new}});
    end
  end

  // Rotate head and tail
  always_ff @(posedge clk) begin
    if (func_rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      if (send) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push_new) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
    end
  end

  // Register the entries released in this cycle
  // Ingress counts them one cycle later, so that no path from the header
  // pins meets the queue state in the same cycle.
  always_ff @(posedge clk) begin
    if (func_rst) begin
      released <= 2'd0;
    end else begin
      released <= 2'(freed) + 2'(send);
    end
  end

  // Count link credits
  // Only rst_n resets the counter, because the receiver keeps its entries
  // through a functional reset and returns their credits later.
  always_ff @(posedge clk) begin
    if (credit_rst) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_in);
    end
  end

  // Select the head entry
  always_comb begin
    head_data = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head_data = head_data | (entry_data[j] & {WIDTH{head[j]}});
    end
  end

  // Drive the link
  // Clear the valid from the port's rst_n too, so that it falls in the cycle
  // after reset is first sampled, one cycle before func_rst acts.
  always_ff @(posedge clk) begin
    if (func_rst || !rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  rte_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= head_data;
  end

endmodule
