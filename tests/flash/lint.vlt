`verilator_config
// The register bus ignores address bits 1:0.
lint_off -rule UNUSEDSIGNAL -file "*rtl/flash/flash_unit.sv" -match "*'bus_addr'[1:0]*"
// Both resets are asynchronous only where a flop drives a pin or a pulse
// output (the QSPI pins, pulse_sync's output flop) and synchronous elsewhere.
lint_off -rule SYNCASYNCNET -file "*rtl/flash/boot_watchdog.sv" -match "*rst25*"
lint_off -rule SYNCASYNCNET -file "*rtl/flash/flash_unit.sv" -match "*: 'rst'"
// The flash model is event driven: blocking updates in edge processes, delays
// computed from its time parameters, and counters that start from a declaration value.
lint_off -rule BLKSEQ -file "*sim/qspi_flash.sv"
lint_off -rule PROCASSINIT -file "*sim/qspi_flash.sv"
lint_off -rule ZERODLY -file "*sim/qspi_flash.sv"
