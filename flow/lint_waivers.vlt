`verilator_config
// synchronizer wrappers sample the other side's reset as data on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/wrap/*"
// the package carries sizes that only some units use
lint_off -rule UNUSEDPARAM -file "*rtl/core/fs_pkg.sv"
// simulation models of the fpga cells follow the cells' own port widths
lint_off -file "*tb/sim/*"
// outputs left open on purpose
lint_off -rule PINCONNECTEMPTY
// declarations of the fpga cells have no body
lint_off -file "*ecp5_blackboxes.sv"
