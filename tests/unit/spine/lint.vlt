`verilator_config
// The kit's clock gate model holds its enable in a latch
lint_off -rule LATCH -file "*/sim/cells/*"
// The partition and the engine are linted by their own tests
lint_off -file "*/rtl/corrector/*"
lint_off -file "*/rtl/engine/*"
