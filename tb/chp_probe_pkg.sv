// what the bench's cell and macro models report to the bench
package chp_probe_pkg;

  // macro enables: the bench marks each clk edge at which no macro may be enabled (plan, section Memories)
  bit ce_must_be_low = 1'b0;
  longint ce_cycle = 0;
  longint ce_reset_edge = 0;
  int ce_faults = 0;
  int macros = 0;
  string macro_names[$];

  function automatic int add_macro(string name);
    macro_names.push_back(name);
    macros++;
    return macros - 1;
  endfunction

  // the instance's name is looked up only on a fault, since this runs at every edge of every macro
  function automatic void check_ce(int macro, logic ce_in);
    if (ce_must_be_low && ce_in !== 1'b0) begin
      ce_faults++;
      $error("%s: ce_in is high in cycle %0d, edge E%0d of a core reset", macro_names[macro], ce_cycle, ce_reset_edge);
    end
  endfunction

  // clock gates: instance name and rising edges of each gated clock
  string gate_names[$];
  longint gate_edges[$];

  function automatic int add_gate(string name);
    gate_names.push_back(name);
    gate_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

endpackage
