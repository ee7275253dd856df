`verilator_config
// The shared package serves every unit, so one unit leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/fg_pkg.sv"
// The primitive model keeps the vendor's module name, ports and parameters, and
// the ports and options that engine_mult ties off are not modelled.
lint_off -rule DECLFILENAME -file "*/mult18x18d_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*/mult18x18d_model.sv"
lint_off -rule UNUSEDPARAM -file "*/mult18x18d_model.sv"
