package qm_fault_pkg;

  // STUCK BIT
  int stuck_macro = -1;                    // -1 for none
  int stuck_row = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // FAULT LIST
  // Faults held together, on top of the single stuck bit above. A coupling fault acts when a write
  // takes the aggressor bit to aggressor_value from its opposite, and then sets the victim bit to
  // value (idempotent) or inverts it. Its victim is row and bit_index.
  localparam int STUCK = 0;
  localparam int COUPLING = 1;
  localparam int INVERSION = 2;

  typedef struct {
    int   kind;
    int   macro;
    int   row;
    int   bit_index;
    logic value;
    int   aggressor_row;
    int   aggressor_bit;
    logic aggressor_value;
  } fault_t;

  fault_t faults [$];

  function automatic void add_stuck(int macro, int row, int bit_index, logic value);
    faults.push_back('{STUCK, macro, row, bit_index, value, 0, 0, 1'b0});
  endfunction

  function automatic void add_coupling(int kind, int macro, int aggressor_row, int aggressor_bit, logic aggressor_value,
                                       int row, int bit_index, logic value);
    faults.push_back('{kind, macro, row, bit_index, value, aggressor_row, aggressor_bit, aggressor_value});
  endfunction

  function automatic void clear_faults();
    stuck_macro = -1;
    faults.delete();
  endfunction

  // BIST ACCESS TIMES
  // First and last access of each bank since the last clear, -1 before the first.
  realtime first_access [16] = '{default: -1.0};
  realtime last_access [16] = '{default: -1.0};

  function automatic void clear_accesses();
    foreach (first_access[i]) begin
      first_access[i] = -1.0;
      last_access[i] = -1.0;
    end
  endfunction

  function automatic void note_access(int index);
    if (index < 0 || index > 15) return;
    if (first_access[index] < 0.0) first_access[index] = $realtime;
    last_access[index] = $realtime;
  endfunction

  // BANK PINS
  // The time, write strobe and row of each data bank's last access at its pins, for the bench's
  // bank access check. Indices as for macro_index.
  realtime pins_time [16] = '{default: -1.0};
  bit      pins_we [16];
  int      pins_row [16];

  function automatic void note_pins(int index, bit we, int row);
    if (index < 0 || index > 15) return;
    pins_time[index] = $realtime;
    pins_we[index] = we;
    pins_row[index] = row;
  endfunction

  // LINK FAULT
  int link_kind = 0;                       // 0 none, 1 next, 2 prev
  int link_victim = 0;                     // ordinal of the corrupted entry write, from 1
  int link_source = 0;                     // 0: XOR the victim, else the overwriting write
  logic [9:0] link_xor = '0;

  // COUNTERS
  int next_writes = 0;
  int prev_writes = 0;
  int collisions = 0;

  // VICTIM STATE
  int victim_macro = -1;
  int victim_row = 0;
  int victim_entry = 0;
  bit overwrite_pending = 1'b0;
  logic [15:0] overwrite_value = '0;
  realtime overwrite_time = 0.0;

  // MACRO INDEX
  // Synthesis flattens the wrappers into escaped names (\u_core.g_free[0].u_free_list.u_ram.u_macro),
  // so a model takes its BIST index from the text of its own instance path. Any run of separators
  // may stand between a scope name and its number.
  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  function automatic bit is_separator(byte character);
    return !is_digit(character) && !(character >= "a" && character <= "z") && !(character >= "A" && character <= "Z");
  endfunction

  // Number after the last occurrence of key that has one, -1 if none does.
  function automatic int number_after(string path, string key);
    int found;
    int position;
    int value;
    found = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
        while (position < path.len() && is_separator(path[position])) begin
          position++;
        end
        if (position < path.len() && is_digit(path[position])) begin
          value = 0;
          while (position < path.len() && is_digit(path[position])) begin
            value = 10 * value + int'(path[position]) - int'("0");
            position++;
          end
          found = value;
        end
      end
    end
    return found;
  endfunction

  // Data banks are 4 * slice + bank, pointer banks 16 to 19 and free lists 20 to 23.
  function automatic int macro_index(string path);
    int slice;
    int bank;
    bank = number_after(path, "gen_bank");
    if (bank >= 0) begin
      return 16 + bank;
    end
    bank = number_after(path, "g_free");
    if (bank >= 0) begin
      return 20 + bank;
    end
    bank = number_after(path, "u_bank");
    if (bank < 0) begin
      return -1;
    end
    slice = number_after(path, "u_slice");
    return 4 * (slice < 0 ? 0 : slice) + bank;
  endfunction

  function automatic bit stuck_here(int index, int row);
    return stuck_macro >= 0 && index == stuck_macro && row == stuck_row;
  endfunction

  // Read data of a row with every stuck bit of the macro applied.
  function automatic logic [127:0] read_word(int index, int row, logic [127:0] word);
    if (stuck_here(index, row)) begin
      word[stuck_bit] = stuck_value;
    end
    foreach (faults[f]) begin
      if (faults[f].kind == STUCK && faults[f].macro == index && faults[f].row == row) begin
        word[faults[f].bit_index] = faults[f].value;
      end
    end
    return word;
  endfunction

  // Coupling fault f of this macro hit by a write that takes row from stored to written. An
  // unknown aggressor bit never triggers it.
  function automatic bit coupling_hit(int index, int f, int row, logic [127:0] stored, logic [127:0] written);
    fault_t fault;
    fault = faults[f];
    return fault.kind != STUCK && fault.macro == index && fault.aggressor_row == row &&
           stored[fault.aggressor_bit] === ~fault.aggressor_value && written[fault.aggressor_bit] === fault.aggressor_value;
  endfunction

  function automatic logic victim_value(int f, logic stored);
    return (faults[f].kind == INVERSION) ? ~stored : faults[f].value;
  endfunction

  // One masked 16-bit entry write to a pointer macro outside BIST. Returns the value to store.
  function automatic logic [15:0] entry_write(int index, int row, int entry, logic [15:0] value);
    int kind;
    int count;
    logic [15:0] stored;
    stored = value;
    if (index < 16 || index > 19) begin
      return stored;
    end
    kind = (index <= 17) ? 1 : 2;
    if (kind == 1) begin
      next_writes++;
      count = next_writes;
    end else begin
      prev_writes++;
      count = prev_writes;
    end
    if (link_kind == kind && count == link_victim) begin
      victim_macro = index;
      victim_row = row;
      victim_entry = entry;
      if (link_source == 0) begin
        stored = value ^ {6'b0, link_xor};
      end
    end else if (link_kind == kind && link_source > link_victim && count == link_source && victim_macro >= 0) begin
      overwrite_pending = 1'b1;
      overwrite_value = value;
      overwrite_time = $realtime;
    end
    return stored;
  endfunction

  // The victim's own model applies a pending overwrite at the next edge of either of its clocks.
  function automatic bit take_overwrite(int index, output int row, output int entry, output logic [15:0] value);
    row = victim_row;
    entry = victim_entry;
    value = overwrite_value;
    if (overwrite_pending && index == victim_macro && overwrite_time < $realtime) begin
      overwrite_pending = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void clear_counters();
    next_writes = 0;
    prev_writes = 0;
    collisions = 0;
    victim_macro = -1;
    overwrite_pending = 1'b0;
  endfunction

endpackage
