`verilator_config

// tracing tb_top stops verilator 5.046 with an internal error in V3Localize,
// so only the design under test is dumped
tracing_off -file "tb/top/*"
tracing_off -file "tb/models/*"
