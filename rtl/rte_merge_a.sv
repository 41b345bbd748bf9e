// Merge stage A

module rte_merge_a #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               func_rst,

  input  logic               merge_valid,
  input  logic [159:0]       merge_header,
  input  logic               merge_hit,
  input  logic [SLOTS-1:0]   merge_slot,
  input  logic [383:0]       slot_context,
  input  logic [383:0]       sram_context,

  output logic               update_valid,
  output logic [SLOTS-1:0]   update_slot,
  output logic [159:0]       update_header,
  output logic [383:0]       update_context,
  output logic [6:0]         update_hole,
  output logic               update_wrap,
  output logic               update_full,
  output logic [16:0]        update_expected_high,
  output logic [23:0]        update_msn_next,
  output logic [6:0]         update_distance,
  output logic               update_old,
  output logic               update_inside,
  output logic               update_duplicate,
  output logic               update_at_expected,
  output logic [7:0]         update_span,
  output logic [7:0]         update_span_received,
  output logic [23:0]        update_highest_received,
  output logic               update_no_room,
  output logic [23:0]        update_index,
  output logic [23:0]        update_limit,
  output logic               update_extend,
  output logic               update_next_region,
  output logic               update_rerequest_near,
  output logic [7:0]         update_rerequest_offset
);

  logic [383:0] context_word;
  logic         data;
  logic [23:0]  psn;
  logic [12:0]  length;
  logic [63:0]  post_base;
  logic [31:0]  post_length;
  logic [23:0]  expected;
  logic [23:0]  highest;
  logic [23:0]  msn;
  logic [23:0]  rerequested;
  logic [2:0]   mtu;
  logic [63:0]  base;
  logic [31:0]  region_length;
  logic [23:0]  first;
  logic [127:0] bitmap;

  logic [23:0]  distance;
  logic [7:0]   span;
  logic [7:0]   step;
  logic         further;
  logic [23:0]  operand;
  logic [23:0]  index;
  logic [23:0]  rerequest_offset;
  logic [32:0]  room;
  logic [127:0] below;
  logic [127:0] upper_zero;
  logic [127:0] lower_zero;
  logic [15:0]  upper_found;
  logic [47:0]  upper_position;
  logic [15:0]  lower_found;
  logic [47:0]  lower_position;
  logic [7:0]   upper_first;
  logic [7:0]   lower_first;
  logic [6:0]   hole;

  // Find the lowest set bit of a group
  function automatic logic [2:0] group_first(logic [7:0] bits);
    logic [2:0] position;
    position = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // Pick the first group that holds a set bit
  function automatic logic [7:0] first_in_groups(logic [15:0] found, logic [47:0] position);
    logic [15:0] any;
    logic [6:0]  place [16];
    for (int g = 0; g < 16; g++) begin
      any[g] = found[g];
      place[g] = {4'd0, position[3*g +: 3]};
    end
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < (8 >> k); g++) begin
        place[g] = any[2*g] ? place[2*g] : place[2*g+1] | 7'(8 << k);
        any[g] = any[2*g] || any[2*g+1];
      end
    end
    return {any[0], place[0]};
  endfunction

  // Take the newest context
  assign context_word = merge_hit ? slot_context : sram_context;

  // Name the fields
  assign data = merge_header[3:0] == 4'd1 || merge_header[3:0] == 4'd2;
  assign psn = merge_header[38:15];
  assign length = merge_header[55:43];
  assign post_base = merge_header[127:64];
  assign post_length = merge_header[159:128];

  assign expected = context_word[23:0];
  assign highest = context_word[47:24];
  assign msn = context_word[95:72];
  assign rerequested = context_word[119:96];
  assign mtu = context_word[122:120];
  assign base = context_word[191:128];
  assign region_length = context_word[223:192];
  assign first = context_word[247:224];
  assign bitmap = context_word[383:256];

  // Place the PSN against the window
  assign distance = psn - expected;

  // Compare the new end of the window with the old one
  // Both spans are at most 128, so eight bits of each PSN are enough.
  assign span = highest[7:0] - expected[7:0];
  assign step = {1'b0, distance[6:0]} + 8'd1;
  assign further = step > span;

  // Index the packet in its region
  // A configuration header uses the same path to measure the PSNs already
  // received against the region for the post rule.
  assign operand = data ? psn : expected;
  assign index = operand - first;

  // Split the missing packets around the window start
  assign below = ~({128{1'b1}} << expected[6:0]);
  assign upper_zero = ~bitmap & ~below & ~(128'd1 << expected[6:0]);
  assign lower_zero = ~bitmap & below;

  // Find the first hole after the expected PSN
  // When no hole is left the window is full and the hole is the expected
  // PSN itself, 128 places on.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      upper_found[g] = |upper_zero[8*g +: 8];
      upper_position[3*g +: 3] = group_first(upper_zero[8*g +: 8]);
      lower_found[g] = |lower_zero[8*g +: 8];
      lower_position[3*g +: 3] = group_first(lower_zero[8*g +: 8]);
    end
  end

  assign upper_first = first_in_groups(upper_found, upper_position);
  assign lower_first = first_in_groups(lower_found, lower_position);

  always_comb begin
    if (upper_first[7]) begin
      hole = upper_first[6:0];
    end else if (lower_first[7]) begin
      hole = lower_first[6:0];
    end else begin
      hole = expected[6:0];
    end
  end

  // Measure the room left in the region
  // The room is shifted down by the MTU, so that merge B compares the index
  // with it in 24 bits.
  assign room = {1'b0, region_length} - (data ? {20'd0, length} : 33'd1);

  // Compare the rerequested PSN with the window start
  assign rerequest_offset = rerequested - expected;

  // Register the update
  always_ff @(posedge clk) begin
    if (func_rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_slot <= merge_slot;
    update_header <= merge_header;
    update_context <= context_word;

    update_hole <= hole;
    update_wrap <= !upper_first[7];
    update_full <= !upper_first[7] && !lower_first[7];
    update_expected_high <= expected[23:7] + 17'd1;
    update_msn_next <= msn + 24'd1;
    update_distance <= distance[6:0];
    update_old <= distance[23];
    update_inside <= distance[23:7] == 17'd0;
    update_duplicate <= bitmap[psn[6:0]];
    update_at_expected <= distance == 24'd0;

    update_span <= span;
    update_span_received <= further ? step : span;
    update_highest_received <= further ? psn + 24'd1 : highest;

    update_no_room <= room[32];
    update_index <= index;
    update_limit <= 24'(room[31:0] >> (4'd8 + 4'(mtu)));

    update_extend <= post_base == base && psn == first && post_length >= region_length;
    update_next_region <= psn == expected;
    update_rerequest_near <= rerequest_offset[23:8] == 16'd0;
    update_rerequest_offset <= rerequest_offset[7:0];
  end

endmodule
