`verilator_config
// Primitive models are declarations only when SYNTHESIS is defined
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5_*_models.sv"
lint_off -rule UNDRIVEN -file "*sim/ecp5_*_models.sv"
lint_off -rule TIMESCALEMOD -file "*sim/ecp5_*_models.sv"
// rst_eth is also the asynchronous input of reset synchronizers
lint_off -rule SYNCASYNCNET -file "*rtl/jroi_top.sv" -match "*rst_eth*"
