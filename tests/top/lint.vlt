`verilator_config
// Models and RTL are linted by their own targets, so only the testbench files are judged here.
lint_off -file "sim/*"
lint_off -file "rtl/*"
lint_off -rule INITIALDLY -file "sim/*"
lint_off -rule ZERODLY -file "sim/*"
// Testbench processes wait on time and events, so blocking assignments in them are intended.
lint_off -rule BLKSEQ -file "tests/top/*"
lint_off -rule PROCASSINIT -file "tests/top/*"
lint_off -rule ZERODLY -file "tests/top/*"
lint_off -rule DECLFILENAME -file "tests/top/*"
