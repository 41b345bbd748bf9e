// Header ingress

module rte_ingress #(
  parameter int SLOTS     = 12,
  parameter int ACK_DEPTH = 12,
  parameter int RRQ_DEPTH = 12
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             bist_en,
  input  logic                             func_rst,
  input  logic                             engine_ready,

  input  logic                             hdr_valid,
  input  logic [159:0]                     hdr_data,
  output logic                             hdr_ready,

  input  logic [$clog2(SLOTS+1)-1:0]       free_count,
  input  logic [1:0]                       ack_released,
  input  logic [1:0]                       rrq_released,

  output logic                             look_valid,
  output logic [159:0]                     look_header
);

  localparam int SLOT_WIDTH = $clog2(SLOTS + 1);
  localparam int ACK_WIDTH = $clog2(ACK_DEPTH + 1);
  localparam int RRQ_WIDTH = $clog2(RRQ_DEPTH + 1);

  logic [1:0]           entry_valid;
  logic [159:0]         entry_header [2];
  logic                 last_valid;
  logic [10:0]          last_conn;
  logic [ACK_WIDTH-1:0] ack_unreserved;
  logic [RRQ_WIDTH-1:0] rrq_unreserved;

  logic         accept;
  logic         accept_read;
  logic         ack_reserve;
  logic         rrq_reserve;
  logic         bubble;
  logic         keep_two;
  logic         keep_one;
  logic         keep_none;
  logic [1:0]   next_valid;
  logic [10:0]  next_conn;
  logic         next_bubble;
  logic         skid_ok;
  logic         slot_ok;
  logic         ack_ok;
  logic         rrq_ok;

  // Accept a header
  assign accept = hdr_valid && hdr_ready;
  assign accept_read = hdr_data[3:0] == 4'd2;

  // Reserve an entry in the queue of its kind
  assign ack_reserve = accept && !accept_read;
  assign rrq_reserve = accept && accept_read;

  // Hold a header back after its own connection
  assign bubble = last_valid && last_conn == entry_header[0][14:4];
  assign look_valid = entry_valid[0] && !bubble;
  assign look_header = entry_header[0];

  // Count entries left after the lookup
  assign keep_two = entry_valid[1] && !look_valid;
  assign keep_one = entry_valid[1] ? look_valid : entry_valid[0] && !look_valid;
  assign keep_none = !keep_two && !keep_one;

  assign next_valid[0] = !keep_none || accept;
  assign next_valid[1] = keep_two || (keep_one && accept);

  // Shift the skid buffer
  always_ff @(posedge clk) begin
    if (func_rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid && entry_valid[1]) begin
      entry_header[0] <= entry_header[1];
    end else if (keep_none && accept) begin
      entry_header[0] <= hdr_data;
    end

    if (keep_one && accept) begin
      entry_header[1] <= hdr_data;
    end
  end

  // Remember the connection in lookup
  always_ff @(posedge clk) begin
    if (func_rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_conn <= entry_header[0][14:4];
  end

  // Check that the next header waits for nothing
  // A header is taken only when the buffer will be empty or its one entry
  // will be looked up in the next cycle, so a header waits only for a
  // bubble of its own connection.
  assign next_conn = entry_valid[1] ? entry_header[1][14:4] : hdr_data[14:4];
  assign next_bubble = look_valid && next_conn == entry_header[0][14:4];
  assign skid_ok = !next_valid[1] && !(next_valid[0] && next_bubble);

  // Keep a slot for every header not yet looked up, plus one
  assign slot_ok = free_count >= SLOT_WIDTH'(entry_valid[0]) + SLOT_WIDTH'(entry_valid[1]) + SLOT_WIDTH'(accept) + SLOT_WIDTH'(1);

  // Count unreserved queue entries
  // Each count is charged at acceptance and credited one cycle after its
  // queue releases an entry. It never exceeds the entries left, and ready
  // then depends on no register at the east edge.
  always_ff @(posedge clk) begin
    if (func_rst) begin
      ack_unreserved <= ACK_WIDTH'(ACK_DEPTH);
      rrq_unreserved <= RRQ_WIDTH'(RRQ_DEPTH);
    end else begin
      ack_unreserved <= ack_unreserved - ACK_WIDTH'(ack_reserve) + ACK_WIDTH'(ack_released);
      rrq_unreserved <= rrq_unreserved - RRQ_WIDTH'(rrq_reserve) + RRQ_WIDTH'(rrq_released);
    end
  end

  // Keep an entry in both queues for the next header
  assign ack_ok = ack_unreserved >= ACK_WIDTH'(ack_reserve) + ACK_WIDTH'(1);
  assign rrq_ok = rrq_unreserved >= RRQ_WIDTH'(rrq_reserve) + RRQ_WIDTH'(1);

  // Register ready
  // Ready also falls straight from the reset and test request pins, because
  // the functional reset is registered and would leave ready high for one
  // more cycle.
  always_ff @(posedge clk) begin
    if (func_rst || !rst_n || bist_en) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= engine_ready && skid_ok && slot_ok && ack_ok && rrq_ok;
    end
  end

endmodule
