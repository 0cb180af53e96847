`verilator_config
// The package also carries sizes for the spine
lint_off -rule UNUSEDPARAM -file "*/greenfinch_pkg.sv"
// Kit clock gate model
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"
