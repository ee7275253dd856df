// Curvature term at the top level, included in tb_top.

  function automatic bit choose_curved(input string name);
    return 1'b0;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_curved(input string name);
  /* verilator lint_on UNUSEDSIGNAL */
  endtask
