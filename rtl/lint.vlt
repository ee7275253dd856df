`verilator_config
lint_off -rule DECLFILENAME
lint_off -rule PINCONNECTEMPTY
