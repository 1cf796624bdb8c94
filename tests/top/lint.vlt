`verilator_config
// Models of the partition, the kit cells and the macros are not linted here
lint_off -file "*/tests/top/*"
lint_off -file "*/sg13g2_sram/*"
