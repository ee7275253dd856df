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
// The testbench starts its clocks from a declaration value, drives the resets
// that the RTL uses both ways, takes delays from time constants, and often
// looks at a few bits of a register read.
lint_off -rule PROCASSINIT -file "*tests/flash/tb_flash.sv"
lint_off -rule SYNCASYNCNET -file "*tests/flash/tb_flash.sv"
lint_off -rule ZERODLY -file "*tests/flash/tb_flash.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/flash/tb_flash.sv"
