`verilator_config
// The shared package serves every unit, so one unit leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/fg_pkg.sv"
// The models keep their queues in blocking variables of one clocked process, the
// stimulus drives the DUT with nonblocking assignments from initial blocks to
// avoid races at the clock edge, and counters start at their declaration.
lint_off -rule BLKSEQ -file "*tests/sched/*.sv"
lint_off -rule INITIALDLY -file "*tests/sched/*.sv"
lint_off -rule PROCASSINIT -file "*tests/sched/*.sv"
// The models read only the fields of the shared records that they need.
lint_off -rule UNUSEDSIGNAL -file "*tests/sched/*.sv"
// The multiplier primitive model keeps the vendor's module name, parameters and
// ports, most of which the scheduler does not use.
lint_off -rule DECLFILENAME -file "*/mult18x18d_model.sv"
lint_off -rule UNUSEDPARAM -file "*/mult18x18d_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*/mult18x18d_model.sv"
// The sequencer's trigger count takes the reset asynchronously and the rest of
// it synchronously. In the image the net comes from a reset synchronizer, where
// the project's own lint waiver covers it.
lint_off -rule SYNCASYNCNET -file "*sheet_sequencer.sv"
