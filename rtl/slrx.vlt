`verilator_config

// shared packages hold constants and helpers that no single unit uses in full
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/slrx_pkg.sv"
