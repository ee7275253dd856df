// Sheet, frame and reset guards at the top level, included in tb_top.

  function automatic bit choose_guards(input string name);
    return 1'b0;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_guards(input string name);
  /* verilator lint_on UNUSEDSIGNAL */
  endtask
