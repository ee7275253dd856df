`verilator_config
lint_off -rule DECLFILENAME
lint_off -rule PINCONNECTEMPTY
// The FIFO read side and the bridge logic share the sys_clk reset, asynchronous in the FIFO flush flags.
lint_off -rule SYNCASYNCNET -file "*rtl/eth/*"
