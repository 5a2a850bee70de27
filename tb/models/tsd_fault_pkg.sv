// Macro fault switch and pin record

package tsd_fault_pkg;

  // hierarchical name of the faulty macro, empty for none
  string fault_instance = "";

  // keep letters and digits
  function automatic string canonical(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      byte character;
      character = name[i];
      if ((character >= "a" && character <= "z") ||
          (character >= "A" && character <= "Z") ||
          (character >= "0" && character <= "9")) begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  // match the end of a model name against the switch
  function automatic bit is_faulty(string instance_name);
    string target;
    string model;
    target = canonical(fault_instance);
    model = canonical(instance_name);
    if (target.len() == 0 || target.len() > model.len()) begin
      return 1'b0;
    end
    return model.substr(model.len() - target.len(), model.len() - 1) == target;
  endfunction

  // pins of each macro at its last clock edge, by BIST index
  localparam int MACROS = 34;
  bit         edge_seen [MACROS];
  logic       edge_ce [MACROS];
  logic       edge_we [MACROS];
  logic [7:0] edge_addr [MACROS];
  int         unnamed_edges = 0;

  // digit after a key in a canonical name, or -1
  function automatic int digit_after(string name, string key);
    for (int i = 0; i + key.len() < name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        byte character;
        character = name[i + key.len()];
        if (character >= "0" && character <= "9") begin
          return int'(character) - int'("0");
        end
      end
    end
    return -1;
  endfunction

  // position of a key in a canonical name, or -1
  function automatic int find(string name, string key);
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  // BIST index of a macro from its hierarchical name, or -1
  // RTL and flat netlists name the same places, with and without escapes.
  function automatic int macro_index(string instance_name);
    string name;
    string tail;
    int    start;
    int    bank;
    int    row;
    int    word;
    name = canonical(instance_name);
    start = find(name, "uvectorbuffer");
    if (start >= 0) begin
      tail = name.substr(start, name.len() - 1);
      bank = digit_after(tail, "bank");
      row = digit_after(tail, "row");
      word = digit_after(tail, "word");
      if (bank >= 0 && bank < 2 && row >= 0 && row < 4 && word >= 0 && word < 2) begin
        return 8 * bank + 2 * row + word;
      end
      return -1;
    end
    start = find(name, "urmatrixbuffer");
    if (start >= 0) begin
      tail = name.substr(start, name.len() - 1);
      bank = digit_after(tail, "bank");
      word = digit_after(tail, "word");
      if (bank >= 0 && bank < 2 && word >= 0 && word < 3) begin
        return 16 + 3 * bank + word;
      end
      return -1;
    end
    start = find(name, "upriorbuffer");
    if (start >= 0) begin
      tail = name.substr(start, name.len() - 1);
      row = digit_after(tail, "row");
      word = digit_after(tail, "word");
      if (row >= 0 && row < 4 && word >= 0 && word < 3) begin
        return 22 + 3 * row + word;
      end
    end
    return -1;
  endfunction

  // keep the pins that a macro samples at its clock edge
  function automatic void record_edge(int index, logic ce, logic we, logic [7:0] addr);
    if (index < 0 || index >= MACROS) begin
      unnamed_edges = unnamed_edges + 1;
      return;
    end
    edge_seen[index] = 1'b1;
    edge_ce[index] = ce;
    edge_we[index] = we;
    edge_addr[index] = addr;
  endfunction

endpackage
