package qm_fault_pkg;

  // STUCK BIT
  int stuck_macro = -1;                    // -1 for none
  int stuck_row = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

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
  int wrapper_index[string];               // wrapper path to its INDEX parameter

  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return "";
  endfunction

  function automatic void register_wrapper(string tag_path, int index);
    wrapper_index[parent_of(tag_path)] = index;
  endfunction

  // Bank wrappers carry the bank number only, because a slice is placed four times without
  // parameter overrides. The slice number comes from the u_slice<s> scope in the path.
  function automatic int resolve_index(string model_path);
    string wrapper;
    int index;
    int slice;
    wrapper = parent_of(model_path);
    if (!wrapper_index.exists(wrapper)) begin
      return -1;
    end
    index = wrapper_index[wrapper];
    if (index >= 16) begin
      return index;
    end
    slice = 0;
    for (int i = 0; i + 7 < model_path.len(); i++) begin
      if (model_path.substr(i, i + 6) == "u_slice" && model_path[i + 7] >= "0" && model_path[i + 7] <= "3") begin
        slice = int'(model_path[i + 7]) - int'("0");
      end
    end
    return 4 * slice + index;
  endfunction

  function automatic bit stuck_here(int index, int row);
    return stuck_macro >= 0 && index == stuck_macro && row == stuck_row;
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

  // The victim's own model applies a pending overwrite at its next write clock edge.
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

module qm_fault_tag #(
  parameter int INDEX = 0
) ();

  initial begin
    qm_fault_pkg::register_wrapper($sformatf("%m"), INDEX);
  end

endmodule

bind qm_bank_ram qm_fault_tag #(.INDEX(INDEX)) u_fault_tag ();
bind qm_rf_128x64 qm_fault_tag #(.INDEX(INDEX)) u_fault_tag ();
bind qm_rf_64x64 qm_fault_tag #(.INDEX(INDEX)) u_fault_tag ();
