`verilator_config
// Status outputs of the clock, PHY and link units that the register block does not read
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mansard_top.v"
// Every reset is asserted asynchronously and released in its own domain, so a unit may use it either way
lint_off -rule SYNCASYNCNET -file "*rtl/top/mansard_top.v"
