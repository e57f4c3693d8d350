`verilator_config
// Status outputs of the clock, PHY and link units that the register block does not read
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mansard_top.v"
// Every reset is asserted asynchronously and released in its own domain, so a unit may use it either way
lint_off -rule SYNCASYNCNET -file "*rtl/top/mansard_top.v"
// The row's pixel count is compared in the ingest, and the unit testbench reads the count itself
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/core_top.v" -match "*header_count*"
