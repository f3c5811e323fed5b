// Find-first-set helpers shared by the slice's allocators and pickers

package find_first;

  function automatic logic [1:0] first_of_four(logic [3:0] value);
    logic [1:0] index;
    index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (value[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] first_of_eight(logic [7:0] value);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // eight groups of eight
  function automatic logic [5:0] first_of_64(logic [63:0] value);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_index;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |value[8 * g +: 8];
      group_index[g] = first_of_eight(value[8 * g +: 8]);
    end
    group = first_of_eight(group_any);
    return {group, group_index[group]};
  endfunction

endpackage
