// Macro fault switch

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

endpackage
