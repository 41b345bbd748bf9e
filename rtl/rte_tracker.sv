// Hazard tracker

module rte_tracker #(
  parameter int SLOTS = 12
) (
  input  logic                         clk,
  input  logic                         func_rst,
  input  logic                         scan_en,

  input  logic                         look_valid,
  input  logic [159:0]                 look_header,
  output logic [$clog2(SLOTS+1)-1:0]   free_count,

  output logic                         rd_valid,
  output logic [2:0]                   rd_bank,
  output logic [7:0]                   rd_row,
  output logic                         wr_valid,
  output logic [2:0]                   wr_bank,
  output logic [7:0]                   wr_row,
  output logic [383:0]                 wr_data,


  output logic                         merge_valid,
  output logic [159:0]                 merge_header,
  output logic                         merge_hit,
  output logic [SLOTS-1:0]             merge_slot,
  output logic [383:0]                 merge_slot_context,

  input  logic                         result_valid,
  input  logic [SLOTS-1:0]             result_slot,
  input  logic [10:0]                  result_conn,
  input  logic                         result_modified,
  input  logic [383:0]                 result_context
);

  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_dirty;
  logic [10:0]      slot_conn [SLOTS];
  logic [1:0]       slot_users [SLOTS];
  logic [383:0]     slot_context [SLOTS];
  logic [SLOTS-1:0] slot_clk;

  logic [10:0]      look_conn;
  logic [SLOTS-1:0] hit_vector;
  logic             look_hit;
  logic [SLOTS-1:0] free_vector;
  logic [SLOTS-1:0] allocate_vector;
  logic [SLOTS-1:0] use_vector;

  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] unblocked;
  logic [SLOTS-1:0] dirty_before [SLOTS];
  logic [SLOTS-1:0] turns_dirty;
  logic [SLOTS-1:0] waiting_oldest;
  logic [SLOTS-1:0] unblocked_oldest;
  logic [SLOTS-1:0] writeback_vector;
  logic             writeback_valid;
  logic [10:0]      writeback_conn;
  logic [383:0]     writeback_context;
  logic             result_dirty;
  logic             result_request;
  logic             bypass;
  logic [10:0]      wr_conn;

  logic [4:1]       stage_valid;
  logic [159:0]     stage_header [4:1];
  logic [4:1]       stage_hit;
  logic [SLOTS-1:0] stage_slot [4:1];
  logic [383:0]     slot_selected;
  logic             slot_forward;

  // Compare the connection with every slot
  assign look_conn = look_header[14:4];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      hit_vector[s] = slot_valid[s] && slot_conn[s] == look_conn;
    end
  end

  assign look_hit = |hit_vector;

  // Find free slots
  // A clean slot without users keeps its connection, so a later header of
  // that connection still hits it until the slot is taken by another one.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_vector[s] = !slot_valid[s] || (!slot_dirty[s] && slot_users[s] == 2'd0);
    end
  end

  always_comb begin
    free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + COUNT_WIDTH'(free_vector[s]);
    end
  end

  // Allocate the lowest free slot on a miss
  assign allocate_vector = free_vector & (~free_vector + 1'b1);
  assign use_vector = look_hit ? hit_vector : allocate_vector;

  // Read the bank on a miss
  assign rd_valid = look_valid && !look_hit;
  assign rd_bank = look_conn[2:0];
  assign rd_row = look_conn[10:3];

  // Find the dirty slots whose bank is not read
  // The slot that merge B updates in this cycle is left out, because its
  // register is about to change. The pick is made both for a read and for
  // none, so that the hit decides only between the two.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = slot_dirty[s] && !(result_valid && result_slot[s]);
      unblocked[s] = waiting[s] && slot_conn[s][2:0] != rd_bank;
    end
  end

  // Pick the oldest of them
  // Taking the lowest slot instead lets a parked result of an idle bank
  // take the write cycles that a busy bank needs, and the busy bank's dirty
  // slots then use up the free ones.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiting_oldest[s] = waiting[s] && !(|(dirty_before[s] & waiting));
      unblocked_oldest[s] = unblocked[s] && !(|(dirty_before[s] & unblocked));
    end
  end

  assign writeback_vector = rd_valid ? unblocked_oldest : waiting_oldest;
  assign writeback_valid = rd_valid ? |unblocked : |waiting;

  always_comb begin
    writeback_conn = '0;
    writeback_context = '0;
    for (int s = 0; s < SLOTS; s++) begin
      writeback_conn = writeback_conn | (slot_conn[s] & {11{writeback_vector[s]}});
      writeback_context = writeback_context | (slot_context[s] & {384{writeback_vector[s]}});
    end
  end

  // Write the merge B result straight through
  // Old dirty slots go first and the result waits in its slot otherwise,
  // which frees slots without users sooner.
  assign result_dirty = |(slot_dirty & result_slot);
  assign result_request = result_valid && (result_modified || result_dirty);
  assign bypass = result_request && !writeback_valid && !(rd_valid && result_conn[2:0] == rd_bank);

  // Drive the write command
  assign wr_valid = writeback_valid || bypass;
  assign wr_conn = writeback_valid ? writeback_conn : result_conn;
  assign wr_bank = wr_conn[2:0];
  assign wr_row = wr_conn[10:3];
  assign wr_data = writeback_valid ? writeback_context : result_context;

  // Order the dirty slots by age
  // A slot turns dirty only when merge B's result cannot go straight
  // through, so at most one slot turns dirty per cycle. It records every
  // slot that is dirty as older and is struck from the records of all the
  // others, which keeps exactly one of any two dirty slots older than the
  // other. A dirty slot that takes a new result keeps its age.
  assign turns_dirty = result_request && !bypass ? result_slot & ~slot_dirty : '0;

  // Record the older dirty slots without a reset
  // Bits of clean slots go stale and are masked by the dirty bits, and a
  // slot's bit is cleared everywhere when it turns dirty.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (turns_dirty[s]) begin
        dirty_before[s] <= slot_dirty;
      end else begin
        dirty_before[s] <= dirty_before[s] & ~turns_dirty;
      end
    end
  end

  // Check the write-back pick
  always @(posedge clk) begin
    if (!func_rst && writeback_valid) begin
      assert ($onehot(writeback_vector))
        else $error("write-back pick %b is not one-hot", writeback_vector);
      assert (!(|(writeback_vector & ~slot_dirty)))
        else $error("write-back pick %b is not dirty (dirty %b)", writeback_vector, slot_dirty);
      assert (!(rd_valid && wr_bank == rd_bank))
        else $error("write-back of bank %0d while the bank is read", wr_bank);
    end
  end

  // Check the age order of every two dirty slots
  always @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = s + 1; t < SLOTS; t++) begin
        if (!func_rst && slot_dirty[s] && slot_dirty[t]) begin
          assert (dirty_before[s][t] != dirty_before[t][s])
            else $error("dirty slots %0d and %0d are not in age order", s, t);
        end
      end
    end
  end

  // Update slot state
  always_ff @(posedge clk) begin
    if (func_rst) begin
      slot_valid <= '0;
      slot_dirty <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_users[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (look_valid && !look_hit && allocate_vector[s]) begin
          slot_valid[s] <= 1'b1;
        end

        if (result_valid && result_slot[s]) begin
          slot_dirty[s] <= result_request && !bypass;
        end else if (writeback_vector[s]) begin
          slot_dirty[s] <= 1'b0;
        end

        slot_users[s] <= slot_users[s] + 2'(look_valid && use_vector[s]) - 2'(result_valid && result_slot[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (look_valid && !look_hit && allocate_vector[s]) begin
        slot_conn[s] <= look_conn;
      end
    end
  end

  // Load slot contexts from merge B only
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [383:0] context_word;

    rte_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (result_valid && result_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      context_word <= result_context;
    end

    assign slot_context[s] = context_word;
  end

  // Carry headers to merge A
  always_ff @(posedge clk) begin
    if (func_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], look_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_header[1] <= look_header;
    stage_hit[1] <= look_hit;
    stage_slot[1] <= use_vector;
    for (int i = 2; i <= 4; i++) begin
      stage_header[i] <= stage_header[i-1];
      stage_hit[i] <= stage_hit[i-1];
      stage_slot[i] <= stage_slot[i-1];
    end
  end

  // Hand the header to merge A
  assign merge_valid = stage_valid[4];
  assign merge_header = stage_header[4];
  assign merge_hit = stage_hit[4];
  assign merge_slot = stage_slot[4];

  // Select the slot context a cycle ahead of merge A
  // A result that merge B writes into the same slot in this cycle is taken
  // instead of the slot, so merge A sees the slot as it will be.
  always_comb begin
    slot_selected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_selected = slot_selected | (slot_context[s] & {384{stage_slot[3][s]}});
    end
  end

  assign slot_forward = result_valid && |(result_slot & stage_slot[3]);

  always_ff @(posedge clk) begin
    merge_slot_context <= slot_forward ? result_context : slot_selected;
  end

endmodule
