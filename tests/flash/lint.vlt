`verilator_config
// The register bus ignores address bits 1:0.
lint_off -rule UNUSEDSIGNAL -file "*rtl/flash/flash_unit.sv" -match "*'bus_addr'[1:0]*"
// The watchdog reset is synchronous in the counter and asynchronous in pulse_sync's output flop.
lint_off -rule SYNCASYNCNET -file "*rtl/flash/boot_watchdog.sv" -match "*rst25*"
// The flash model is event driven: blocking updates in edge processes, delays
// computed from its time parameters, and counters that start from a declaration value.
lint_off -rule BLKSEQ -file "*sim/qspi_flash.sv"
lint_off -rule PROCASSINIT -file "*sim/qspi_flash.sv"
lint_off -rule ZERODLY -file "*sim/qspi_flash.sv"
