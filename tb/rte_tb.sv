// Receive engine testbench

module rte_tb;

  import rte_tb_pkg::*;

  localparam int CONNECTIONS = 2048;
  localparam int ACK_CREDITS = 16;
  localparam int RRQ_CREDITS = 16;
  localparam int FILL_CYCLES = 256;
  localparam int FILL_SLACK = 16;
  localparam int BIST_CYCLES = 5125;
  localparam int LOAD_EDGES = 7;
  localparam int LATENCY_LIMIT = 9;
  localparam int STALL_LIMIT = 64;
  localparam int PASSED_OVER_LIMIT = 11;
  localparam int CASE_HEADERS = 8192;

  // Rows of the shared-bank streams
  // Rows 36 to 51 of every bank are left without holes by the earlier streams of the banks run.
  localparam int SHARED_FIRST_ROW = 52;
  localparam int SHARED_ROWS = 128;
  localparam int SHARED_OTHER_ROW = 36;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_CONFIG_WRITE = 3;
  localparam int KIND_CONFIG_READ = 4;

  localparam int REGISTER_OPEN = 0;
  localparam int REGISTER_POST = 1;
  localparam int REGISTER_CLOSE = 2;
  localparam int REGISTER_SETTINGS = 3;

  localparam int CREDIT_NOW = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_RANDOM = 2;

  localparam int ENGINE_RUN = 0;
  localparam int ENGINE_HALT = 1;
  localparam int ENGINE_FILL = 2;

  typedef struct packed {
    logic open;
    logic [3:0] count;
    logic [2:0] mtu;
    logic [23:0] rerequested;
    logic [23:0] msn;
    logic [23:0] acked;
    logic [23:0] highest;
    logic [23:0] expected;
  } sequence_word_t;

  typedef struct packed {
    logic [7:0] reserved;
    logic [23:0] first;
    logic [31:0] region_length;
    logic [63:0] base;
  } message_word_t;

  typedef struct {
    int gap;
    logic [159:0] data;
  } stimulus_t;

  typedef struct {
    logic [95:0] data;
    int due;
    int accepted;
  } placement_t;

  typedef struct {
    logic [191:0] data;
    int due;
    int order;
  } ack_entry_t;

  typedef struct {
    logic [95:0] data;
    int due;
  } rerequest_t;

  typedef struct {
    int connection;
    int order;
    int due;
  } sack_made_t;

  typedef struct {
    int key;
    int connection;
    int kind;
    logic [23:0] psn;
  } arrival_t;

  // Clock and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [159:0] hdr_data = '0;
  logic ack_credit = 1'b0;
  logic rrq_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic bist_en = 1'b0;
  wire hdr_ready;
  wire plc_valid;
  wire [95:0] plc_data;
  wire ack_valid;
  wire [191:0] ack_data;
  wire rrq_valid;
  wire [95:0] rrq_data;
  wire [23:0] scan_out;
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

  // Run settings
  string test_name = "basic";
  int seed = 1;
  bit trace = 1'b0;
  int cycle = 0;
  bit finished = 1'b0;

  // Reference state of every connection
  sequence_word_t sequence_state [CONNECTIONS];
  message_word_t message_state [CONNECTIONS];
  logic [127:0] bitmap_state [CONNECTIONS];
  logic [3:0] threshold = 4'd8;
  logic [6:0] reorder_distance = 7'd16;
  logic [31:0] drop_count = 32'd0;

  // Expected outputs
  placement_t placement_expect [$];
  ack_entry_t config_expect [$];
  ack_entry_t sack_expect [CONNECTIONS][$];
  sack_made_t sack_made [$];
  int sack_optional [CONNECTIONS];
  logic [191:0] sack_seen_last [int];
  rerequest_t rerequest_expect [$];
  int sacks_waiting = 0;
  int order_count = 0;
  int last_config_order = -1;
  int chain_valid = 0;
  int chain_due = 0;
  int chain_connection = 0;

  // Updates not yet written to their bank, by the edge of their own write
  int update_due [CONNECTIONS][$];
  bit update_waiting [int];

  // Edges at which a header is in merge B, and the free edges at which a waiting update was passed over
  int merge_edge [CONNECTIONS][$];
  int passed_over [int];
  int passed_over_worst = 0;

  // Counters
  int accepted_total = 0;
  int placements_seen = 0;
  int sacks_seen = 0;
  int responses_seen = 0;
  int rerequests_seen = 0;
  int sacks_made_total = 0;
  int worst_latency = 0;

  // Placements of the latency run's same-connection pair
  bit pair_capture = 1'b0;
  int pair_accepted [$];
  int pair_latency [$];

  // Header source
  stimulus_t stimulus [$];
  bit offer_busy = 1'b0;
  int offer_gap = 0;
  logic [159:0] offer_data = '0;
  bit auto_source = 1'b0;
  int flicker_percent = 0;

  // TX builder credits
  int ack_outstanding = 0;
  int rrq_outstanding = 0;
  int ack_held = 0;
  int rrq_held = 0;
  int ack_returning = 0;
  int rrq_returning = 0;
  int ack_mode = CREDIT_NOW;
  int rrq_mode = CREDIT_NOW;
  int ack_percent = 50;
  int rrq_percent = 50;
  int ack_quiet = 0;
  int rrq_quiet = 0;
  int ready_quiet = 0;

  // Engine state seen at the ports
  int engine_state = ENGINE_HALT;
  int halt_edge = -100;
  int release_edge = 0;
  int ready_edge = 0;
  bit halt_by_bist = 1'b0;
  bit bist_done_seen = 1'b0;
  bit bist_previous = 1'b0;
  bit reset_previous = 1'b0;
  int reset_edge = 0;
  int bist_start_edge = 0;
  int bist_done_edge = 0;
  int bist_stop_edge = -100;
  logic [23:0] bist_result = '0;
  bit bist_result_valid = 1'b0;
  bit checks_armed = 1'b0;

  // Throughput window
  bit measuring = 1'b0;
  int measure_accepted = 0;
  int measure_bank_accepted [8];
  int measure_cycles = 0;

  // Stalls of a stream that must run at one header per cycle
  bit strict_stream = 1'b0;
  int stream_stalls = 0;
  int stream_first_stall = 0;

  // Captured ack entries for exact queue checks
  bit capture_acks = 1'b0;
  logic [191:0] captured_acks [$];
  bit record_made = 1'b0;
  logic [191:0] made_acks [$];

  // Captured outputs for the reference model's cases
  bit capture_case = 1'b0;
  logic [95:0] case_placements [$];
  logic [95:0] case_rerequests [$];
  logic [191:0] case_responses [$];
  logic [191:0] case_last_sack [int];

  // Case files
  logic [7:0] case_index [0:255];
  logic [31:0] case_counts [0:4];
  logic [163:0] case_headers [0:CASE_HEADERS - 1];
  logic [95:0] case_plc [0:CASE_HEADERS - 1];
  logic [95:0] case_rrq [0:CASE_HEADERS - 1];
  logic [191:0] case_cfg [0:CASE_HEADERS - 1];
  logic [191:0] case_sack [0:CASE_HEADERS - 1];

  // Sender state per connection
  logic [23:0] send_next [CONNECTIONS];
  logic [23:0] send_block [CONNECTIONS];
  int send_position [CONNECTIONS];
  int send_order [CONNECTIONS][8];
  int send_kind [CONNECTIONS];
  int send_mtu [CONNECTIONS];
  int send_tag = 0;

  // Report failures and progress
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("error: cycle %0d: %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Pack headers
  function automatic logic [159:0] data_header(int kind, int connection, logic [23:0] psn, bit last, int length, int tag);
    logic [159:0] header;
    header = {$urandom, $urandom, $urandom, $urandom, $urandom};
    header[3:0] = 4'(kind);
    header[14:4] = 11'(connection);
    header[38:15] = psn;
    header[42] = last;
    header[55:43] = 13'(length);
    header[63:56] = 8'(tag);
    return header;
  endfunction

  function automatic logic [159:0] config_header(int kind, int connection, int register_number, logic [23:0] value, int mtu,
                                                 logic [63:0] base, logic [31:0] region_length, int tag);
    logic [159:0] header;
    header = {$urandom, $urandom, $urandom, $urandom, $urandom};
    header[3:0] = 4'(kind);
    header[14:4] = 11'(connection);
    header[41:39] = 3'(register_number);
    header[63:56] = 8'(tag);
    if (kind == KIND_CONFIG_WRITE) begin
      header[38:15] = value;
      if (register_number == REGISTER_OPEN)
        header[44:42] = 3'(mtu);
      if (register_number == REGISTER_OPEN || register_number == REGISTER_POST) begin
        header[127:64] = base;
        header[159:128] = region_length;
      end
    end
    return header;
  endfunction

  // Pack link words
  function automatic logic [191:0] sack_word(int connection);
    logic [191:0] word;
    word = '0;
    word[3:0] = 4'd1;
    word[14:4] = 11'(connection);
    word[38:15] = sequence_state[connection].expected;
    word[62:39] = sequence_state[connection].highest;
    word[190:63] = bitmap_state[connection];
    return word;
  endfunction

  function automatic logic [191:0] response_word(int kind, int connection, int register_number, bit error, int tag, logic [127:0] data);
    logic [191:0] word;
    word = '0;
    word[3:0] = kind == KIND_CONFIG_WRITE ? 4'd2 : 4'd3;
    word[14:4] = 11'(connection);
    word[17:15] = 3'(register_number);
    word[18] = error;
    word[26:19] = 8'(tag);
    word[191:64] = data;
    return word;
  endfunction

  // Queue expected outputs
  function automatic void expect_placement(int due, int accepted, logic [95:0] data);
    placement_t entry;
    entry.data = data;
    entry.due = due;
    entry.accepted = accepted;
    placement_expect.push_back(entry);
  endfunction

  function automatic void expect_sack(int connection, int due);
    ack_entry_t entry;
    sack_made_t made;
    entry.data = sack_word(connection);
    entry.due = due;
    entry.order = order_count++;
    if (sack_expect[connection].size() == sack_optional[connection])
      sacks_waiting++;
    sack_expect[connection].push_back(entry);
    made.connection = connection;
    made.order = entry.order;
    made.due = due;
    sack_made.push_back(made);
    sacks_made_total++;
    if (record_made)
      made_acks.push_back(entry.data);
  endfunction

  function automatic void expect_response(int due, logic [191:0] word);
    ack_entry_t entry;
    entry.data = word;
    entry.due = due;
    entry.order = order_count++;
    config_expect.push_back(entry);
    if (record_made)
      made_acks.push_back(word);
  endfunction

  function automatic void expect_rerequest(int due, logic [95:0] word);
    rerequest_t entry;
    entry.data = word;
    entry.due = due;
    rerequest_expect.push_back(entry);
  endfunction

  // Clear the reference state as reset and the zero fill do
  function automatic void model_clear();
    for (int c = 0; c < CONNECTIONS; c++) begin
      sequence_state[c] = '0;
      message_state[c] = '0;
      bitmap_state[c] = '0;
    end
    threshold = 4'd8;
    reorder_distance = 7'd16;
    drop_count = 32'd0;
  endfunction

  // Forget every output that was still expected
  function automatic void forget_expected();
    placement_expect.delete();
    config_expect.delete();
    rerequest_expect.delete();
    sack_made.delete();
    for (int c = 0; c < CONNECTIONS; c++) begin
      sack_expect[c].delete();
      sack_optional[c] = 0;
      update_due[c].delete();
      merge_edge[c].delete();
    end
    update_waiting.delete();
    passed_over.delete();
    sacks_waiting = 0;
    chain_valid = 0;
  endfunction

  // Handle a data header
  function automatic void model_data(logic [159:0] header, int due, int accepted);
    int kind;
    int connection;
    logic [23:0] psn;
    bit last;
    logic [12:0] length;
    logic [7:0] tag;
    sequence_word_t state;
    message_word_t message;
    logic [127:0] bitmap;
    logic [23:0] behind;
    logic [23:0] ahead;
    logic [23:0] index;
    logic [39:0] offset;
    logic [23:0] before_expected;
    logic [23:0] before_highest;
    int missing;
    logic [95:0] placement;
    logic [95:0] rerequest;

    kind = int'(header[3:0]);
    connection = int'(header[14:4]);
    psn = header[38:15];
    last = header[42];
    length = header[55:43];
    tag = header[63:56];
    state = sequence_state[connection];
    message = message_state[connection];
    bitmap = bitmap_state[connection];

    // Classify
    if (!state.open) begin
      drop_count++;
      return;
    end
    behind = state.expected - psn;
    if (behind != 24'd0 && behind <= 24'h800000) begin
      if (kind == KIND_WRITE) begin
        sequence_state[connection].acked = state.expected;
        expect_sack(connection, due);
      end
      return;
    end
    ahead = psn - state.expected;
    if (ahead >= 24'd128) begin
      drop_count++;
      return;
    end
    if (bitmap[psn[6:0]]) begin
      if (kind == KIND_WRITE) begin
        sequence_state[connection].acked = state.expected;
        expect_sack(connection, due);
      end
      return;
    end
    index = psn - message.first;
    offset = 40'(index) << (8 + int'(state.mtu));
    if (offset + 40'(length) > 40'(message.region_length)) begin
      drop_count++;
      return;
    end

    // Set the bit and move the window
    before_expected = state.expected;
    before_highest = state.highest;
    bitmap[psn[6:0]] = 1'b1;
    if (24'(psn + 24'd1 - state.expected) > 24'(state.highest - state.expected))
      state.highest = psn + 24'd1;
    if (psn == state.expected) begin
      for (int i = 0; i < 128; i++) begin
        if (bitmap[state.expected[6:0]]) begin
          bitmap[state.expected[6:0]] = 1'b0;
          state.expected = state.expected + 24'd1;
        end
      end
    end
    if (last)
      state.msn = state.msn + 24'd1;

    // Place
    placement = '0;
    placement[63:0] = message.base + 64'(offset);
    placement[76:64] = length;
    placement[87:77] = 11'(connection);
    placement[95:88] = tag;
    expect_placement(due, accepted, placement);

    // Acknowledge a write
    if (kind == KIND_WRITE) begin
      if (state.count != 4'd15)
        state.count = state.count + 4'd1;
      if (state.count >= (threshold == 4'd0 ? 4'd1 : threshold) || last ||
          (before_expected != before_highest && state.expected == state.highest)) begin
        state.count = 4'd0;
        state.acked = state.expected;
        sequence_state[connection] = state;
        bitmap_state[connection] = bitmap;
        expect_sack(connection, due);
      end
    end

    // Ask again for a read response
    if (kind == KIND_READ) begin
      if (state.expected != state.highest && 24'(state.highest - state.expected) > 24'(reorder_distance) &&
          state.rerequested != state.expected) begin
        missing = 0;
        for (int i = 0; i < 128; i++) begin
          if (missing == i && !bitmap[7'(state.expected + 24'(i))])
            missing++;
        end
        state.rerequested = state.expected;
        rerequest = '0;
        rerequest[3:0] = 4'd1;
        rerequest[14:4] = 11'(connection);
        rerequest[38:15] = state.expected;
        rerequest[45:39] = 7'(missing);
        rerequest[69:46] = state.highest;
        expect_rerequest(due, rerequest);
      end
    end

    sequence_state[connection] = state;
    bitmap_state[connection] = bitmap;
  endfunction

  // Handle a configuration header
  function automatic void model_config(logic [159:0] header, int due);
    int kind;
    int connection;
    int register_number;
    logic [23:0] value;
    logic [2:0] mtu;
    int tag;
    logic [63:0] base;
    logic [31:0] region_length;
    bit error;
    logic [127:0] data;
    sequence_word_t state;
    message_word_t message;
    logic [39:0] received_bytes;

    kind = int'(header[3:0]);
    connection = int'(header[14:4]);
    register_number = int'(header[41:39]);
    value = header[38:15];
    mtu = header[44:42];
    tag = int'(header[63:56]);
    base = header[127:64];
    region_length = header[159:128];
    state = sequence_state[connection];
    message = message_state[connection];
    error = 1'b0;
    data = '0;

    if (kind == KIND_CONFIG_WRITE) begin
      case (register_number)
        REGISTER_OPEN: begin
          state = '0;
          state.open = 1'b1;
          state.mtu = mtu;
          state.expected = value;
          state.highest = value;
          state.acked = value;
          state.rerequested = value - 24'd1;
          sequence_state[connection] = state;
          message = '0;
          message.base = base;
          message.region_length = region_length;
          message.first = value;
          message_state[connection] = message;
          bitmap_state[connection] = '0;
        end
        REGISTER_POST: begin
          received_bytes = 40'(24'(state.expected - message.first)) << (8 + int'(state.mtu));
          if (!state.open) begin
            error = 1'b1;
          end else if (base == message.base && value == message.first && region_length >= message.region_length) begin
            message_state[connection].region_length = region_length;
          end else if (value == state.expected && received_bytes >= 40'(message.region_length)) begin
            message = '0;
            message.base = base;
            message.region_length = region_length;
            message.first = value;
            message_state[connection] = message;
          end else begin
            error = 1'b1;
          end
        end
        REGISTER_CLOSE: begin
          sequence_state[connection] = '0;
          message_state[connection] = '0;
          bitmap_state[connection] = '0;
        end
        REGISTER_SETTINGS: begin
          threshold = value[3:0];
          reorder_distance = value[10:4];
        end
        default: error = 1'b1;
      endcase
    end else begin
      case (register_number)
        REGISTER_OPEN: data = sequence_state[connection];
        REGISTER_POST: data = message_state[connection];
        REGISTER_CLOSE: data = bitmap_state[connection];
        REGISTER_SETTINGS: data = {85'b0, reorder_distance, threshold, drop_count};
        default: error = 1'b1;
      endcase
    end
    expect_response(due, response_word(kind, connection, register_number, error, tag, data));
  endfunction

  // Handle an accepted header
  function automatic void model_accept(logic [159:0] header, int accepted);
    int connection;
    int kind;
    int due;
    logic [383:0] stored;
    connection = int'(header[14:4]);
    kind = int'(header[3:0]);

    // Time the header through the pipeline
    // The schedule counts edges from the accepting edge to the edge that loads
    // plc_valid, as the pipeline stages are numbered, so a placement due at
    // edge N is seen at the rising edge after it. The latency counts cycles
    // from the cycle of acceptance to the cycle in which plc_valid is high,
    // which is one more than the edges.
    due = accepted + LOAD_EDGES;
    if (chain_valid != 0 && chain_due + (connection == chain_connection ? 2 : 1) > due)
      due = chain_due + (connection == chain_connection ? 2 : 1);
    if (due + 1 - accepted > LATENCY_LIMIT)
      fail($sformatf("header of connection %0d accepted although its placement would come %0d cycles later", connection, due + 1 - accepted));
    chain_valid = 1;
    chain_due = due;
    chain_connection = connection;
    accepted_total++;
    merge_edge[connection].push_back(due);

    stored = {bitmap_state[connection], message_state[connection], sequence_state[connection]};
    case (kind)
      KIND_WRITE, KIND_READ: model_data(header, due, accepted);
      KIND_CONFIG_WRITE, KIND_CONFIG_READ: model_config(header, due);
      default: drop_count++;
    endcase

    // Expect the new context in its bank
    // Merge B has the result one edge before the placement is due, and a write
    // command registered then reaches the macros at the due edge.
    if ({bitmap_state[connection], message_state[connection], sequence_state[connection]} != stored) begin
      update_due[connection].push_back(due);
      update_waiting[connection] = 1'b1;
    end
  endfunction

  // Check the bank accesses of one edge
  // An update must be written in the first cycle in which its bank is not
  // read and no other write takes the write port.
  function automatic void check_writes(int now);
    int connection;
    for (int b = 0; b < 8; b++) begin
      if (bank_written[b]) begin
        connection = 8 * int'(written_row[b]) + b;
        while (update_due[connection].size() > 0 && update_due[connection][0] <= now)
          void'(update_due[connection].pop_front());
        if (update_due[connection].size() == 0)
          update_waiting.delete(connection);
        passed_over.delete(connection);
      end
    end

    // Count the free edges at which a waiting update is passed over
    // Only a slot that turned dirty earlier can go ahead of it, so there are at
    // most 11 such edges. At an edge at which a header of the connection is in
    // merge B the slot cannot be picked, and that edge does not count.
    foreach (update_waiting[c]) begin
      while (merge_edge[c].size() > 0 && merge_edge[c][0] < now)
        void'(merge_edge[c].pop_front());
      if (update_due[c][0] < now && !bank_read[c % 8] && !(merge_edge[c].size() > 0 && merge_edge[c][0] == now)) begin
        passed_over[c] = passed_over.exists(c) ? passed_over[c] + 1 : 1;
        if (passed_over[c] > passed_over_worst)
          passed_over_worst = passed_over[c];
        if (passed_over[c] > PASSED_OVER_LIMIT)
          fail($sformatf("update of connection %0d, due at edge %0d, passed over at %0d edges at which bank %0d was free, the last at edge %0d",
                         c, update_due[c][0], passed_over[c], c % 8, now));
      end
    end
    if (bank_written == 8'b0) begin
      foreach (update_waiting[c]) begin
        if (update_due[c][0] <= now && !bank_read[c % 8])
          fail($sformatf("update of connection %0d, due at edge %0d, not written although bank %0d was free at edge %0d",
                         c, update_due[c][0], c % 8, now));
      end
    end
  endfunction

  // Check a selective ack against those made for its connection
  // Any selective ack may be replaced by a newer one of its connection, so
  // the one seen is matched to the oldest equal word that was made early
  // enough, and older ones are skipped. Equal words that follow it and were
  // already made may have left as this one entry, so they are not owed.
  function automatic void check_sack(logic [191:0] word, int now);
    int connection;
    int found;
    int equal;
    bit owed;
    connection = int'(word[14:4]);
    found = -1;
    equal = -1;
    for (int i = 0; i < sack_expect[connection].size() && found < 0; i++) begin
      if (sack_expect[connection][i].data == word) begin
        if (equal < 0)
          equal = i;
        if (sack_expect[connection][i].due < now && sack_expect[connection][i].order > last_config_order)
          found = i;
      end
    end
    if (equal < 0) begin
      fail($sformatf("selective ack %h of connection %0d was not made, or came out of order (%0d waiting, next %h)",
                     word, connection, sack_expect[connection].size(),
                     sack_expect[connection].size() > 0 ? sack_expect[connection][0].data : 192'b0));
      return;
    end
    if (found < 0) begin
      if (sack_expect[connection][equal].due >= now)
        fail($sformatf("selective ack of connection %0d sent at cycle %0d before it was made at cycle %0d",
                       connection, now, sack_expect[connection][equal].due));
      else
        fail($sformatf("selective ack of connection %0d made as entry %0d overtook configuration response %0d",
                       connection, sack_expect[connection][equal].order, last_config_order));
      return;
    end
    owed = sack_expect[connection].size() > sack_optional[connection];
    for (int i = 0; i <= found; i++)
      void'(sack_expect[connection].pop_front());
    sack_optional[connection] = 0;
    while (sack_optional[connection] < sack_expect[connection].size() &&
           sack_expect[connection][sack_optional[connection]].data == word &&
           sack_expect[connection][sack_optional[connection]].due < now)
      sack_optional[connection]++;
    if (owed && sack_expect[connection].size() == sack_optional[connection])
      sacks_waiting--;
    if (capture_case)
      case_last_sack[connection] = word;
    sack_seen_last[connection] = word;
    sacks_seen++;
  endfunction

  // Find the oldest selective ack still owed
  function automatic int oldest_sack_due();
    while (sack_made.size() > 0) begin
      int connection;
      bit owed;
      connection = sack_made[0].connection;
      owed = 1'b0;
      foreach (sack_expect[connection][i])
        if (i >= sack_optional[connection] && sack_expect[connection][i].order == sack_made[0].order)
          owed = 1'b1;
      if (owed)
        return sack_made[0].due;
      void'(sack_made.pop_front());
    end
    return -1;
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drive inputs between rising edges
  always @(negedge clk) begin
    if (!offer_busy && stimulus.size() == 0 && auto_source && rst_n)
      stimulus.push_back(workload_header());
    if (!offer_busy && stimulus.size() > 0) begin
      offer_data = stimulus[0].data;
      offer_gap = stimulus[0].gap;
      void'(stimulus.pop_front());
      offer_busy = 1'b1;
    end
    if (offer_busy && offer_gap > 0) begin
      offer_gap--;
      hdr_valid <= 1'b0;
      hdr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end else if (offer_busy && !(flicker_percent > 0 && hdr_valid && !hdr_ready && $urandom_range(99) < flicker_percent)) begin
      hdr_valid <= 1'b1;
      hdr_data <= offer_data;
    end else begin
      hdr_valid <= 1'b0;
      hdr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // Return credits as the builder frees entries
    if (ack_mode == CREDIT_NOW) begin
      ack_returning += ack_held;
      ack_held = 0;
    end else if (ack_mode == CREDIT_RANDOM && ack_held > 0 && $urandom_range(99) < ack_percent) begin
      ack_returning++;
      ack_held--;
    end
    if (rrq_mode == CREDIT_NOW) begin
      rrq_returning += rrq_held;
      rrq_held = 0;
    end else if (rrq_mode == CREDIT_RANDOM && rrq_held > 0 && $urandom_range(99) < rrq_percent) begin
      rrq_returning++;
      rrq_held--;
    end
    ack_credit <= 1'b0;
    rrq_credit <= 1'b0;
    if (rst_n && ack_returning > 0) begin
      ack_credit <= 1'b1;
      ack_returning--;
    end
    if (rst_n && rrq_returning > 0) begin
      rrq_credit <= 1'b1;
      rrq_returning--;
    end
  end

  // Watch the ports at every rising edge
  always @(posedge clk) begin
    int now;
    bit window;
    bit quiet;
    bit accepted;
    int latency;
    cycle++;
    now = cycle;

    // Follow reset, BIST and the zero fill
    if (engine_state == ENGINE_RUN && (!rst_n || bist_en)) begin
      engine_state = ENGINE_HALT;
      halt_edge = now;
      halt_by_bist = rst_n;
    end else if (engine_state == ENGINE_FILL && (!rst_n || bist_en)) begin
      engine_state = ENGINE_HALT;
      halt_edge = now;
      halt_by_bist = rst_n;
    end else if (engine_state == ENGINE_HALT && rst_n && !bist_en) begin
      engine_state = ENGINE_FILL;
      release_edge = now;
    end
    if (!rst_n && reset_previous)
      reset_edge = now;
    reset_previous = rst_n;
    if (!rst_n)
      halt_by_bist = 1'b0;
    if (bist_en && !bist_previous && rst_n) begin
      bist_start_edge = now;
      bist_done_seen = 1'b0;
      bist_result_valid = 1'b0;
    end
    if (!bist_en && bist_previous && rst_n && halt_by_bist)
      bist_stop_edge = now;
    bist_previous = bist_en;
    if (!rst_n) begin
      ack_outstanding = 0;
      rrq_outstanding = 0;
      ack_held = 0;
      rrq_held = 0;
      ack_returning = 0;
      rrq_returning = 0;
      bist_result_valid = 1'b1;
      bist_result = '0;
      bist_done_seen = 1'b0;
    end
    window = now <= halt_edge + 1;
    quiet = engine_state != ENGINE_RUN && !window;
    if (trace) begin
      if (hdr_valid && hdr_ready)
        $display("[%0d] accept %h", now, hdr_data);
      if (plc_valid)
        $display("[%0d] plc %h", now, plc_data);
      if (ack_valid)
        $display("[%0d] ack %h", now, ack_data);
      if (rrq_valid)
        $display("[%0d] rrq %h", now, rrq_data);
      if (ack_credit || rrq_credit)
        $display("[%0d] credit ack %b rrq %b, held by builder ack %0d rrq %0d", now, ack_credit, rrq_credit, ack_outstanding, rrq_outstanding);
    end

    if (checks_armed) begin
      // Hold every output low while the engine is halted or filling
      if (quiet) begin
        if (plc_valid)
          fail("plc_valid high during reset, BIST or the zero fill");
        if (ack_valid)
          fail("ack_valid high during reset, BIST or the zero fill");
        if (rrq_valid)
          fail("rrq_valid high during reset, BIST or the zero fill");
        if (hdr_ready && engine_state == ENGINE_HALT)
          fail(rst_n ? "hdr_ready high during BIST" : "hdr_ready high during reset");
      end
      // Close hdr_ready in the cycle after reset or BIST is first sampled
      if (now == halt_edge + 1 && hdr_ready)
        fail(halt_by_bist ? "hdr_ready high in the cycle after bist_en was first sampled high"
                          : "hdr_ready high in the cycle after rst_n was first sampled low");
      // Allow outputs in the cycle after rst_n is first seen low only while the
      // partners are still in reset, because they take nothing then.
      if (now == reset_edge + 1 && rst_n && !halt_by_bist && (hdr_ready || plc_valid || ack_valid || rrq_valid))
        fail($sformatf("hdr_ready %b, plc_valid %b, ack_valid %b, rrq_valid %b in the cycle after a one-cycle reset",
                       hdr_ready, plc_valid, ack_valid, rrq_valid));
      if (!rst_n && now > reset_edge + 1 && (bist_done || bist_fail != 24'b0))
        fail($sformatf("bist_done %b and bist_fail %h during reset", bist_done, bist_fail));

      // End the zero fill
      if (engine_state == ENGINE_FILL && hdr_ready && !window) begin
        if (now - release_edge < FILL_CYCLES || now - release_edge > FILL_CYCLES + FILL_SLACK)
          fail($sformatf("hdr_ready rose %0d cycles after the engine was released, not after the %0d-cycle zero fill",
                         now - release_edge, FILL_CYCLES));
        engine_state = ENGINE_RUN;
        ready_edge = now;
        note($sformatf("hdr_ready rose %0d cycles after release", now - release_edge));
      end

      // Check BIST at its ports
      if (engine_state == ENGINE_HALT && halt_by_bist && rst_n) begin
        if (now == bist_start_edge + 16 && bist_fail != 24'b0)
          fail($sformatf("bist_fail %h not cleared when the test started", bist_fail));
        // Skip the first edge of a restart, where bist_done of the test
        // before may still be high
        if (bist_done && !bist_done_seen && now > bist_start_edge + 1) begin
          bist_done_seen = 1'b1;
          bist_done_edge = now;
          bist_result = bist_fail;
          bist_result_valid = 1'b1;
          if (now - bist_start_edge != BIST_CYCLES)
            fail($sformatf("bist_done rose %0d cycles after bist_en, not %0d", now - bist_start_edge, BIST_CYCLES));
        end else if (bist_done_seen && !bist_done) begin
          fail("bist_done fell while bist_en was high");
        end else if (bist_done_seen && bist_fail != bist_result) begin
          fail($sformatf("bist_fail changed from %h to %h after bist_done", bist_result, bist_fail));
        end
      end else begin
        // Take the flags of a stopped test once the stop has reached them
        // The flags may still take the compare of a word read before bist_en
        // fell, so they are frozen from the second edge after the stop on.
        if (rst_n && now == bist_stop_edge + 2 && !bist_result_valid) begin
          bist_result = bist_fail;
          bist_result_valid = 1'b1;
        end
        if (rst_n && bist_done && now >= bist_stop_edge + 2 && now > reset_edge + 1)
          fail("bist_done still high after bist_en fell");
        if (rst_n && bist_result_valid && now > halt_edge + 2 && now > reset_edge + 1 && bist_fail != bist_result)
          fail($sformatf("bist_fail changed from %h to %h outside a test", bist_result, bist_fail));
      end

      // Placements
      if (!quiet) begin
        if (plc_valid) begin
          if (placement_expect.size() == 0) begin
            fail($sformatf("placement %h not expected", plc_data));
          end else begin
            latency = now - placement_expect[0].accepted;
            if (placement_expect[0].due != now - 1)
              fail($sformatf("placement of connection %0d issued %0d cycles after acceptance, expected %0d",
                             placement_expect[0].data[87:77], latency,
                             placement_expect[0].due + 1 - placement_expect[0].accepted));
            if (plc_data !== placement_expect[0].data)
              fail($sformatf("placement %h, expected %h", plc_data, placement_expect[0].data));
            if (latency > worst_latency)
              worst_latency = latency;
            if (capture_case)
              case_placements.push_back(plc_data);
            if (pair_capture) begin
              pair_accepted.push_back(placement_expect[0].accepted);
              pair_latency.push_back(latency);
            end
            void'(placement_expect.pop_front());
            placements_seen++;
          end
        end else if (!window && placement_expect.size() > 0 && placement_expect[0].due <= now - 1) begin
          fail($sformatf("placement %h not issued %0d cycles after acceptance",
                         placement_expect[0].data, placement_expect[0].due + 1 - placement_expect[0].accepted));
        end
      end

      // Acknowledgments and configuration responses
      if (!quiet && ack_valid) begin
        if (rst_n) begin
          ack_outstanding++;
          if (ack_outstanding > ACK_CREDITS)
            fail($sformatf("ack entry sent with %0d entries already held by the builder", ACK_CREDITS));
          ack_held++;
        end
        if (capture_acks)
          captured_acks.push_back(ack_data);
        if (ack_data[3:0] == 4'd1) begin
          check_sack(ack_data, now);
        end else if (ack_data[3:0] == 4'd2 || ack_data[3:0] == 4'd3) begin
          if (config_expect.size() == 0) begin
            fail($sformatf("configuration response %h not expected", ack_data));
          end else begin
            if (ack_data !== config_expect[0].data)
              fail($sformatf("configuration response %h, expected %h", ack_data, config_expect[0].data));
            if (config_expect[0].due >= now)
              fail("configuration response sent before its header left the pipeline");
            last_config_order = config_expect[0].order;
            if (capture_case)
              case_responses.push_back(ack_data);
            void'(config_expect.pop_front());
            responses_seen++;
          end
        end else begin
          fail($sformatf("ack entry of unknown kind %0d", ack_data[3:0]));
        end
      end

      // Re-requests
      if (!quiet && rrq_valid) begin
        if (rst_n) begin
          rrq_outstanding++;
          if (rrq_outstanding > RRQ_CREDITS)
            fail($sformatf("re-request sent with %0d entries already held by the builder", RRQ_CREDITS));
          rrq_held++;
        end
        if (rerequest_expect.size() == 0) begin
          fail($sformatf("re-request %h not expected", rrq_data));
        end else begin
          if (rrq_data !== rerequest_expect[0].data)
            fail($sformatf("re-request %h, expected %h", rrq_data, rerequest_expect[0].data));
          if (rerequest_expect[0].due >= now)
            fail("re-request sent before its header left the pipeline");
          if (capture_case)
            case_rerequests.push_back(rrq_data);
          void'(rerequest_expect.pop_front());
          rerequests_seen++;
        end
      end

      // Returned credits
      if (ack_credit)
        ack_outstanding--;
      if (rrq_credit)
        rrq_outstanding--;
      if (ack_outstanding < 0 || rrq_outstanding < 0)
        fail("bench returned more credits than it took");

      // Entries leave as credits allow
      if (engine_state == ENGINE_RUN && !ack_valid && ack_outstanding < ACK_CREDITS)
        ack_quiet++;
      else
        ack_quiet = 0;
      if (ack_quiet >= STALL_LIMIT) begin
        int oldest;
        oldest = oldest_sack_due();
        if (config_expect.size() > 0 && (oldest < 0 || config_expect[0].due < oldest))
          oldest = config_expect[0].due;
        if (oldest >= 0 && oldest < now - STALL_LIMIT)
          fail($sformatf("ack entry due at cycle %0d not sent although the link had credits", oldest));
      end
      if (engine_state == ENGINE_RUN && !rrq_valid && rrq_outstanding < RRQ_CREDITS)
        rrq_quiet++;
      else
        rrq_quiet = 0;
      if (rrq_quiet >= STALL_LIMIT && rerequest_expect.size() > 0 && rerequest_expect[0].due < now - STALL_LIMIT)
        fail($sformatf("re-request due at cycle %0d not sent although the link had credits", rerequest_expect[0].due));

      // Open hdr_ready once the links have credits again
      if (engine_state == ENGINE_RUN && hdr_valid && !hdr_ready && ack_outstanding < ACK_CREDITS && rrq_outstanding < RRQ_CREDITS)
        ready_quiet++;
      else
        ready_quiet = 0;
      if (ready_quiet > 4 * STALL_LIMIT)
        fail("hdr_ready stays low although both links have credits");
    end

    // Forget what the halted engine discards
    if (now == halt_edge + 1) begin
      forget_expected();
      model_clear();
    end

    // Accept a header
    accepted = hdr_valid && hdr_ready;
    if (accepted) begin
      offer_busy = 1'b0;
      if (engine_state == ENGINE_RUN && !window && checks_armed) begin
        model_accept(hdr_data, now);
        if (measuring) begin
          measure_accepted++;
          measure_bank_accepted[hdr_data[6:4]]++;
        end
      end
    end
    if (measuring)
      measure_cycles++;
    if (strict_stream && hdr_valid && !hdr_ready && engine_state == ENGINE_RUN) begin
      if (stream_stalls == 0)
        stream_first_stall = now;
      stream_stalls++;
    end
  end

  // Watch the bank writes while the engine runs
  always @(negedge clk) begin
    if (checks_armed && engine_state == ENGINE_RUN && cycle > halt_edge + 1)
      check_writes(cycle);
    bank_read = 8'b0;
    bank_written = 8'b0;
  end

  // Take the engine through reset and the zero fill
  task automatic apply_reset(int hold);
    @(negedge clk);
    rst_n = 1'b0;
    bist_en = 1'b0;
    hold_traffic();
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    checks_armed = 1'b1;
  endtask

  // Drop the offered header and everything queued behind it
  task automatic hold_traffic();
    stimulus.delete();
    offer_busy = 1'b0;
    auto_source = 1'b0;
    hdr_valid = 1'b0;
  endtask

  // Wait for hdr_ready after reset or BIST
  task automatic wait_ready();
    int limit;
    limit = 0;
    while (engine_state != ENGINE_RUN) begin
      @(posedge clk);
      limit++;
      if (limit > 4 * FILL_CYCLES + 40000)
        fail("hdr_ready never rose");
    end
    @(negedge clk);
  endtask

  task automatic send(logic [159:0] header, int gap = 0);
    stimulus_t item;
    item.gap = gap;
    item.data = header;
    stimulus.push_back(item);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every queued header was accepted
  task automatic wait_sent();
    int waited;
    waited = 0;
    while (stimulus.size() > 0 || offer_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 200000)
        fail("headers were not accepted");
    end
  endtask

  // Send everything and wait for every expected output
  task automatic drain();
    int waited;
    wait_sent();
    if (ack_mode == CREDIT_HOLD)
      ack_mode = CREDIT_NOW;
    if (rrq_mode == CREDIT_HOLD)
      rrq_mode = CREDIT_NOW;
    waited = 0;
    while (placement_expect.size() > 0 || config_expect.size() > 0 || rerequest_expect.size() > 0 || sacks_waiting > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        if (placement_expect.size() > 0)
          fail($sformatf("%0d placements never issued", placement_expect.size()));
        if (config_expect.size() > 0)
          fail($sformatf("%0d configuration responses never sent, next %h", config_expect.size(), config_expect[0].data));
        if (rerequest_expect.size() > 0)
          fail($sformatf("%0d re-requests never sent, next %h", rerequest_expect.size(), rerequest_expect[0].data));
        for (int c = 0; c < CONNECTIONS; c++)
          if (sack_expect[c].size() > sack_optional[c])
            fail($sformatf("last selective ack of connection %0d never sent: %h", c, sack_expect[c][$].data));
      end
    end
    wait_cycles(16);
  endtask

  // Configuration shortcuts
  task automatic open_connection(int connection, logic [23:0] psn, int mtu, logic [63:0] base, logic [31:0] region_length, int gap = 0);
    send(config_header(KIND_CONFIG_WRITE, connection, REGISTER_OPEN, psn, mtu, base, region_length, send_tag++), gap);
    send_next[connection] = psn;
    send_block[connection] = psn;
    send_position[connection] = 8;
    send_mtu[connection] = mtu;
  endtask

  task automatic post_region(int connection, logic [23:0] first, logic [63:0] base, logic [31:0] region_length, int gap = 0);
    send(config_header(KIND_CONFIG_WRITE, connection, REGISTER_POST, first, 0, base, region_length, send_tag++), gap);
  endtask

  task automatic close_connection(int connection, int gap = 0);
    send(config_header(KIND_CONFIG_WRITE, connection, REGISTER_CLOSE, 24'($urandom), 0, 64'b0, 32'b0, send_tag++), gap);
  endtask

  task automatic write_settings(int coalescing, int distance, int gap = 0);
    logic [23:0] value;
    value = 24'($urandom);
    value[3:0] = 4'(coalescing);
    value[10:4] = 7'(distance);
    send(config_header(KIND_CONFIG_WRITE, $urandom_range(CONNECTIONS - 1), REGISTER_SETTINGS, value, 0, 64'b0, 32'b0, send_tag++), gap);
  endtask

  task automatic read_register(int connection, int register_number, int gap = 0);
    send(config_header(KIND_CONFIG_READ, connection, register_number, 24'b0, 0, 64'b0, 32'b0, send_tag++), gap);
  endtask

  task automatic read_all(int connection, int gap = 0);
    for (int r = 0; r < 4; r++)
      read_register(connection, r, gap);
  endtask

  task automatic send_packet(int kind, int connection, logic [23:0] psn, bit last = 1'b0, int gap = 0, int length = 0);
    int bytes;
    bytes = length > 0 ? length : $urandom_range(256 << send_mtu[connection], 1);
    send(data_header(kind, connection, psn, last, bytes, send_tag++), gap);
  endtask

  // Take the next PSN of a connection in eight-plane order
  // Each block of eight PSNs is spread over the eight planes and arrives in
  // a random order, as plane delays differ.
  function automatic logic [23:0] sprayed_psn(int connection);
    logic [23:0] psn;
    if (send_position[connection] >= 8) begin
      for (int i = 0; i < 8; i++)
        send_order[connection][i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = send_order[connection][i];
        send_order[connection][i] = send_order[connection][j];
        send_order[connection][j] = swap;
      end
      send_block[connection] = send_next[connection];
      send_next[connection] = send_next[connection] + 24'd8;
      send_position[connection] = 0;
    end
    psn = send_block[connection] + 24'(send_order[connection][send_position[connection]]);
    send_position[connection]++;
    return psn;
  endfunction

  // Make one header of the sustained workload
  function automatic stimulus_t workload_header();
    stimulus_t item;
    int connection;
    logic [23:0] psn;
    connection = $urandom_range(CONNECTIONS - 1);
    psn = sprayed_psn(connection);
    item.gap = 0;
    item.data = data_header(send_kind[connection], connection, psn, psn[3:0] == 4'hF, $urandom_range(256 << send_mtu[connection], 1), send_tag++);
    return item;
  endfunction

  // Missing PSNs of a connection up to a limit, from the reference state
  function automatic int missing_before(int connection, logic [23:0] limit, ref logic [23:0] list[$]);
    logic [23:0] psn;
    int count;
    psn = sequence_state[connection].expected;
    count = 0;
    while (psn != limit && count < 128) begin
      if (!bitmap_state[connection][psn[6:0]])
        list.push_back(psn);
      psn = psn + 24'd1;
      count++;
    end
    return list.size();
  endfunction

  // Measure accepted headers per cycle over a window
  task automatic measure(int warmup, int window, output real rate);
    wait_cycles(warmup);
    measure_accepted = 0;
    measure_bank_accepted = '{default: 0};
    measure_cycles = 0;
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    rate = real'(measure_accepted) / real'(measure_cycles);
  endtask

  // Run BIST and return the cycles it took
  task automatic run_bist(int hold_after, output int cycles, output logic [23:0] result, input bit keep_enabled = 1'b0);
    int waited;
    @(negedge clk);
    bist_en = 1'b1;
    bist_done_seen = 1'b0;
    waited = 0;
    while (!bist_done_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 40000)
        fail("bist_done never rose");
    end
    cycles = bist_done_edge - bist_start_edge;
    result = bist_result;
    wait_cycles(hold_after);
    @(negedge clk);
    if (!keep_enabled)
      bist_en = 1'b0;
  endtask

  // Stop BIST a number of cycles after its start and return the flags it keeps
  // With a fault given, the fault appears in the same cycle as bist_en falls,
  // so no word read while the test ran is wrong.
  task automatic stop_bist(int after, bit late_fault, output logic [23:0] result);
    int start;
    @(negedge clk);
    bist_en = 1'b1;
    repeat (after) @(negedge clk);
    if (late_fault)
      add_fault($urandom_range(7), $urandom_range(2), -1, $urandom_range(127), FAULT_FLIP);
    bist_en = 1'b0;
    start = bist_stop_edge;
    wait_cycles(4);
    if (bist_stop_edge == start || !bist_result_valid)
      fail("stopped BIST not seen");
    result = bist_result;
    wait_cycles(24);
    clear_faults();
  endtask

  // basic: open, in-order data, placements, reads, close
  task automatic test_basic();
    int connections[8];
    logic [23:0] psn;
    note("read closed connections");
    for (int i = 0; i < 6; i++)
      read_all($urandom_range(CONNECTIONS - 1), $urandom_range(2));
    drain();

    note("open eight connections");
    for (int i = 0; i < 8; i++) begin
      connections[i] = 8 * $urandom_range(255) + i;
      open_connection(connections[i], 24'($urandom), i % 5, {$urandom, $urandom} & ~64'hFFF, 32'h0100_0000, $urandom_range(1));
    end
    for (int i = 0; i < 8; i++)
      read_all(connections[i]);
    drain();

    note("in-order writes and read responses");
    for (int step = 0; step < 24; step++) begin
      for (int i = 0; i < 8; i++) begin
        psn = send_next[connections[i]];
        send_packet(i < 6 ? KIND_WRITE : KIND_READ, connections[i], psn, step % 7 == 6, $urandom_range(2));
        send_next[connections[i]] = psn + 24'd1;
      end
    end
    for (int i = 0; i < 8; i++)
      read_all(connections[i]);
    drain();

    note("unknown kinds, closed connections and spare registers");
    for (int kind = 0; kind < 16; kind++) begin
      if (kind < 1 || kind > 4)
        send(data_header(kind, connections[kind % 8], send_next[connections[kind % 8]], 1'b0, 256, send_tag++));
    end
    send_packet(KIND_WRITE, connections[0] ^ 8, 24'd0);
    send_packet(KIND_READ, connections[1] ^ 8, 24'd0);
    for (int r = 4; r < 8; r++) begin
      send(config_header(KIND_CONFIG_WRITE, connections[r], r, 24'($urandom), 0, {$urandom, $urandom}, $urandom, send_tag++));
      read_register(connections[r], r);
    end
    read_register(0, REGISTER_SETTINGS);
    for (int i = 0; i < 8; i++)
      read_all(connections[i]);
    drain();

    note("settings and thresholds");
    write_settings(3, 40);
    read_register(5, REGISTER_SETTINGS);
    for (int step = 0; step < 8; step++) begin
      psn = send_next[connections[2]];
      send_packet(KIND_WRITE, connections[2], psn, 1'b0, step % 2);
      send_next[connections[2]] = psn + 24'd1;
    end
    write_settings(0, 16);
    for (int step = 0; step < 3; step++) begin
      psn = send_next[connections[3]];
      send_packet(KIND_WRITE, connections[3], psn);
      send_next[connections[3]] = psn + 24'd1;
    end
    write_settings(8, 16);
    drain();

    note("close three connections");
    for (int i = 0; i < 3; i++)
      close_connection(connections[i]);
    for (int i = 0; i < 3; i++) begin
      send_packet(KIND_WRITE, connections[i], send_next[connections[i]]);
      read_all(connections[i]);
    end
    read_register(0, REGISTER_SETTINGS);
    drain();
  endtask

  // Send a list of packets of several connections in eight-plane order
  // Plane delays take a random walk, so packets of one connection overtake
  // each other by up to a few tens of PSNs.
  task automatic spray(int connections[$], int kinds[$], logic [23:0] lists[$][$], int last_every, int lose_percent,
                       ref logic [23:0] lost[$][$]);
    arrival_t arrivals[$];
    int delay[8];
    for (int c = 0; c < connections.size(); c++) begin
      for (int p = 0; p < 8; p++)
        delay[p] = $urandom_range(24);
      for (int i = 0; i < lists[c].size(); i++) begin
        arrival_t item;
        int plane;
        plane = $urandom_range(7);
        delay[plane] = delay[plane] + $urandom_range(6) - 3;
        if (delay[plane] < 0)
          delay[plane] = 0;
        if (delay[plane] > 40)
          delay[plane] = 40;
        item.key = 4 * i + delay[plane] * 4 + $urandom_range(3);
        item.connection = connections[c];
        item.kind = kinds[c];
        item.psn = lists[c][i];
        if ($urandom_range(99) < lose_percent)
          lost[c].push_back(item.psn);
        else
          arrivals.push_back(item);
      end
    end
    arrivals.sort() with (item.key);
    foreach (arrivals[i])
      send_packet(arrivals[i].kind, arrivals[i].connection, arrivals[i].psn,
                  last_every > 0 && int'(arrivals[i].psn) % last_every == last_every - 1, $urandom_range(3) == 0);
  endtask

  // Send every PSN of several connections up to a limit, retransmitting what is missing
  task automatic deliver(int connections[$], int kinds[$], logic [23:0] limits[$], int last_every, int lose_percent);
    logic [23:0] lists[$][$];
    logic [23:0] lost[$][$];
    int rounds;
    rounds = 0;
    lists = {};
    foreach (connections[c]) begin
      logic [23:0] list[$];
      logic [23:0] psn;
      psn = sequence_state[connections[c]].expected;
      list = {};
      while (psn != limits[c]) begin
        list.push_back(psn);
        psn = psn + 24'd1;
      end
      lists.push_back(list);
    end
    forever begin
      lost = {};
      foreach (connections[c]) begin
        logic [23:0] none[$];
        none = {};
        lost.push_back(none);
      end
      spray(connections, kinds, lists, last_every, lose_percent, lost);
      drain();
      rounds++;
      lists = {};
      foreach (connections[c]) begin
        logic [23:0] list[$];
        list = {};
        void'(missing_before(connections[c], limits[c], list));
        lists.push_back(list);
      end
      if (lists.size() == 0)
        break;
      begin
        int left;
        left = 0;
        foreach (lists[c])
          left += lists[c].size();
        note($sformatf("delivery round %0d leaves %0d packets to send again", rounds, left));
        if (left == 0)
          break;
      end
      if (rounds > 40)
        fail("delivery does not finish");
      lose_percent = lose_percent / 2;
    end
  endtask

  // reorder: eight planes, PSN wrap, loss, message boundaries, region end, ack rules
  task automatic test_reorder();
    int connections[$];
    int kinds[$];
    logic [23:0] limits[$];
    logic [23:0] start;

    note("ack rules: PSNs 0 to 3 arriving 3, 0, 1, 2");
    open_connection(40, 24'd0, 0, 64'h0000_0100_0000_0000, 32'h0010_0000);
    send_packet(KIND_WRITE, 40, 24'd3);
    send_packet(KIND_WRITE, 40, 24'd0);
    send_packet(KIND_WRITE, 40, 24'd1);
    send_packet(KIND_WRITE, 40, 24'd2);
    drain();
    if (!sack_seen_last.exists(40) || sack_seen_last[40][38:15] != 24'd4 || sack_seen_last[40][62:39] != 24'd4)
      fail("the last selective ack of PSNs 3, 0, 1, 2 does not expect PSN 4");
    note("a duplicate, an old duplicate, a last packet and a filled hole");
    send_packet(KIND_WRITE, 40, 24'd6);
    send_packet(KIND_WRITE, 40, 24'd6);
    send_packet(KIND_WRITE, 40, 24'd1, 1'b0, 3);
    send_packet(KIND_WRITE, 40, 24'd4, 1'b1, 2);
    send_packet(KIND_WRITE, 40, 24'd5);
    send_packet(KIND_WRITE, 40, 24'd7);
    read_register(40, REGISTER_OPEN);
    read_register(40, REGISTER_CLOSE);
    drain();

    note("window edges: 127 and 128 ahead, 2^23 and 2^23 + 1 behind");
    open_connection(41, 24'h000100, 0, 64'h0000_0110_0000_0000, 32'h0100_0000);
    send_packet(KIND_WRITE, 41, 24'h000100 + 24'd127);
    send_packet(KIND_WRITE, 41, 24'h000100 + 24'd128);
    send_packet(KIND_WRITE, 41, 24'h000100 - 24'h800000);
    send_packet(KIND_WRITE, 41, 24'h000100 - 24'h800001);
    send_packet(KIND_READ, 41, 24'h000100 - 24'd1);
    read_all(41);
    read_register(0, REGISTER_SETTINGS);
    drain();

    note("eight-plane traffic across PSN wrap with loss");
    connections = {};
    kinds = {};
    limits = {};
    for (int i = 0; i < 6; i++) begin
      int connection;
      connection = 100 + 9 * i;
      start = 24'hFFFFFF - 24'($urandom_range(150));
      open_connection(connection, start, i % 5, 64'h0000_0200_0000_0000 + (64'(connection) << 28), 32'h1000_0000);
      connections.push_back(connection);
      kinds.push_back(i < 4 ? KIND_WRITE : KIND_READ);
      limits.push_back(start + 24'd300);
    end
    drain();
    deliver(connections, kinds, limits, 16, 4);
    foreach (connections[c])
      read_all(connections[c]);
    drain();

    note("messages that run out of region, extension and the next region");
    open_connection(60, 24'd1000, 1, 64'h0000_0300_0000_0000, 32'd40 * 32'd512 - 32'd100);
    drain();
    connections = {60};
    kinds = {KIND_WRITE};
    limits = {24'd1060};
    begin
      logic [23:0] lists[$][$];
      logic [23:0] lost[$][$];
      logic [23:0] list[$];
      list = {};
      for (int p = 1000; p < 1060; p++)
        list.push_back(24'(p));
      lists = {};
      lists.push_back(list);
      lost = {};
      list = {};
      lost.push_back(list);
      spray(connections, kinds, lists, 10, 0, lost);
    end
    send_packet(KIND_WRITE, 60, 24'd1039, 1'b0, 0, 412);
    send_packet(KIND_WRITE, 60, 24'd1039, 1'b0, 0, 413);
    read_all(60);
    read_register(0, REGISTER_SETTINGS);
    drain();
    note("extend the region and send the rest again");
    post_region(60, 24'd1000, 64'h0000_0300_0000_0000, 32'd40 * 32'd512 - 32'd101);
    post_region(60, 24'd1000, 64'h0000_0300_0000_1000, 32'd80 * 32'd512);
    post_region(60, 24'd1001, 64'h0000_0300_0000_0000, 32'd80 * 32'd512);
    post_region(60, 24'd1000, 64'h0000_0300_0000_0000, 32'd60 * 32'd512);
    drain();
    deliver(connections, kinds, limits, 10, 0);
    read_all(60);
    note("next region once the old one is complete");
    post_region(60, 24'd1060, 64'h0000_0310_0000_0000, 32'd8 * 32'd512);
    for (int p = 1060; p < 1070; p++)
      send_packet(KIND_WRITE, 60, 24'(p), p == 1067);
    read_all(60);
    drain();

    note("uniform reordered traffic on twenty connections with loss");
    connections = {};
    kinds = {};
    limits = {};
    for (int i = 0; i < 20; i++) begin
      int connection;
      connection = 500 + 3 * i;
      start = 24'($urandom);
      open_connection(connection, start, $urandom_range(4), {$urandom, $urandom} & ~64'hFFFF, 32'hFFFF_0000);
      connections.push_back(connection);
      kinds.push_back($urandom_range(3) == 0 ? KIND_READ : KIND_WRITE);
      limits.push_back(start + 24'($urandom_range(200, 60)));
    end
    drain();
    write_settings($urandom_range(15), $urandom_range(40));
    deliver(connections, kinds, limits, $urandom_range(20, 5), 6);
    foreach (connections[c])
      read_all(connections[c]);
    drain();
  endtask

  // rerequest: read responses with holes beyond the reorder distance
  task automatic test_rerequest();
    int connections[$];
    int kinds[$];
    logic [23:0] limits[$];

    note("a hole of four beyond the default distance");
    open_connection(200, 24'd0, 0, 64'h0000_0400_0000_0000, 32'h0100_0000);
    for (int p = 0; p < 40; p++)
      if (p < 6 || p > 9)
        send_packet(KIND_READ, 200, 24'(p), p == 39, $urandom_range(1));
    read_register(200, REGISTER_OPEN);
    drain();
    if (rerequests_seen != 1)
      fail($sformatf("%0d re-requests for one hole, expected one", rerequests_seen));
    note("fill the hole and open two more");
    for (int p = 6; p < 10; p++)
      send_packet(KIND_READ, 200, 24'(p));
    for (int p = 40; p < 80; p++)
      if (p != 45 && p != 46 && p != 60)
        send_packet(KIND_READ, 200, 24'(p));
    send_packet(KIND_READ, 200, 24'd45);
    send_packet(KIND_READ, 200, 24'd46);
    send_packet(KIND_READ, 200, 24'd46);
    send_packet(KIND_READ, 200, 24'd3);
    send_packet(KIND_READ, 200, 24'd60);
    read_all(200);
    drain();

    note("distances 0, 3 and 127");
    for (int d = 0; d < 3; d++) begin
      int distance;
      int connection;
      distance = d == 0 ? 0 : (d == 1 ? 3 : 127);
      connection = 210 + d;
      write_settings(8, distance);
      open_connection(connection, 24'hFFFFF0, 2, 64'h0000_0410_0000_0000 + (64'(connection) << 24), 32'h1000_0000);
      for (int p = 0; p < 140; p++)
        if (p % 11 != 3)
          send_packet(KIND_READ, connection, 24'hFFFFF0 + 24'(p), 1'b0, $urandom_range(1));
      read_all(connection);
      drain();
    end

    note("holes of every length from 1 to 127");
    write_settings(8, 0);
    for (int hole = 1; hole < 128; hole++) begin
      open_connection(220, 24'(hole * 1000), hole % 5, 64'h0000_0420_0000_0000, 32'hFFFF_0000);
      send_packet(KIND_READ, 220, 24'(hole * 1000 + hole), 1'b0, 0, 64);
    end
    read_all(220);
    drain();

    note("reordered read responses with loss on twelve connections");
    write_settings(8, 16);
    connections = {};
    kinds = {};
    limits = {};
    for (int i = 0; i < 12; i++) begin
      logic [23:0] start;
      int connection;
      connection = 300 + 5 * i;
      start = 24'($urandom);
      open_connection(connection, start, $urandom_range(4), {$urandom, $urandom} & ~64'hFFFF, 32'hFFFF_0000);
      connections.push_back(connection);
      kinds.push_back(i < 10 ? KIND_READ : KIND_WRITE);
      limits.push_back(start + 24'($urandom_range(160, 80)));
    end
    drain();
    rrq_mode = CREDIT_RANDOM;
    rrq_percent = 20;
    deliver(connections, kinds, limits, 32, 8);
    foreach (connections[c])
      read_all(connections[c]);
    drain();
    if (rerequests_seen < 10)
      fail($sformatf("only %0d re-requests seen", rerequests_seen));

    rrq_mode = CREDIT_NOW;
    window_sweep();
  endtask

  // Sweep the re-request over the window
  // Each case opens its connection at another position of the circular
  // bitmap, so the holes wrap past bit 127 at many offsets.
  task automatic window_sweep();
    int seen_before;
    int cases;

    note("a received packet at every offset before the re-request");
    seen_before = rerequests_seen;
    cases = 0;
    for (int near = 1; near < 127; near++) begin
      logic [23:0] start;
      int distance;
      int fire;
      int connection;
      int extra;
      connection = 400 + near % 8;
      start = {17'($urandom), 7'(near * 45 + 19)};
      distance = near + 1 + $urandom_range(126 - near);
      fire = $urandom_range(127, distance);
      write_settings(8, distance);
      open_connection(connection, start, $urandom_range(4), 64'h0000_0430_0000_0000 + (64'(connection) << 32), 32'hFFFF_0000);
      send_packet(KIND_READ, connection, start + 24'(near), 1'b0, $urandom_range(1));
      for (int e = 0; e < 3; e++) begin
        extra = near + $urandom_range(distance - 1 - near);
        if (extra > near)
          send_packet(KIND_READ, connection, start + 24'(extra));
      end
      send_packet(KIND_READ, connection, start + 24'(fire));
      cases++;
    end
    read_all(400);
    drain();
    if (rerequests_seen - seen_before != cases)
      fail($sformatf("%0d re-requests for %0d holes in front of a received packet", rerequests_seen - seen_before, cases));

    note("a hole of every length after the window moves");
    seen_before = rerequests_seen;
    cases = 0;
    for (int hole = 1; hole < 127; hole++) begin
      logic [23:0] start;
      logic [23:0] order[$];
      int run;
      int connection;
      connection = 410 + hole % 8;
      run = 1 + (hole * 37 + 11) % (127 - hole);
      if (hole % 3 == 0)
        run = 1 + $urandom_range(126 - hole);
      start = {17'($urandom), 7'(hole * 83 + run)};
      write_settings(8, $urandom_range(hole));
      open_connection(connection, start, $urandom_range(4), 64'h0000_0440_0000_0000 + (64'(connection) << 32), 32'hFFFF_0000);
      order = {};
      for (int p = 1; p < run; p++)
        order.push_back(start + 24'(p));
      order.push_back(start + 24'(run + hole));
      if (run + hole < 127 && hole % 2 == 1)
        order.push_back(start + 24'(run + hole + 1 + $urandom_range(126 - run - hole)));
      order.shuffle();
      foreach (order[i])
        send_packet(KIND_READ, connection, order[i], 1'b0, $urandom_range(1));
      send_packet(KIND_READ, connection, start);
      cases++;
    end
    read_all(410);
    drain();
    if (rerequests_seen - seen_before < cases)
      fail($sformatf("%0d re-requests for %0d holes after the window moved", rerequests_seen - seen_before, cases));
  endtask

  // Compare captured ack entries with what a stalled queue must hold
  // With no credits nothing leaves, so every selective ack of a connection
  // that has one queued replaces it in place.
  task automatic check_stalled_queue(logic [191:0] made[$], logic [191:0] seen[$]);
    logic [191:0] queue[$];
    bit merged;
    queue = {};
    foreach (made[i]) begin
      merged = 1'b0;
      if (made[i][3:0] == 4'd1) begin
        foreach (queue[j]) begin
          if (!merged && queue[j][3:0] == 4'd1 && queue[j][14:4] == made[i][14:4]) begin
            queue[j] = made[i];
            merged = 1'b1;
          end
        end
      end
      if (!merged)
        queue.push_back(made[i]);
    end
    if (seen.size() != queue.size())
      fail($sformatf("%0d ack entries left the stalled queue, expected %0d", seen.size(), queue.size()));
    foreach (queue[i])
      if (i < seen.size() && seen[i] !== queue[i])
        fail($sformatf("ack entry %0d after the stall was %h, expected %h", i, seen[i], queue[i]));
  endtask

  // Use up the ack credits with configuration reads
  task automatic exhaust_ack_credits();
    int waited;
    ack_mode = CREDIT_HOLD;
    while (ack_outstanding + config_expect.size() < ACK_CREDITS)
      begin
        read_register($urandom_range(CONNECTIONS - 1), REGISTER_SETTINGS);
        wait_sent();
      end
    waited = 0;
    while (ack_outstanding < ACK_CREDITS || config_expect.size() > 0 || sacks_waiting > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        fail("ack credits were not used up");
    end
  endtask

  // config: configuration against data, post rules, responses at zero credits
  task automatic test_config();
    logic [191:0] made[$];
    logic [191:0] seen[$];

    note("post while a packet of the region is missing");
    open_connection(400, 24'd0, 0, 64'h0000_0500_0000_0000, 32'd8 * 32'd256);
    for (int p = 0; p < 8; p++)
      if (p != 5)
        send_packet(KIND_WRITE, 400, 24'(p), p == 7);
    post_region(400, 24'd5, 64'h0000_0510_0000_0000, 32'h1000);
    post_region(400, 24'd8, 64'h0000_0510_0000_0000, 32'h1000);
    send_packet(KIND_WRITE, 400, 24'd8);
    read_all(400);
    drain();
    note("the retransmitted packet lands at the old base");
    send_packet(KIND_WRITE, 400, 24'd5, 1'b0, 0, 256);
    read_all(400);
    drain();
    if (message_state[400].base != 64'h0000_0500_0000_0000)
      fail("reference state of connection 400 is wrong");
    note("next region once complete");
    post_region(400, 24'd8, 64'h0000_0510_0000_0000, 32'h1000);
    for (int p = 8; p < 14; p++)
      send_packet(KIND_WRITE, 400, 24'(p));
    post_region(400, 24'd8, 64'h0000_0510_0000_0000, 32'h0FFF);
    post_region(400, 24'd8, 64'h0000_0510_0000_0000, 32'h2000);
    post_region(401, 24'd0, 64'h0000_0520_0000_0000, 32'h2000);
    read_all(400);
    drain();

    note("configuration and data of one connection back to back");
    open_connection(410, 24'd500, 2, 64'h0000_0530_0000_0000, 32'h0100_0000);
    for (int p = 0; p < 24; p++) begin
      send_packet(KIND_WRITE, 410, 24'd500 + 24'(p ^ 1));
      if (p % 3 == 0)
        read_register(410, $urandom_range(2));
      if (p == 10)
        write_settings(2, 16);
      if (p == 16)
        post_region(410, 24'd500, 64'h0000_0530_0000_0000, 32'h0200_0000);
    end
    write_settings(8, 16);
    close_connection(410);
    send_packet(KIND_WRITE, 410, 24'd530);
    open_connection(410, 24'd530, 0, 64'h0000_0540_0000_0000, 32'h0100_0000);
    send_packet(KIND_WRITE, 410, 24'd530);
    read_all(410);
    open_connection(410, 24'd10, 1, 64'h0000_0550_0000_0000, 32'h0100_0000);
    read_all(410);
    drain();

    note("configuration read with ack credits held at zero");
    open_connection(420, 24'd0, 0, 64'h0000_0560_0000_0000, 32'h0100_0000);
    open_connection(428, 24'd0, 0, 64'h0000_0570_0000_0000, 32'h0100_0000);
    write_settings(1, 16);
    drain();
    exhaust_ack_credits();
    note("credits used up");
    made_acks = {};
    captured_acks = {};
    record_made = 1'b1;
    capture_acks = 1'b1;
    send_packet(KIND_WRITE, 420, 24'd0);
    read_register(420, REGISTER_OPEN);
    send_packet(KIND_WRITE, 420, 24'd1);
    send_packet(KIND_WRITE, 428, 24'd0);
    send_packet(KIND_WRITE, 420, 24'd2);
    read_register(420, REGISTER_OPEN);
    send_packet(KIND_WRITE, 420, 24'd4);
    send_packet(KIND_WRITE, 428, 24'd1);
    read_register(428, REGISTER_CLOSE);
    send_packet(KIND_WRITE, 420, 24'd3);
    send_packet(KIND_WRITE, 420, 24'd3);
    wait_sent();
    wait_cycles(40);
    record_made = 1'b0;
    if (captured_acks.size() != 0)
      fail("ack entries sent with no credits");
    note($sformatf("%0d ack entries made while stalled; returning credits", made_acks.size()));
    ack_mode = CREDIT_RANDOM;
    ack_percent = 30;
    wait_cycles(200);
    drain();
    capture_acks = 1'b0;
    made = made_acks;
    seen = captured_acks;
    check_stalled_queue(made, seen);
    write_settings(8, 16);
    drain();
  endtask

  // Send a stream and require a rate
  // A stream that must run at one header per cycle may not see hdr_ready low
  // in any cycle.
  task automatic stream_rate(int connections[$], int count, real floor, string label);
    real rate;
    stream_stalls = 0;
    strict_stream = floor >= 0.99;
    for (int i = 0; i < count; i++) begin
      int connection;
      connection = connections[i % connections.size()];
      send_packet(KIND_WRITE, connection, send_next[connection]);
      send_next[connection] = send_next[connection] + 24'd1;
    end
    measure(24, count / 2, rate);
    note($sformatf("%s: %0.3f headers per cycle", label, rate));
    if (rate < floor)
      fail($sformatf("%s sustained %0.3f headers per cycle, below %0.2f", label, rate, floor));
    wait_sent();
    check_stalls(label);
    drain();
  endtask

  task automatic check_stalls(string label);
    strict_stream = 1'b0;
    if (stream_stalls > 0)
      fail($sformatf("%s: hdr_ready low in %0d cycles from cycle %0d, although successive headers use different banks",
                     label, stream_stalls, stream_first_stall));
  endtask

  // Spread a repeated bank pattern over distinct connections
  // A bank of -1 stands for banks 1 to 7 in turn.
  function automatic void pattern_connections(int banks[$], int count, output int connections[$]);
    int next_row [8];
    next_row = '{default: 0};
    connections = {};
    for (int i = 0; i < count; i++) begin
      int bank;
      bank = banks[i % banks.size()];
      if (bank < 0)
        connections.push_back(8 * (SHARED_OTHER_ROW + (i / banks.size()) % 16) + 1 + (i / banks.size()) % 7);
      else
        connections.push_back(8 * (SHARED_FIRST_ROW + next_row[bank]++ % SHARED_ROWS) + bank);
    end
  endfunction

  // Send a stream in which banks share the cycles and require the busiest bank's rate
  // The window ends before the last header even at one header per cycle, so
  // the end of the stream cannot lower the rate.
  task automatic shared_bank_rate(int connections[$], string label);
    int share [8];
    int busiest;
    real bound;
    real rate;
    real bank_rate;

    // Find the busiest bank and the rate that it allows
    share = '{default: 0};
    foreach (connections[i])
      share[connections[i] % 8]++;
    busiest = 0;
    for (int b = 1; b < 8; b++)
      if (share[b] > share[busiest])
        busiest = b;
    bound = shared_bank_bound(share[busiest], connections.size());

    // Send the stream and measure inside it
    foreach (connections[i]) begin
      send_packet(KIND_WRITE, connections[i], send_next[connections[i]]);
      send_next[connections[i]] = send_next[connections[i]] + 24'd1;
    end
    measure(200, connections.size() - 400, rate);
    bank_rate = real'(measure_bank_accepted[busiest]) / real'(measure_cycles);
    note($sformatf("%s: %0.3f headers per cycle of at most %0.3f, %0.3f of bank %0d", label, rate, bound, bank_rate, busiest));
    if (bank_rate < 0.49)
      fail($sformatf("%s sustained %0.3f headers of bank %0d per cycle, below 0.49", label, bank_rate, busiest));
    if (rate < 0.98 * bound)
      fail($sformatf("%s sustained %0.3f headers per cycle, below %0.3f", label, rate, 0.98 * bound));
    wait_sent();
    drain();
  endtask

  // Send headers whose bank differs from the one before
  // Most banks repeat the bank of the header five or six places earlier, so
  // the write-back of that header meets a read of its bank and must wait.
  // Half the headers return to a connection sent two to eight places earlier.
  task automatic varied_bank_stream(int count, string label);
    int banks[$];
    int sent[$];
    stream_stalls = 0;
    strict_stream = 1'b1;
    for (int i = 0; i < count; i++) begin
      int bank;
      int connection;
      int pick;
      int back;
      pick = $urandom_range(9);
      if (i >= 6 && pick < 4)
        bank = banks[i - 5];
      else if (i >= 6 && pick < 6)
        bank = banks[i - 6];
      else
        bank = $urandom_range(7);
      if (i > 0 && bank == banks[i - 1])
        bank = (bank + $urandom_range(7, 1)) % 8;
      connection = 8 * (20 + $urandom_range(31)) + bank;
      back = $urandom_range(8, 2);
      if (i >= back && $urandom_range(1) == 0 && sent[i - back] % 8 != banks[i - 1]) begin
        connection = sent[i - back];
        bank = connection % 8;
      end
      banks.push_back(bank);
      sent.push_back(connection);
      case ($urandom_range(19))
        0: read_register(connection, $urandom_range(2));
        1, 2: begin
          send_packet(KIND_READ, connection, send_next[connection]);
          send_next[connection] = send_next[connection] + 24'd1;
        end
        default: begin
          send_packet(KIND_WRITE, connection, send_next[connection]);
          send_next[connection] = send_next[connection] + 24'd1;
        end
      endcase
    end
    wait_sent();
    check_stalls(label);
    drain();
  endtask

  // banks: connection and bank spacing, bank rotations, hits at write-back
  task automatic test_banks();
    int connections[$];
    int burst_row[8];

    note("open connections in every bank");
    for (int row = 0; row < 32; row++)
      for (int bank = 0; bank < 8; bank++)
        open_connection(8 * (20 + row) + bank, 24'($urandom), 0, 64'h0000_0600_0000_0000 + (64'(8 * (20 + row) + bank) << 24),
                        32'hFFFF_0000);
    drain();

    note("one connection on every cycle");
    connections = {8 * 20 + 3};
    stream_rate(connections, 60, 0.49, "one connection");
    note("two connections alternating");
    connections = {8 * 20 + 3, 8 * 20 + 4};
    stream_rate(connections, 60, 0.99, "two connections");
    note("one bank, few connections");
    connections = {};
    for (int row = 0; row < 8; row++)
      connections.push_back(8 * (20 + row) + 5);
    stream_rate(connections, 120, 0.49, "one bank, eight connections");

    // Every header of these streams misses the slots, so each write-back
    // meets a read of its own bank and the slots fill up.
    note("one bank, every header a new connection");
    connections = {};
    for (int row = 0; row < 32; row++)
      connections.push_back(8 * (20 + row) + 5);
    stream_rate(connections, 400, 0.49, "one bank, 32 connections");

    // Every second connection comes back two headers later, while the slots
    // are full, so it hits a slot that still has a header in flight.
    note("one bank, connections revisited two headers later");
    connections = {};
    for (int row = 0; row < 32; row += 2) begin
      connections.push_back(8 * (20 + row) + 5);
      connections.push_back(8 * (21 + row) + 5);
      connections.push_back(8 * (20 + row) + 5);
    end
    stream_rate(connections, 480, 0.49, "one bank, revisited connections");

    for (int period = 2; period <= 8; period++) begin
      note($sformatf("period-%0d bank rotation of distinct connections", period));
      connections = {};
      for (int i = 0; i < 16 * period; i++)
        connections.push_back(8 * (20 + (i / period) % 32) + i % period);
      stream_rate(connections, period == 5 || period == 7 ? 700 : 240, 0.99, $sformatf("period-%0d rotation", period));
    end

    // Repeat banks 0, 1, 2, 3, 4, 0, 1, 2 and return the seventh header to the connection of the second
    // Each result then waits one cycle behind the write-back chosen before it, and the hit leaves one
    // cycle in eight without a read. A waiting slot must be written in the first cycle in which its
    // bank is not read, which the bank write check watches.
    note("rotation of eight headers with a hit, write-backs in a row");
    connections = {};
    for (int group = 0; group < 16; group++) begin
      for (int bank = 0; bank < 5; bank++)
        connections.push_back(8 * (20 + 2 * group) + bank);
      connections.push_back(8 * (21 + 2 * group));
      connections.push_back(8 * (20 + 2 * group) + 1);
      connections.push_back(8 * (21 + 2 * group) + 2);
    end
    stream_rate(connections, 240, 0.99, "rotation with a hit");

    note("varied banks, write-backs waiting for their bank");
    varied_bank_stream(3000, "varied banks");

    note("a header that hits its connection as the write-back is chosen");
    for (int gap = 1; gap <= 10; gap++) begin
      for (int same = 0; same < 2; same++) begin
        int target;
        target = 8 * (20 + gap % 8) + 6;
        send_packet(KIND_WRITE, target, send_next[target]);
        send_next[target] = send_next[target] + 24'd1;
        for (int f = 0; f < gap - 1; f++) begin
          int filler;
          filler = same != 0 ? 8 * (20 + (f + gap + 1) % 8) + 6 : 8 * (20 + f % 8) + (f + 1) % 6;
          if (filler == target)
            filler = target ^ 8'h40;
          send_packet(KIND_WRITE, filler, send_next[filler] + 24'd1);
        end
        case (gap % 3)
          0: post_region(target, message_state[target].first, message_state[target].base, 32'hFFFF_FF00);
          1: begin
            send_packet(KIND_WRITE, target, send_next[target]);
            send_next[target] = send_next[target] + 24'd1;
          end
          default: open_connection(target, send_next[target], gap % 5, 64'h0000_0700_0000_0000 + (64'(gap) << 32), 32'hFFFF_0000);
        endcase
        for (int f = 0; f < 12; f++)
          send_packet(KIND_WRITE, 8 * (20 + f % 8) + (f + same) % 5, 24'($urandom));
        read_all(target);
        send_packet(KIND_WRITE, target, send_next[target]);
        send_next[target] = send_next[target] + 24'd1;
        read_all(target);
        drain();
      end
    end

    note("random traffic on few connections of two banks");
    for (int i = 0; i < 600; i++) begin
      int target;
      target = 8 * (20 + $urandom_range(3)) + 2 * $urandom_range(1);
      case ($urandom_range(9))
        0: read_register(target, $urandom_range(3), $urandom_range(1));
        1: post_region(target, message_state[target].first, message_state[target].base, 32'hFFFF_FF00 + 32'(i), $urandom_range(2));
        default: begin
          send_packet($urandom_range(4) == 0 ? KIND_READ : KIND_WRITE, target, send_next[target] + 24'($urandom_range(3)),
                      $urandom_range(9) == 0, $urandom_range(3) == 0 ? $urandom_range(3) : 0);
          send_next[target] = send_next[target] + 24'd1;
        end
      endcase
    end
    drain();

    // Fill the slots from idle with one bank and put two headers of another bank into the burst
    // The first of them takes the slot that its place in the burst reaches. Where the second is read
    // as the first one's result arrives, that write-back must go in a cycle in which the burst's bank
    // is read, which the bank write check watches.
    note("bursts on one bank with two headers of another");
    for (int b = 0; b < 8; b++)
      burst_row[b] = 0;
    for (int length = 5; length <= 12; length++) begin
      for (int spacing = 1; spacing <= 5; spacing++) begin
        int group;
        int banks[$];
        group = 5 * (length - 5) + spacing - 1;
        banks = {};
        for (int i = 0; i < length; i++)
          banks.push_back(group % 8);
        banks.push_back((group + 3) % 8);
        for (int i = 0; i < spacing; i++)
          banks.push_back(group % 8);
        banks.push_back((group + 3) % 8);
        for (int i = 0; i < 8; i++)
          banks.push_back(group % 8);
        foreach (banks[i]) begin
          int connection;
          connection = 8 * (20 + burst_row[banks[i]] % 32) + banks[i];
          burst_row[banks[i]]++;
          send_packet(KIND_WRITE, connection, send_next[connection]);
          send_next[connection] = send_next[connection] + 24'd1;
        end
        drain();
      end
    end

    // Each header takes a read and a write of its bank, so these streams keep their busiest bank
    // busy in every cycle. A write-back of another bank must not take the busy bank's write cycles.
    // The connections are opened for them, enough of them that few come back while their slot is held.
    note($sformatf("open %0d more connections in each of banks 0, 1 and 2", SHARED_ROWS));
    for (int row = SHARED_FIRST_ROW; row < SHARED_FIRST_ROW + SHARED_ROWS; row++)
      for (int bank = 0; bank < 3; bank++)
        open_connection(8 * row + bank, 24'($urandom), 0, 64'h0000_0600_0000_0000 + (64'(8 * row + bank) << 24), 32'hFFFF_0000);
    drain();

    note("three headers of bank 0, then one of another bank");
    pattern_connections('{0, 0, 0, -1}, 2000, connections);
    shared_bank_rate(connections, "banks 0, 0, 0 and another");

    note("banks 2, 2, 0, 0, 1, 2, 2, 0, 2, 0");
    pattern_connections('{2, 2, 0, 0, 1, 2, 2, 0, 2, 0}, 2000, connections);
    shared_bank_rate(connections, "banks 2, 2, 0, 0, 1, 2, 2, 0, 2, 0");

    note("banks 0, 2, 0, 1, 0, 2, 2, 2");
    pattern_connections('{0, 2, 0, 1, 0, 2, 2, 2}, 2000, connections);
    shared_bank_rate(connections, "banks 0, 2, 0, 1, 0, 2, 2, 2");

    note("banks 0, 1, 2, 2, 2, 1");
    pattern_connections('{0, 1, 2, 2, 2, 1}, 2000, connections);
    shared_bank_rate(connections, "banks 0, 1, 2, 2, 2, 1");

    note("three headers of one connection of bank 0, then one of another bank");
    pattern_connections('{0, 0, 0, -1}, 2000, connections);
    foreach (connections[i])
      if (i % 4 != 3)
        connections[i] = 8 * SHARED_FIRST_ROW;
    shared_bank_rate(connections, "one connection of bank 0 and another bank");
  endtask

  // credits: stalls on both links, hdr_ready closing, no entry lost
  task automatic test_credits();
    int start;
    note("open forty connections");
    for (int i = 0; i < 40; i++)
      open_connection(700 + i, 24'd0, 0, 64'h0000_0800_0000_0000 + (64'(i) << 24), 32'h0100_0000);
    write_settings(1, 0);
    drain();

    note("ack credits withheld while every write makes an entry");
    ack_mode = CREDIT_HOLD;
    for (int i = 0; i < 40; i++)
      send_packet(KIND_WRITE, 700 + i, 24'd0);
    start = accepted_total;
    wait_cycles(200);
    note($sformatf("%0d of 40 writes accepted with the ack link stalled", accepted_total - start));
    if (accepted_total - start >= 40)
      fail("hdr_ready stayed open with the ack queue full");
    if (ack_outstanding != ACK_CREDITS)
      fail($sformatf("%0d ack entries sent before the stall, expected %0d", ack_outstanding, ACK_CREDITS));
    ack_mode = CREDIT_RANDOM;
    ack_percent = 10;
    drain();

    note("re-request credits withheld while every read response makes one");
    rrq_mode = CREDIT_HOLD;
    for (int i = 0; i < 40; i++)
      send_packet(KIND_READ, 700 + i, 24'd2);
    start = accepted_total;
    wait_cycles(200);
    note($sformatf("%0d of 40 read responses accepted with the re-request link stalled", accepted_total - start));
    if (accepted_total - start >= 40)
      fail("hdr_ready stayed open with the re-request queue full");
    if (rrq_outstanding != RRQ_CREDITS)
      fail($sformatf("%0d re-requests sent before the stall, expected %0d", rrq_outstanding, RRQ_CREDITS));
    rrq_mode = CREDIT_RANDOM;
    rrq_percent = 10;
    drain();

    note("both links slow under mixed traffic");
    ack_mode = CREDIT_RANDOM;
    rrq_mode = CREDIT_RANDOM;
    ack_percent = 15;
    rrq_percent = 15;
    flicker_percent = 30;
    for (int i = 0; i < 600; i++) begin
      int target;
      target = 700 + $urandom_range(39);
      if ($urandom_range(19) == 0)
        read_register(target, $urandom_range(3));
      else
        send_packet($urandom_range(1) ? KIND_READ : KIND_WRITE, target, sequence_state[target].expected + 24'($urandom_range(6)),
                    1'b0, $urandom_range(5) == 0);
      if (i % 100 == 99)
        wait_sent();
    end
    wait_sent();
    flicker_percent = 0;
    drain();
  endtask

  // Push mixed traffic on the connections 900 to 915
  // Some PSNs are held back and sent later, so holes open and close.
  task automatic mixed_traffic(int count);
    int held_connection[$];
    logic [23:0] held_psn[$];
    for (int i = 0; i < count; i++) begin
      int target;
      target = 900 + $urandom_range(15);
      if ($urandom_range(15) == 0) begin
        read_register(target, $urandom_range(3));
      end else if (held_psn.size() > 0 && $urandom_range(3) == 0) begin
        int pick;
        pick = $urandom_range(held_psn.size() - 1);
        send_packet(send_kind[held_connection[pick]], held_connection[pick], held_psn[pick], $urandom_range(7) == 0);
        held_connection.delete(pick);
        held_psn.delete(pick);
      end else begin
        if ($urandom_range(4) == 0) begin
          held_connection.push_back(target);
          held_psn.push_back(send_next[target]);
          send_next[target] = send_next[target] + 24'd1;
        end
        send_packet(send_kind[target], target, send_next[target], $urandom_range(7) == 0);
        send_next[target] = send_next[target] + 24'd1;
      end
    end
  endtask

  task automatic open_mixed();
    for (int i = 0; i < 16; i++) begin
      open_connection(900 + i, 24'($urandom), i % 5, 64'h0000_0900_0000_0000 + (64'(i) << 32), 32'hFFFF_0000);
      send_kind[900 + i] = i % 3 == 0 ? KIND_READ : KIND_WRITE;
    end
    write_settings(2, 1);
  endtask

  // Check that connections 900 to 915 are closed
  task automatic check_closed();
    for (int i = 0; i < 16; i += 5) begin
      read_all(900 + i);
      send_packet(KIND_WRITE, 900 + i, send_next[900 + i]);
    end
    read_register(0, REGISTER_SETTINGS);
    drain();
  endtask

  // reset: rst_n in mid-traffic, and a header in the first ready cycle
  task automatic test_reset();
    for (int round = 0; round < 3; round++) begin
      note($sformatf("reset round %0d: traffic", round));
      open_mixed();
      drain();
      ack_mode = round == 1 ? CREDIT_HOLD : CREDIT_RANDOM;
      rrq_mode = round == 1 ? CREDIT_HOLD : CREDIT_RANDOM;
      mixed_traffic(400);
      wait_cycles($urandom_range(200, 40));
      note($sformatf("rst_n falls with %0d ack and %0d re-request entries held", ack_outstanding, rrq_outstanding));
      apply_reset(round == 2 ? 1 : $urandom_range(20, 2));
      ack_mode = CREDIT_HOLD;
      rrq_mode = CREDIT_HOLD;
      if (round == 2) begin
        note("rst_n again during the zero fill");
        wait_cycles($urandom_range(200, 10));
        apply_reset(3);
      end
      open_connection(900, 24'd7, 0, 64'h0000_0900_0000_0000, 32'hFFFF_0000);
      for (int i = 0; i < 20; i++)
        read_register(1000 + i, REGISTER_SETTINGS);
      wait_ready();
      wait_sent();
      if (accepted_total == 0 || ready_edge == 0)
        fail("no header accepted after reset");
      wait_cycles(40);
      if (ack_outstanding != ACK_CREDITS)
        fail($sformatf("%0d ack entries sent after reset with the credits held, expected %0d", ack_outstanding, ACK_CREDITS));
      ack_mode = CREDIT_NOW;
      rrq_mode = CREDIT_NOW;
      drain();
      check_closed();
    end
  endtask

  // bist: clean test, injected faults, mid-traffic, credits across BIST
  task automatic test_bist();
    int cycles;
    logic [23:0] result;
    int bank;
    int role;
    int offset;

    if (macro_found != 24'hFFFFFF || macro_repeated != 0 || macro_unplaced != 0)
      fail($sformatf("macro models found %h, %0d repeated, %0d not placed", macro_found, macro_repeated, macro_unplaced));

    note("clean BIST from idle");
    run_bist(20, cycles, result);
    note($sformatf("BIST took %0d cycles, bist_fail %h", cycles, result));
    if (result != 24'b0)
      fail($sformatf("clean BIST reported bist_fail %h", result));
    if (cycles >= 20000)
      fail($sformatf("BIST took %0d cycles", cycles));
    $display("FIGURE bist_cycles %0d", cycles);
    wait_ready();
    check_closed();

    for (int round = 0; round < 3; round++) begin
      bank = $urandom_range(7);
      role = round;
      note($sformatf("BIST with a stuck bit in bank %0d, macro %0d", bank, role));
      open_mixed();
      drain();
      mixed_traffic(100);
      wait_cycles($urandom_range(60, 5));
      add_fault(bank, role, round == 2 ? -1 : $urandom_range(255), $urandom_range(127), $urandom_range(1));
      run_bist($urandom_range(30, 1), cycles, result);
      clear_faults();
      note($sformatf("bist_fail %h", result));
      if (result != 24'(1) << (3 * bank + role))
        fail($sformatf("bist_fail %h with a fault in bank %0d macro %0d", result, bank, role));
      wait_ready();
      check_closed();
    end

    note("BIST while the builder holds every credit");
    open_mixed();
    drain();
    ack_mode = CREDIT_HOLD;
    rrq_mode = CREDIT_HOLD;
    mixed_traffic(300);
    wait_cycles(150);
    note($sformatf("builder holds %0d ack and %0d re-request entries", ack_outstanding, rrq_outstanding));
    fork
      run_bist(5, cycles, result);
      mixed_traffic(200);
      begin
        wait_cycles(600);
        note("builder frees 5 ack entries and a re-request during BIST");
        if (ack_held >= 5) begin
          ack_held -= 5;
          ack_returning += 5;
        end
        if (rrq_held >= 1) begin
          rrq_held -= 1;
          rrq_returning += 1;
        end
      end
    join
    if (result != 24'b0)
      fail($sformatf("clean BIST reported bist_fail %h", result));
    wait_ready();
    stimulus.delete();
    open_mixed();
    mixed_traffic(100);
    wait_cycles(200);
    note($sformatf("after BIST the builder holds %0d ack and %0d re-request entries", ack_outstanding, rrq_outstanding));
    if (ack_outstanding != ACK_CREDITS)
      fail($sformatf("the builder holds %0d ack entries after BIST, expected %0d", ack_outstanding, ACK_CREDITS));
    if (rrq_outstanding != RRQ_CREDITS && rerequest_expect.size() > 0)
      fail($sformatf("the builder holds %0d re-requests after BIST with more waiting", rrq_outstanding));
    ack_mode = CREDIT_RANDOM;
    rrq_mode = CREDIT_RANDOM;
    ack_percent = 20;
    rrq_percent = 20;
    drain();
    check_closed();

    // Repeat the one-cycle reset one cycle later, so that a read reaches the
    // macros as rst_n falls in one of the two rounds.
    offset = $urandom_range(3000, 300);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("rst_n for %0d cycles during BIST with a stuck bit in every row", round == 0 ? 6 : 1));
      fork
        run_bist(1, cycles, result);
        begin
          wait_cycles(offset + (round == 2 ? 1 : 0));
          add_fault($urandom_range(7), $urandom_range(2), -1, $urandom_range(127), FAULT_FLIP);
          wait_cycles(20);
          apply_reset(round == 0 ? 6 : 1);
          wait_cycles(20);
          clear_faults();
        end
      join_any
      disable fork;
      clear_faults();
      wait_ready();
      check_closed();
    end

    note("reset clears bist_fail");
    add_fault(1, 2, 3, 9, FAULT_HIGH);
    run_bist(3, cycles, result);
    clear_faults();
    if (result != 24'(1) << 5)
      fail($sformatf("bist_fail %h with a fault in bank 1 macro 2", result));
    wait_ready();
    apply_reset(4);
    wait_ready();
    check_closed();

    note("reset while bist_en is still high after the test");
    bank = $urandom_range(7);
    role = $urandom_range(2);
    add_fault(bank, role, $urandom_range(255), $urandom_range(127), FAULT_FLIP);
    run_bist(10, cycles, result, 1'b1);
    clear_faults();
    if (result != 24'(1) << (3 * bank + role))
      fail($sformatf("bist_fail %h with a fault in bank %0d macro %0d", result, bank, role));
    apply_reset(1);
    wait_ready();

    // Flip bits in rows near both ends once every write is over. The 5,120
    // March C- operations fill all but 5 of the 5,125 cycles, so only the
    // final read element, which reads every row, can see these faults.
    note("bits flipped in four rows during the final read element");
    begin
      int start;
      int bank_other;
      bank = $urandom_range(7);
      bank_other = (bank + $urandom_range(7, 1)) % 8;
      role = $urandom_range(2);
      start = bist_start_edge;
      fork
        run_bist(2, cycles, result);
        begin
          wait (bist_start_edge != start);
          wait (cycle >= bist_start_edge + BIST_CYCLES - 41);
          @(negedge clk);
          add_fault(bank, role, 8, $urandom_range(127), FAULT_FLIP);
          add_fault(bank, role, 247, $urandom_range(127), FAULT_FLIP);
          add_fault(bank_other, role, 9, $urandom_range(127), FAULT_FLIP);
          add_fault(bank_other, role, 246, $urandom_range(127), FAULT_FLIP);
        end
      join
      clear_faults();
      note($sformatf("bist_fail %h", result));
      if (result != ((24'(1) << (3 * bank + role)) | (24'(1) << (3 * bank_other + role))))
        fail($sformatf("bist_fail %h with rows 8 and 247 of bank %0d and rows 9 and 246 of bank %0d, macro %0d, failing late",
                       result, bank, bank_other, role));
      wait_ready();
    end

    // Stop the test at two neighbouring cycles, so that the last command is a
    // read in one of them.
    offset = $urandom_range(1500, 300);
    for (int round = 0; round < 2; round++) begin
      note($sformatf("BIST stopped after %0d cycles as a fault appears", offset + round));
      stop_bist(offset + round, 1'b1, result);
      if (result != 24'b0)
        fail($sformatf("bist_fail %h after a stop, although no word read during the test was wrong", result));
      wait_ready();
    end
    note("BIST stopped just before its end");
    stop_bist(BIST_CYCLES - 3, 1'b1, result);
    if (result != 24'b0)
      fail($sformatf("bist_fail %h after a stop, although no word read during the test was wrong", result));
    wait_ready();

    // Each row has been read once March C- is past 3 * 256 operations.
    note("BIST with a stuck bit stopped, then restarted clean during the zero fill");
    bank = $urandom_range(7);
    role = $urandom_range(2);
    add_fault(bank, role, -1, $urandom_range(127), FAULT_FLIP);
    stop_bist(1200, 1'b0, result);
    clear_faults();
    if (result != 24'(1) << (3 * bank + role))
      fail($sformatf("bist_fail %h after a stop with a fault in bank %0d macro %0d", result, bank, role));
    wait_cycles($urandom_range(200, 2));
    run_bist(2, cycles, result);
    if (result != 24'b0)
      fail($sformatf("bist_fail %h from a clean test restarted during the zero fill", result));
    wait_ready();

    note("BIST with a stuck bit restarted after one cycle with bist_en low");
    add_fault(bank, role, -1, $urandom_range(127), FAULT_FLIP);
    @(negedge clk);
    bist_en = 1'b1;
    repeat ($urandom_range(2000, 900)) @(negedge clk);
    clear_faults();
    bist_en = 1'b0;
    run_bist(2, cycles, result);
    if (result != 24'b0)
      fail($sformatf("bist_fail %h from a clean test restarted at once", result));
    wait_ready();
    check_closed();
  endtask

  // latency: worst accept-to-placement latency without bank contention
  task automatic test_latency();
    int target;
    note("open connections");
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 4; row++)
        open_connection(8 * (60 + row) + bank, 24'($urandom), bank % 5, 64'h0000_0A00_0000_0000 + (64'(bank * 4 + row) << 32),
                        32'hFFFF_0000);
    drain();

    note("single headers");
    for (int i = 0; i < 16; i++) begin
      target = 8 * 60 + i % 8;
      send_packet(KIND_WRITE, target, send_next[target], 1'b0, 12);
      send_next[target] = send_next[target] + 24'd1;
    end
    drain();

    note("same-connection pair in successive cycles");
    target = 8 * 62 + 5;
    pair_accepted.delete();
    pair_latency.delete();
    pair_capture = 1'b1;
    for (int i = 0; i < 2; i++) begin
      send_packet(KIND_WRITE, target, send_next[target]);
      send_next[target] = send_next[target] + 24'd1;
    end
    drain();
    pair_capture = 1'b0;
    if (pair_latency.size() != 2)
      fail($sformatf("%0d placements from the same-connection pair, not 2", pair_latency.size()));
    else if (pair_accepted[1] != pair_accepted[0] + 1)
      fail($sformatf("same-connection pair accepted %0d cycles apart, not in successive cycles", pair_accepted[1] - pair_accepted[0]));
    else if (pair_latency[0] != 8 || pair_latency[1] != 9)
      fail($sformatf("same-connection pair placed %0d and %0d cycles after acceptance, not 8 and 9", pair_latency[0], pair_latency[1]));

    note("same-connection streams");
    for (int length = 2; length <= 12; length += 2) begin
      target = 8 * (60 + length % 4) + length % 8;
      for (int i = 0; i < length; i++) begin
        send_packet(i % 3 == 2 ? KIND_CONFIG_READ : KIND_WRITE, target, send_next[target]);
        send_next[target] = send_next[target] + 24'd1;
      end
      send_packet(KIND_WRITE, target ^ 1, send_next[target ^ 1]);
      send_next[target ^ 1] = send_next[target ^ 1] + 24'd1;
      drain();
    end

    note("streams through the skid buffer with ack credits withheld");
    write_settings(1, 16);
    drain();
    for (int i = 0; i < 240; i++) begin
      target = (i / 3) % 4 == 0 ? 8 * 61 + 2 : 8 * (60 + i % 4) + (i % 7 >= 2 ? i % 7 + 1 : i % 7);
      send_packet(KIND_WRITE, target, send_next[target]);
      send_next[target] = send_next[target] + 24'd1;
    end
    ack_percent = 30;
    while (stimulus.size() > 0) begin
      ack_mode = CREDIT_HOLD;
      wait_cycles(60);
      ack_mode = CREDIT_RANDOM;
      wait_cycles(30);
    end
    drain();
    write_settings(8, 16);
    drain();
    $display("FIGURE placement_latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("placement latency %0d cycles", worst_latency));
  endtask

  // workload: uniform traffic over every connection, eight-plane reordering
  task automatic test_workload();
    real rate;
    int window;
    window = 12000;
    void'($value$plusargs("window=%d", window));
    note("open every connection");
    for (int c = 0; c < CONNECTIONS; c++) begin
      send_kind[c] = (c * 7) % 4 == 3 ? KIND_READ : KIND_WRITE;
      open_connection(c, 24'($urandom), $urandom_range(4), {32'(c), 32'h0000_0000}, 32'hFFFF_F000);
    end
    drain();
    note("sustained traffic");
    auto_source = 1'b1;
    measure(200, window, rate);
    auto_source = 1'b0;
    note($sformatf("%0d headers accepted in %0d cycles", measure_accepted, measure_cycles));
    $display("FIGURE headers_per_kcycle %0d", (1000 * measure_accepted) / measure_cycles);
    drain();
  endtask

  // cases: replay the reference model's directed cases
  task automatic test_cases();
    int total;
    total = 0;
    for (int i = 0; i < 256; i++)
      case_index[i] = 8'hFF;
    $readmemh("tests/cases/index.hex", case_index);
    for (int i = 0; i < 256 && case_index[i] != 8'hFF; i++) begin
      string stem;
      stem = $sformatf("tests/cases/case_%02d", case_index[i]);
      for (int j = 0; j < 5; j++)
        case_counts[j] = 32'hFFFF_FFFF;
      $readmemh({stem, ".count"}, case_counts);
      for (int j = 0; j < 5; j++)
        if (case_counts[j] > CASE_HEADERS)
          fail($sformatf("%s.count is unreadable", stem));
      if (case_counts[0] > 0)
        $readmemh({stem, ".hdr"}, case_headers);
      if (case_counts[1] > 0)
        $readmemh({stem, ".plc"}, case_plc);
      if (case_counts[2] > 0)
        $readmemh({stem, ".rrq"}, case_rrq);
      if (case_counts[3] > 0)
        $readmemh({stem, ".cfg"}, case_cfg);
      if (case_counts[4] > 0)
        $readmemh({stem, ".sack"}, case_sack);
      note($sformatf("case %02d: %0d headers", case_index[i], case_counts[0]));

      apply_reset(4);
      wait_ready();
      case_placements = {};
      case_rerequests = {};
      case_responses = {};
      case_last_sack.delete();
      capture_case = 1'b1;
      for (int j = 0; j < int'(case_counts[0]); j++)
        send(case_headers[j][159:0], int'(case_headers[j][163:160]));
      drain();
      capture_case = 1'b0;

      if (case_placements.size() != int'(case_counts[1]))
        fail($sformatf("case %02d: %0d placements, the model expects %0d", case_index[i], case_placements.size(), case_counts[1]));
      foreach (case_placements[j])
        if (case_placements[j] !== case_plc[j])
          fail($sformatf("case %02d: placement %0d is %h, the model expects %h", case_index[i], j, case_placements[j], case_plc[j]));
      if (case_rerequests.size() != int'(case_counts[2]))
        fail($sformatf("case %02d: %0d re-requests, the model expects %0d", case_index[i], case_rerequests.size(), case_counts[2]));
      foreach (case_rerequests[j])
        if (case_rerequests[j] !== case_rrq[j])
          fail($sformatf("case %02d: re-request %0d is %h, the model expects %h", case_index[i], j, case_rerequests[j], case_rrq[j]));
      if (case_responses.size() != int'(case_counts[3]))
        fail($sformatf("case %02d: %0d configuration responses, the model expects %0d", case_index[i], case_responses.size(), case_counts[3]));
      foreach (case_responses[j])
        if (case_responses[j] !== case_cfg[j])
          fail($sformatf("case %02d: configuration response %0d is %h, the model expects %h", case_index[i], j, case_responses[j], case_cfg[j]));
      if (case_last_sack.size() != int'(case_counts[4]))
        fail($sformatf("case %02d: selective acks on %0d connections, the model expects %0d", case_index[i], case_last_sack.size(), case_counts[4]));
      for (int j = 0; j < int'(case_counts[4]); j++) begin
        int connection;
        connection = int'(case_sack[j][14:4]);
        if (!case_last_sack.exists(connection))
          fail($sformatf("case %02d: no selective ack on connection %0d", case_index[i], connection));
        else if (case_last_sack[connection] !== case_sack[j])
          fail($sformatf("case %02d: last selective ack of connection %0d is %h, the model expects %h",
                         case_index[i], connection, case_last_sack[connection], case_sack[j]));
      end
      total++;
    end
    if (total == 0)
      fail("no case found in tests/cases/index.hex");
    note($sformatf("%0d cases replayed", total));
  endtask

  // Run the selected test
  initial begin
    int limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    for (int c = 0; c < CONNECTIONS; c++) begin
      send_next[c] = '0;
      send_block[c] = '0;
      send_position[c] = 8;
      send_kind[c] = KIND_WRITE;
      send_mtu[c] = 0;
      for (int i = 0; i < 8; i++)
        send_order[c][i] = i;
    end
    model_clear();
    forget_expected();
    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));

    // Reset and the first zero fill
    apply_reset(10);
    wait_ready();

    case (test_name)
      "basic": test_basic();
      "reorder": test_reorder();
      "rerequest": test_rerequest();
      "config": test_config();
      "banks": test_banks();
      "credits": test_credits();
      "reset": test_reset();
      "bist": test_bist();
      "latency": test_latency();
      "workload": test_workload();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    note($sformatf("%0d headers accepted, %0d placements, %0d selective acks seen of %0d made, %0d responses, %0d re-requests",
                   accepted_total, placements_seen, sacks_seen, sacks_made_total, responses_seen, rerequests_seen));
    note($sformatf("longest write-back wait: passed over at %0d free edges", passed_over_worst));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Stop a run that hangs
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: no verdict after %0d cycles", limit));
  end

endmodule
