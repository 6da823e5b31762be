`verilator_config
lint_off -rule LATCH -file "*lmc_cell_models.v"
lint_off -rule DECLFILENAME -file "*lmc_cell_models.v"
lint_off -rule UNUSEDSIGNAL -file "*lmc_fault_pkg.sv"
