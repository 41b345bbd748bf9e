// Merge stage B

module rte_merge_b #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               func_rst,

  input  logic               update_valid,
  input  logic [SLOTS-1:0]   update_slot,
  input  logic [159:0]       update_header,
  input  logic [383:0]       update_context,
  input  logic [6:0]         update_hole,
  input  logic               update_wrap,
  input  logic               update_full,
  input  logic [16:0]        update_expected_high,
  input  logic [23:0]        update_msn_next,
  input  logic [6:0]         update_distance,
  input  logic               update_old,
  input  logic               update_inside,
  input  logic               update_duplicate,
  input  logic               update_at_expected,
  input  logic [7:0]         update_span,
  input  logic [7:0]         update_span_received,
  input  logic [23:0]        update_highest_received,
  input  logic               update_no_room,
  input  logic [23:0]        update_index,
  input  logic [23:0]        update_limit,
  input  logic               update_extend,
  input  logic               update_next_region,
  input  logic               update_rerequest_near,
  input  logic [7:0]         update_rerequest_offset,

  output logic               result_valid,
  output logic [SLOTS-1:0]   result_slot,
  output logic [10:0]        result_conn,
  output logic               result_modified,
  output logic [383:0]       result_context,

  output logic               egress_valid,
  output logic               egress_read,
  output logic               place_valid,
  output logic [63:0]        place_base,
  output logic [24:0]        place_high_next,
  output logic [38:0]        place_offset,
  output logic [12:0]        place_length,
  output logic [10:0]        place_conn,
  output logic [7:0]         place_tag,
  output logic               ack_push,
  output logic               ack_merge,
  output logic [191:0]       ack_data,
  output logic               rrq_push,
  output logic [127:0]       rrq_window
);

  // Header fields
  logic [3:0]   kind;
  logic [10:0]  conn;
  logic [23:0]  value;
  logic [2:0]   register;
  logic         last;
  logic [2:0]   post_mtu;
  logic [12:0]  length;
  logic [7:0]   tag;
  logic [63:0]  post_base;
  logic [31:0]  post_length;

  // Context fields
  logic [127:0] sequence_word;
  logic [127:0] message_word;
  logic [127:0] bitmap;
  logic [23:0]  expected;
  logic [23:0]  highest;
  logic [23:0]  acked;
  logic [23:0]  msn;
  logic [23:0]  rerequested;
  logic [2:0]   mtu;
  logic [3:0]   count;
  logic         open;

  // Settings
  logic [3:0]   threshold;
  logic [6:0]   reorder_distance;
  logic [31:0]  drop_count;
  logic         drop_pending;
  logic [3:0]   drop_carry;
  logic [31:0]  drop_total;
  logic [3:0]   drop_byte_full;

  logic         write;
  logic         read;
  logic         data;
  logic         config_write;
  logic         config_read;
  logic         unknown;
  logic         over;
  logic         live;
  logic         fits;
  logic         received;
  logic         beyond;
  logic         repeated;
  logic         dropped;
  logic         advance;

  logic [7:0]   run_length;
  logic [127:0] from_expected;
  logic [127:0] before_hole;
  logic [127:0] clear;
  logic [127:0] bitmap_new;
  logic [23:0]  expected_advanced;
  logic [23:0]  expected_new;

  logic [127:0] rotated;
  logic [127:0] from_hole;
  logic [127:0] beyond_run;
  logic [127:0] window;
  logic [7:0]   span_left;
  logic         wide_advanced;
  logic         wide_received;
  logic         wide;
  logic         last_hole;
  logic         same_rerequest;
  logic         rerequest;

  logic [3:0]   count_next;
  logic [3:0]   threshold_used;
  logic         ack_received;
  logic         ack_repeated;
  logic         selective;
  logic [3:0]   count_new;
  logic [23:0]  acked_new;
  logic [23:0]  msn_new;
  logic [23:0]  rerequested_new;
  logic [23:0]  highest_new;
  logic [127:0] sequence_new;

  logic         opening;
  logic         posting;
  logic         closing;
  logic         setting;
  logic         post_ok;
  logic         config_error;
  logic [127:0] sequence_open;
  logic [127:0] message_post;
  logic [127:0] sequence_out;
  logic [127:0] message_out;
  logic [127:0] bitmap_out;
  logic [127:0] settings_word;
  logic [127:0] read_word;
  logic [191:0] response;

  // Name the fields
  assign kind = update_header[3:0];
  assign conn = update_header[14:4];
  assign value = update_header[38:15];
  assign register = update_header[41:39];
  assign last = update_header[42];
  assign post_mtu = update_header[44:42];
  assign length = update_header[55:43];
  assign tag = update_header[63:56];
  assign post_base = update_header[127:64];
  assign post_length = update_header[159:128];

  assign sequence_word = update_context[127:0];
  assign message_word = update_context[255:128];
  assign bitmap = update_context[383:256];
  assign expected = sequence_word[23:0];
  assign highest = sequence_word[47:24];
  assign acked = sequence_word[71:48];
  assign msn = sequence_word[95:72];
  assign rerequested = sequence_word[119:96];
  assign mtu = sequence_word[122:120];
  assign count = sequence_word[126:123];
  assign open = sequence_word[127];

  // Decode the kind
  assign write = kind == 4'd1;
  assign read = kind == 4'd2;
  assign data = write || read;
  assign config_write = kind == 4'd3;
  assign config_read = kind == 4'd4;
  assign unknown = !data && !config_write && !config_read;

  // Check the region
  assign over = update_no_room || update_index > update_limit;

  // Classify data headers
  // The update is formed as if the packet fits its region, and the region
  // check only selects the result at the end, because it is the slowest
  // compare of the stage.
  assign live = data && open;
  assign fits = live && !update_old && update_inside && !update_duplicate;
  assign received = fits && !over;
  assign beyond = fits && over;
  assign repeated = live && (update_old || (update_inside && update_duplicate));
  assign dropped = unknown || (data && !open) || (live && !update_old && !update_inside) || beyond;
  assign advance = fits && update_at_expected;

  // Measure the run from the expected PSN to the first hole
  assign run_length = {update_full, update_hole - expected[6:0]};

  // Clear the bits that leave the window
  assign from_expected = {128{1'b1}} << expected[6:0];
  assign before_hole = ~({128{1'b1}} << update_hole);
  assign clear = update_wrap ? from_expected | before_hole : from_expected & before_hole;

  always_comb begin
    if (advance) begin
      bitmap_new = bitmap & ~clear;
    end else if (fits) begin
      bitmap_new = bitmap | (128'd1 << value[6:0]);
    end else begin
      bitmap_new = bitmap;
    end
  end

  // Advance the expected PSN
  assign expected_advanced = {update_wrap ? update_expected_high : expected[23:7], update_hole};
  assign expected_new = advance ? expected_advanced : expected;

  // Mark the packets received after the first hole
  // Egress counts the missing packets as the position of the lowest set bit
  // in this word. When the window advances, the word starts at the first
  // hole, and a stop bit after its last PSN counts the rest of the window.
  // Otherwise it starts at the old expected PSN and holds the new packet.
  assign rotated = 128'({bitmap, bitmap} >> expected[6:0]);
  assign from_hole = 128'({bitmap, bitmap} >> update_hole);
  assign beyond_run = {128{1'b1}} >> run_length;

  always_comb begin
    if (advance) begin
      window = (from_hole & beyond_run) | ((beyond_run << 1) & ~beyond_run);
    end else begin
      window = (rotated & ~128'd1) | (128'd1 << update_distance);
    end
  end

  // Measure the window after the update
  // Both outcomes are formed from registers and selected late, because the
  // advance decision waits for the region check.
  assign span_left = update_span_received - {1'b0, reorder_distance};
  assign wide_received = update_span_received > {1'b0, reorder_distance};
  assign wide_advanced = wide_received && span_left > run_length;
  assign wide = advance ? wide_advanced : wide_received;
  assign last_hole = advance && update_span != 8'd0 && update_hole == update_highest_received[6:0];

  // Decide the re-request
  always_comb begin
    if (advance) begin
      same_rerequest = update_rerequest_near && update_rerequest_offset == run_length;
    end else begin
      same_rerequest = update_rerequest_near && update_rerequest_offset == 8'd0;
    end
  end

  assign rerequest = fits && read && wide && !same_rerequest;

  // Decide the selective ack
  assign count_next = count == 4'd15 ? 4'd15 : count + 4'd1;
  assign threshold_used = threshold == 4'd0 ? 4'd1 : threshold;
  assign ack_received = fits && write && (count_next >= threshold_used || last || last_hole);
  assign ack_repeated = repeated && write;
  assign selective = ack_received || ack_repeated;

  // Build the new sequence word
  always_comb begin
    if (ack_received) begin
      count_new = 4'd0;
    end else if (fits && write) begin
      count_new = count_next;
    end else begin
      count_new = count;
    end
  end

  assign acked_new = selective ? expected_new : acked;
  assign msn_new = fits && last ? update_msn_next : msn;
  assign rerequested_new = rerequest ? expected_new : rerequested;
  assign highest_new = fits ? update_highest_received : highest;
  assign sequence_new = {open, count_new, mtu, rerequested_new, msn_new, acked_new, highest_new, expected_new};

  // Decode configuration writes
  assign opening = config_write && register == 3'd0;
  assign posting = config_write && register == 3'd1;
  assign closing = config_write && register == 3'd2;
  assign setting = config_write && register == 3'd3;
  assign post_ok = open && (update_extend || (update_next_region && over));
  assign config_error = ((config_write || config_read) && register[2]) || (posting && !post_ok);

  assign sequence_open = {1'b1, 4'd0, post_mtu, value - 24'd1, 24'd0, value, value, value};
  assign message_post = {8'd0, value, post_length, post_base};

  // Select the new context
  always_comb begin
    if (opening) begin
      sequence_out = sequence_open;
    end else if (closing) begin
      sequence_out = '0;
    end else if (data && !beyond) begin
      sequence_out = sequence_new;
    end else begin
      sequence_out = sequence_word;
    end
  end

  always_comb begin
    if (opening || (posting && post_ok)) begin
      message_out = message_post;
    end else if (closing) begin
      message_out = '0;
    end else begin
      message_out = message_word;
    end
  end

  always_comb begin
    if (opening || closing) begin
      bitmap_out = '0;
    end else if (data && !beyond) begin
      bitmap_out = bitmap_new;
    end else begin
      bitmap_out = bitmap;
    end
  end

  // Return the result to the tracker
  assign result_valid = update_valid;
  assign result_slot = update_slot;
  assign result_conn = conn;
  assign result_modified = received || ack_repeated || opening || closing || (posting && post_ok);
  assign result_context = {bitmap_out, message_out, sequence_out};

  // Answer configuration headers
  assign settings_word = {85'd0, reorder_distance, threshold, drop_total};

  always_comb begin
    case (register)
      3'd0: read_word = sequence_word;
      3'd1: read_word = message_word;
      3'd2: read_word = bitmap;
      3'd3: read_word = settings_word;
      default: read_word = '0;
    endcase
  end

  assign response = {config_read ? read_word : 128'd0, 37'd0, tag, config_error, register, conn, config_read ? 4'd3 : 4'd2};

  // Keep the settings
  always_ff @(posedge clk) begin
    if (func_rst) begin
      threshold <= 4'd8;
      reorder_distance <= 7'd16;
    end else if (update_valid && setting) begin
      threshold <= value[3:0];
      reorder_distance <= value[10:4];
    end
  end

  // Count dropped headers
  // A drop is added one cycle late to keep the region check off the counter,
  // and a read of the settings adds the drop still pending. Each byte of the
  // count takes its carry from registered flags of full bytes below it, so
  // the increment has no 32-bit carry chain.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      drop_carry[k] = drop_pending;
      for (int j = 0; j < k; j++) begin
        drop_carry[k] = drop_carry[k] && drop_byte_full[j];
      end
      drop_total[8*k +: 8] = drop_count[8*k +: 8] + 8'(drop_carry[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (func_rst) begin
      drop_pending <= 1'b0;
      drop_count <= '0;
      drop_byte_full <= '0;
    end else begin
      drop_pending <= update_valid && dropped;
      drop_count <= drop_total;
      for (int k = 0; k < 4; k++) begin
        drop_byte_full[k] <= drop_total[8*k +: 8] == 8'hff;
      end
    end
  end

  // Register the egress work
  always_ff @(posedge clk) begin
    if (func_rst) begin
      egress_valid <= 1'b0;
      place_valid <= 1'b0;
      ack_push <= 1'b0;
      rrq_push <= 1'b0;
    end else begin
      egress_valid <= update_valid;
      place_valid <= update_valid && received;
      ack_push <= update_valid && ((selective && !beyond) || config_write || config_read);
      rrq_push <= update_valid && rerequest && !over;
    end
  end

  always_ff @(posedge clk) begin
    egress_read <= read;
    place_base <= message_word[63:0];
    place_high_next <= message_word[63:39] + 25'd1;
    place_offset <= {7'd0, update_index, 8'd0} << mtu;
    place_length <= length;
    place_conn <= conn;
    place_tag <= tag;
    ack_merge <= selective;
    rrq_window <= window;
    if (config_write || config_read) begin
      ack_data <= response;
    end else begin
      ack_data <= {1'b0, bitmap_new, highest_new, expected_new, conn, 4'd1};
    end
  end

endmodule
