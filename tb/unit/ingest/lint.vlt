`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*lmc_fault_pkg.sv"
