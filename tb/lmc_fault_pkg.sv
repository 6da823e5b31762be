// Fault injection settings that the SRAM models read.
package lmc_fault_pkg;

  string stuck_scope = "";  // part of the instance path of the faulty macro
  int    stuck_bit   = 0;
  bit    stuck_value = 1'b0;

  function automatic bit scope_matches(string path);
    int width;
    width = stuck_scope.len();
    if (width == 0)
      return 1'b0;
    for (int start = 0; start + width <= path.len(); start++)
      if (path.substr(start, start + width - 1) == stuck_scope)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
