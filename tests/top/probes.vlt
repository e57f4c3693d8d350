`verilator_config

// RESET PROBES
public_flat_rd -module "clock_reset" -var "core_reset"
public_flat_rd -module "clock_reset" -var "rx_reset"
public_flat_rd -module "clock_reset" -var "tx_reset"
public_flat_rd -module "clock_reset" -var "reg_reset"

// IRQ_N is open drain, and a released pin reads 0 in a two-state model
public_flat_rd -module "ctrl_top" -var "irq_active"
