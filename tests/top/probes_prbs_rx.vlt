`verilator_config

// RECEIVE TEST MODE (scenarios_link_test_rx.cpp)
// Each lane's checker output, the lane report crossings on both sides and
// the rx_sclk of the receive link, to count the checked nibbles per cycle.
public_flat_rd -module "prbs_check" -var "locked"
public_flat_rd -module "prbs_check" -var "errors"
public_flat_rd -module "hold_cross" -var "request"
public_flat_rd -module "hold_cross" -var "target_data"
public_flat_rd -module "link_rx" -var "rx_clk"
