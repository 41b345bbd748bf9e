// Receive transport engine

module rte #(
  parameter int SLOTS       = 12,
  parameter int ACK_DEPTH   = 12,
  parameter int RRQ_DEPTH   = 12,
  parameter int ACK_CREDITS = 16,
  parameter int RRQ_CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [159:0] hdr_data,
  output logic         hdr_ready,

  output logic         plc_valid,
  output logic [95:0]  plc_data,

  output logic         ack_valid,
  output logic [191:0] ack_data,
  input  logic         ack_credit,

  output logic         rrq_valid,
  output logic [95:0]  rrq_data,
  input  logic         rrq_credit,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  input  logic         bist_en,
  output logic         bist_done,
  output logic [23:0]  bist_fail
);

  localparam int SLOT_WIDTH = $clog2(SLOTS + 1);

  // Reset and test
  logic                  func_rst;
  logic                  credit_rst;
  logic                  bist_active;
  logic                  fill_active;
  logic [7:0]            fill_row;
  logic                  engine_ready;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_row;
  logic [127:0]          bist_wdata;
  logic                  bist_cmp_valid;
  logic [127:0]          bist_expected;
  logic                  bist_clear;

  // Ingress and lookup
  logic                  look_valid;
  logic [159:0]          look_header;
  logic [SLOT_WIDTH-1:0] free_count;
  logic [1:0]            ack_released;
  logic [1:0]            rrq_released;

  // Bank commands and data
  logic                  rd_valid;
  logic [2:0]            rd_bank;
  logic [7:0]            rd_row;
  logic                  wr_valid;
  logic [2:0]            wr_bank;
  logic [7:0]            wr_row;
  logic [383:0]          wr_data;
  logic [7:0]            bank_ce;
  logic [7:0]            bank_we;
  logic [7:0][7:0]       bank_addr;
  logic [383:0]          bank_wd;
  logic [7:0][383:0]     bank_word;
  logic [383:0]          sram_context;

  // Merge A
  logic                  merge_valid;
  logic [159:0]          merge_header;
  logic                  merge_hit;
  logic [SLOTS-1:0]      merge_slot;
  logic [383:0]          merge_slot_context;

  // Merge B
  logic                  update_valid;
  logic [SLOTS-1:0]      update_slot;
  logic [159:0]          update_header;
  logic [383:0]          update_context;
  logic [6:0]            update_hole;
  logic                  update_wrap;
  logic                  update_full;
  logic [16:0]           update_expected_high;
  logic [23:0]           update_msn_next;
  logic [6:0]            update_distance;
  logic                  update_old;
  logic                  update_inside;
  logic                  update_duplicate;
  logic                  update_at_expected;
  logic [7:0]            update_span;
  logic [7:0]            update_span_received;
  logic [23:0]           update_highest_received;
  logic                  update_no_room;
  logic [23:0]           update_index;
  logic [23:0]           update_limit;
  logic                  update_extend;
  logic                  update_next_region;
  logic                  update_rerequest_near;
  logic [7:0]            update_rerequest_offset;

  // Slot write-back
  logic                  result_valid;
  logic [SLOTS-1:0]      result_slot;
  logic [10:0]           result_conn;
  logic                  result_modified;
  logic [383:0]          result_context;

  // Egress
  logic                  egress_valid;
  logic                  egress_read;
  logic                  place_valid;
  logic [63:0]           place_base;
  logic [24:0]           place_high_next;
  logic [38:0]           place_offset;
  logic [12:0]           place_length;
  logic [10:0]           place_conn;
  logic [7:0]            place_tag;
  logic                  ack_push;
  logic                  ack_merge;
  logic [191:0]          ack_push_data;
  logic                  rrq_push;
  logic [127:0]          rrq_window;

  // Queue entries
  logic                  ack_retire;
  logic                  ack_entry;
  logic                  ack_entry_merge;
  logic [191:0]          ack_entry_data;
  logic [10:0]           ack_entry_key;
  logic                  rrq_retire;
  logic                  rrq_entry;
  logic [95:0]           rrq_entry_data;
  logic [10:0]           rrq_entry_key;

  // Leave scan chains to insertion
  assign scan_out = '0;

  rte_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .func_rst     (func_rst),
    .credit_rst   (credit_rst),
    .bist_active  (bist_active),
    .fill_active  (fill_active),
    .fill_row     (fill_row),
    .engine_ready (engine_ready)
  );

  rte_ingress #(
    .SLOTS     (SLOTS),
    .ACK_DEPTH (ACK_DEPTH),
    .RRQ_DEPTH (RRQ_DEPTH)
  ) u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .func_rst     (func_rst),
    .engine_ready (engine_ready),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_ready    (hdr_ready),
    .free_count   (free_count),
    .ack_released (ack_released),
    .rrq_released (rrq_released),
    .look_valid   (look_valid),
    .look_header  (look_header)
  );

  rte_tracker #(
    .SLOTS (SLOTS)
  ) u_tracker (
    .clk                (clk),
    .func_rst           (func_rst),
    .scan_en            (scan_en),
    .look_valid         (look_valid),
    .look_header        (look_header),
    .free_count         (free_count),
    .rd_valid           (rd_valid),
    .rd_bank            (rd_bank),
    .rd_row             (rd_row),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_row             (wr_row),
    .wr_data            (wr_data),
    .merge_valid        (merge_valid),
    .merge_header       (merge_header),
    .merge_hit          (merge_hit),
    .merge_slot         (merge_slot),
    .merge_slot_context (merge_slot_context),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_conn        (result_conn),
    .result_modified    (result_modified),
    .result_context     (result_context)
  );

  rte_bank_cmd u_bank_cmd (
    .clk         (clk),
    .func_rst    (func_rst),
    .rd_valid    (rd_valid),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .fill_active (fill_active),
    .fill_row    (fill_row),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_row    (bist_row),
    .bist_wdata  (bist_wdata),
    .ce          (bank_ce),
    .we          (bank_we),
    .addr        (bank_addr),
    .wd          (bank_wd)
  );

  // Context banks
  rte_bank u_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[0]),
    .fail       (bist_fail[2:0])
  );

  rte_bank u_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[1]),
    .fail       (bist_fail[5:3])
  );

  rte_bank u_bank_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[2]),
    .fail       (bist_fail[8:6])
  );

  rte_bank u_bank_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[3]),
    .fail       (bist_fail[11:9])
  );

  rte_bank u_bank_4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[4]),
    .we         (bank_we[4]),
    .addr       (bank_addr[4]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[4]),
    .fail       (bist_fail[14:12])
  );

  rte_bank u_bank_5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[5]),
    .we         (bank_we[5]),
    .addr       (bank_addr[5]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[5]),
    .fail       (bist_fail[17:15])
  );

  rte_bank u_bank_6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[6]),
    .we         (bank_we[6]),
    .addr       (bank_addr[6]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[6]),
    .fail       (bist_fail[20:18])
  );

  rte_bank u_bank_7 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (bank_ce[7]),
    .we         (bank_we[7]),
    .addr       (bank_addr[7]),
    .wd         (bank_wd),
    .cmp_valid  (bist_cmp_valid),
    .expected   (bist_expected),
    .fail_clear (bist_clear),
    .read_word  (bank_word[7]),
    .fail       (bist_fail[23:21])
  );

  rte_bank_select u_bank_select (
    .clk          (clk),
    .bank_word    (bank_word),
    .sram_context (sram_context)
  );

  rte_merge_a #(
    .SLOTS (SLOTS)
  ) u_merge_a (
    .clk                     (clk),
    .func_rst                (func_rst),
    .merge_valid             (merge_valid),
    .merge_header            (merge_header),
    .merge_hit               (merge_hit),
    .merge_slot              (merge_slot),
    .slot_context            (merge_slot_context),
    .sram_context            (sram_context),
    .update_valid            (update_valid),
    .update_slot             (update_slot),
    .update_header           (update_header),
    .update_context          (update_context),
    .update_hole             (update_hole),
    .update_wrap             (update_wrap),
    .update_full             (update_full),
    .update_expected_high    (update_expected_high),
    .update_msn_next         (update_msn_next),
    .update_distance         (update_distance),
    .update_old              (update_old),
    .update_inside           (update_inside),
    .update_duplicate        (update_duplicate),
    .update_at_expected      (update_at_expected),
    .update_span             (update_span),
    .update_span_received    (update_span_received),
    .update_highest_received (update_highest_received),
    .update_no_room          (update_no_room),
    .update_index            (update_index),
    .update_limit            (update_limit),
    .update_extend           (update_extend),
    .update_next_region      (update_next_region),
    .update_rerequest_near   (update_rerequest_near),
    .update_rerequest_offset (update_rerequest_offset)
  );

  rte_merge_b #(
    .SLOTS (SLOTS)
  ) u_merge_b (
    .clk                     (clk),
    .func_rst                (func_rst),
    .update_valid            (update_valid),
    .update_slot             (update_slot),
    .update_header           (update_header),
    .update_context          (update_context),
    .update_hole             (update_hole),
    .update_wrap             (update_wrap),
    .update_full             (update_full),
    .update_expected_high    (update_expected_high),
    .update_msn_next         (update_msn_next),
    .update_distance         (update_distance),
    .update_old              (update_old),
    .update_inside           (update_inside),
    .update_duplicate        (update_duplicate),
    .update_at_expected      (update_at_expected),
    .update_span             (update_span),
    .update_span_received    (update_span_received),
    .update_highest_received (update_highest_received),
    .update_no_room          (update_no_room),
    .update_index            (update_index),
    .update_limit            (update_limit),
    .update_extend           (update_extend),
    .update_next_region      (update_next_region),
    .update_rerequest_near   (update_rerequest_near),
    .update_rerequest_offset (update_rerequest_offset),
    .result_valid            (result_valid),
    .result_slot             (result_slot),
    .result_conn             (result_conn),
    .result_modified         (result_modified),
    .result_context          (result_context),
    .egress_valid            (egress_valid),
    .egress_read             (egress_read),
    .place_valid             (place_valid),
    .place_base              (place_base),
    .place_high_next         (place_high_next),
    .place_offset            (place_offset),
    .place_length            (place_length),
    .place_conn              (place_conn),
    .place_tag               (place_tag),
    .ack_push                (ack_push),
    .ack_merge               (ack_merge),
    .ack_data                (ack_push_data),
    .rrq_push                (rrq_push),
    .rrq_window              (rrq_window)
  );

  rte_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .func_rst        (func_rst),
    .egress_valid    (egress_valid),
    .egress_read     (egress_read),
    .place_valid     (place_valid),
    .place_base      (place_base),
    .place_high_next (place_high_next),
    .place_offset    (place_offset),
    .place_length    (place_length),
    .place_conn      (place_conn),
    .place_tag       (place_tag),
    .ack_push        (ack_push),
    .ack_merge       (ack_merge),
    .ack_data        (ack_push_data),
    .rrq_push        (rrq_push),
    .rrq_window      (rrq_window),
    .plc_valid       (plc_valid),
    .plc_data        (plc_data),
    .ack_retire      (ack_retire),
    .ack_entry       (ack_entry),
    .ack_entry_merge (ack_entry_merge),
    .ack_entry_data  (ack_entry_data),
    .ack_entry_key   (ack_entry_key),
    .rrq_retire      (rrq_retire),
    .rrq_entry       (rrq_entry),
    .rrq_entry_data  (rrq_entry_data),
    .rrq_entry_key   (rrq_entry_key)
  );

  rte_link_queue #(
    .WIDTH    (192),
    .DEPTH    (ACK_DEPTH),
    .CREDITS  (ACK_CREDITS),
    .COALESCE (1)
  ) u_ack_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .func_rst   (func_rst),
    .credit_rst (credit_rst),
    .retire     (ack_retire),
    .push       (ack_entry),
    .push_data  (ack_entry_data),
    .push_merge (ack_entry_merge),
    .push_key   (ack_entry_key),
    .credit_in  (ack_credit),
    .released   (ack_released),
    .link_valid (ack_valid),
    .link_data  (ack_data)
  );

  rte_link_queue #(
    .WIDTH    (96),
    .DEPTH    (RRQ_DEPTH),
    .CREDITS  (RRQ_CREDITS),
    .COALESCE (0)
  ) u_rrq_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .func_rst   (func_rst),
    .credit_rst (credit_rst),
    .retire     (rrq_retire),
    .push       (rrq_entry),
    .push_data  (rrq_entry_data),
    .push_merge (1'b0),
    .push_key   (rrq_entry_key),
    .credit_in  (rrq_credit),
    .released   (rrq_released),
    .link_valid (rrq_valid),
    .link_data  (rrq_data)
  );

  rte_bist u_bist (
    .clk       (clk),
    .reset     (credit_rst),
    .enable    (bist_active),
    .ce        (bist_ce),
    .we        (bist_we),
    .row       (bist_row),
    .wdata     (bist_wdata),
    .cmp_valid (bist_cmp_valid),
    .expected  (bist_expected),
    .clear     (bist_clear),
    .done      (bist_done)
  );

  // Check the ingress counts of unreserved entries
  // Every header holds an entry of its queue from acceptance until egress,
  // and a released entry reaches the count one cycle later. The four terms
  // must add up to the depth, so that a lost entry fails as well as one
  // counted twice.
  assert property (@(posedge clk) disable iff (!rst_n || func_rst)
      int'(u_ingress.ack_unreserved) + $countones(u_ack_queue.entry_valid) + int'(ack_released) + $countones({
        u_ingress.entry_valid[0] && u_ingress.entry_header[0][3:0] != 4'd2,
        u_ingress.entry_valid[1] && u_ingress.entry_header[1][3:0] != 4'd2,
        u_tracker.stage_valid[1] && u_tracker.stage_header[1][3:0] != 4'd2,
        u_tracker.stage_valid[2] && u_tracker.stage_header[2][3:0] != 4'd2,
        u_tracker.stage_valid[3] && u_tracker.stage_header[3][3:0] != 4'd2,
        u_tracker.stage_valid[4] && u_tracker.stage_header[4][3:0] != 4'd2,
        update_valid && update_header[3:0] != 4'd2,
        egress_valid && !egress_read}) == ACK_DEPTH)
    else $error("acknowledgment entries out of balance: ingress counts %0d unreserved, the queue holds %0d and releases %0d",
                u_ingress.ack_unreserved, $countones(u_ack_queue.entry_valid), ack_released);

  assert property (@(posedge clk) disable iff (!rst_n || func_rst)
      int'(u_ingress.rrq_unreserved) + $countones(u_rrq_queue.entry_valid) + int'(rrq_released) + $countones({
        u_ingress.entry_valid[0] && u_ingress.entry_header[0][3:0] == 4'd2,
        u_ingress.entry_valid[1] && u_ingress.entry_header[1][3:0] == 4'd2,
        u_tracker.stage_valid[1] && u_tracker.stage_header[1][3:0] == 4'd2,
        u_tracker.stage_valid[2] && u_tracker.stage_header[2][3:0] == 4'd2,
        u_tracker.stage_valid[3] && u_tracker.stage_header[3][3:0] == 4'd2,
        u_tracker.stage_valid[4] && u_tracker.stage_header[4][3:0] == 4'd2,
        update_valid && update_header[3:0] == 4'd2,
        egress_valid && egress_read}) == RRQ_DEPTH)
    else $error("re-request entries out of balance: ingress counts %0d unreserved, the queue holds %0d and releases %0d",
                u_ingress.rrq_unreserved, $countones(u_rrq_queue.entry_valid), rrq_released);

endmodule
