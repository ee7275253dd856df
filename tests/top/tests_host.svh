// ARP, ICMP echo and result repeats at the top level, included in tb_top.

  function automatic bit choose_host(input string name);
    return 1'b0;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_host(input string name);
  /* verilator lint_on UNUSEDSIGNAL */
  endtask
