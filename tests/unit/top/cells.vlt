`verilator_config
// The kit's cell models are read for the clock gate only and are not ours to lint.
lint_off -file "*asap7sc7p5t_*"
