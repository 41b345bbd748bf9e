// Placement and queue egress

module rte_egress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          func_rst,

  input  logic          egress_valid,
  input  logic          egress_read,
  input  logic          place_valid,
  input  logic [63:0]   place_base,
  input  logic [24:0]   place_high_next,
  input  logic [38:0]   place_offset,
  input  logic [12:0]   place_length,
  input  logic [10:0]   place_conn,
  input  logic [7:0]    place_tag,
  input  logic          ack_push,
  input  logic          ack_merge,
  input  logic [191:0]  ack_data,
  input  logic          rrq_push,
  input  logic [127:0]  rrq_window,

  output logic          plc_valid,
  output logic [95:0]   plc_data,

  output logic          ack_retire,
  output logic          ack_entry,
  output logic          ack_entry_merge,
  output logic [191:0]  ack_entry_data,
  output logic [10:0]   ack_entry_key,
  output logic          rrq_retire,
  output logic          rrq_entry,
  output logic [95:0]   rrq_entry_data,
  output logic [10:0]   rrq_entry_key
);

  logic [39:0]  address_low;
  logic [24:0]  address_high;
  logic [6:0]   missing;

  // Find the lowest set bit, 0 when there is none
  // A tree of two-way selects keeps the depth at seven levels.
  function automatic logic [6:0] lowest_one(logic [127:0] bits);
    logic [127:0] found;
    logic [6:0]   position [128];
    for (int i = 0; i < 128; i++) begin
      found[i] = bits[i];
      position[i] = '0;
    end
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < (64 >> k); i++) begin
        position[i] = found[2*i] ? position[2*i] : position[2*i+1] | 7'(1 << k);
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return found[0] ? position[0] : 7'd0;
  endfunction

  // Add the offset to the base
  // The upper base bits only take a carry, so their increment comes ready
  // from merge B and the add here is 39 bits wide.
  assign address_low = {1'b0, place_base[38:0]} + {1'b0, place_offset};
  assign address_high = address_low[39] ? place_high_next : place_base[63:39];

  // Issue the placement
  // The valid also falls straight from the reset pin, as ready does.
  always_ff @(posedge clk) begin
    if (func_rst || !rst_n) begin
      plc_valid <= 1'b0;
    end else begin
      plc_valid <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    plc_data <= {place_tag, place_conn, place_length, address_high, address_low[38:0]};
  end

  // Retire the reservation of every header
  assign ack_retire = egress_valid && !egress_read;
  assign rrq_retire = egress_valid && egress_read;

  // Push the acknowledgment entry
  assign ack_entry = ack_push;
  assign ack_entry_merge = ack_merge;
  assign ack_entry_data = ack_data;
  assign ack_entry_key = ack_data[14:4];

  // Build the re-request from the new window
  assign missing = lowest_one(rrq_window);
  assign rrq_entry = rrq_push;
  assign rrq_entry_data = {26'd0, ack_data[62:39], missing, ack_data[38:15], ack_data[14:4], 4'd1};
  assign rrq_entry_key = ack_data[14:4];

endmodule
