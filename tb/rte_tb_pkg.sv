// Receive engine testbench package

package rte_tb_pkg;

  // Macro fault injection
  // A fault breaks one bit of the words that a macro returns, in one row or
  // in every row (row -1). Role 0 is the sequence macro, 1 the message macro
  // and 2 the bitmap macro. Mode 0 and 1 hold the bit at that value, mode 2
  // inverts it.
  typedef struct {
    int bank;
    int role;
    int row;
    int bit_index;
    int mode;
  } fault_t;

  localparam int FAULT_LOW = 0;
  localparam int FAULT_HIGH = 1;
  localparam int FAULT_FLIP = 2;

  fault_t faults[$];

  function automatic void add_fault(int bank, int role, int row, int bit_index, int mode);
    fault_t item;
    item.bank = bank;
    item.role = role;
    item.row = row;
    item.bit_index = bit_index;
    item.mode = mode;
    faults.push_back(item);
  endfunction

  function automatic void clear_faults();
    faults.delete();
  endfunction

  // Macro models found, by 3 * bank + role
  logic [23:0] macro_found = 24'b0;
  int macro_repeated = 0;
  int macro_unplaced = 0;

  // Lower-case one character of a path
  function automatic byte lower_at(string text, int position);
    byte character;
    character = text[position];
    if (character >= "A" && character <= "Z")
      character = character + 8'd32;
    return character;
  endfunction

  // Read the number that follows a position, past separators
  function automatic int digits_at(string text, int position);
    int value;
    int found;
    byte character;
    value = 0;
    found = 0;
    for (int i = position; i < text.len(); i++) begin
      character = text[i];
      if (character >= "0" && character <= "9") begin
        value = value * 10 + int'(character - "0");
        found = 1;
      end else if (found != 0) begin
        return value;
      end else if (character != "_" && character != "[" && character != "(" && character != "\\" && character != " ") begin
        return -1;
      end
    end
    return found != 0 ? value : -1;
  endfunction

  // Find a word in a path, from the end
  function automatic int last_word(string text, string word);
    int same;
    byte expected;
    for (int i = text.len() - word.len(); i >= 0; i--) begin
      same = 1;
      for (int j = 0; j < word.len(); j++) begin
        expected = word[j];
        if (lower_at(text, i + j) != expected)
          same = 0;
      end
      if (same != 0)
        return i;
    end
    return -1;
  endfunction

  // Map an instance path to 3 * bank + role
  // RTL paths hold u_bank_3 or bank[3], and netlists may flatten them into
  // one escaped name such as u_bank_3/u_msg/u_macro, so the bank number and
  // the role are taken as words of the path wherever they stand.
  function automatic int macro_slot(string path);
    int bank;
    int role;
    int roles;
    bank = -1;
    for (int i = path.len() - 4; i >= 0 && bank < 0; i--) begin
      if (lower_at(path, i) == "b" && lower_at(path, i + 1) == "a" && lower_at(path, i + 2) == "n" && lower_at(path, i + 3) == "k")
        bank = digits_at(path, i + 4);
    end
    role = -1;
    roles = 0;
    if (last_word(path, "seq") >= 0) begin
      role = 0;
      roles++;
    end
    if (last_word(path, "msg") >= 0 || last_word(path, "message") >= 0) begin
      role = 1;
      roles++;
    end
    if (last_word(path, "bmp") >= 0 || last_word(path, "bitmap") >= 0) begin
      role = 2;
      roles++;
    end
    if (bank < 0 || bank > 7 || roles != 1)
      return -1;
    return 3 * bank + role;
  endfunction

  // Record one macro model
  function automatic void macro_register(string path);
    int slot;
    slot = macro_slot(path);
    if (slot < 0)
      macro_unplaced++;
    else if (macro_found[slot])
      macro_repeated++;
    else
      macro_found[slot] = 1'b1;
  endfunction

  // Banks read and written at the last rising edge
  // The testbench takes them at the falling edge and clears them.
  logic [7:0] bank_read = 8'b0;
  logic [7:0] bank_written = 8'b0;
  logic [7:0] written_row [8];

  // Record one macro access
  function automatic void macro_access(int slot, logic [7:0] row, logic write);
    if (slot < 0)
      return;
    if (write) begin
      bank_written[slot / 3] = 1'b1;
      written_row[slot / 3] = row;
    end else begin
      bank_read[slot / 3] = 1'b1;
    end
  endfunction

  // Apply the injected faults to a word read from a macro
  function automatic logic [127:0] macro_read(int slot, logic [7:0] row, logic [127:0] word);
    logic [127:0] result;
    result = word;
    foreach (faults[i]) begin
      if (slot == 3 * faults[i].bank + faults[i].role && (faults[i].row < 0 || faults[i].row == int'(row))) begin
        case (faults[i].mode)
          FAULT_LOW: result[faults[i].bit_index] = 1'b0;
          FAULT_HIGH: result[faults[i].bit_index] = 1'b1;
          default: result[faults[i].bit_index] = !result[faults[i].bit_index];
        endcase
      end
    end
    return result;
  endfunction

  // Give the rate that the busiest bank of a stream allows
  // Each header takes a read and a write of its bank, so one bank gives one header per two cycles.
  function automatic real shared_bank_bound(int busiest_count, int count);
    real bound;
    bound = 0.5 * real'(count) / real'(busiest_count);
    return bound < 1.0 ? bound : 1.0;
  endfunction

endpackage
