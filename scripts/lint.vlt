`verilator_config

// Kit models
lint_off -file "*/sky130A/libs.ref/*"
