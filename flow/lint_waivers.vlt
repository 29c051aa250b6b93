`verilator_config
// synchronizer wrappers sample the other side's reset as data on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/wrap/*"
// the package carries sizes that only some units use
lint_off -rule UNUSEDPARAM -file "*rtl/core/fs_pkg.sv"
