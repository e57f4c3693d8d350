`verilator_config

// RESET PROBES
public_flat_rd -module "clock_reset" -var "core_reset"
public_flat_rd -module "clock_reset" -var "rx_reset"
public_flat_rd -module "clock_reset" -var "tx_reset"
public_flat_rd -module "clock_reset" -var "reg_reset"

// IRQ_N is open drain, and a released pin reads 0 in a two-state model
public_flat_rd -module "ctrl_top" -var "irq_active"

// EVENT TIMING (scenarios_events.cpp)
// Launches, the first input error of a frame and the packet events, in core
// cycles of the sequencer's free-running count.
public_flat_rd -module "line_sequencer" -var "now"
public_flat_rd -module "line_sequencer" -var "frame_error"
public_flat_rd -module "line_sequencer" -var "launch_req"
public_flat_rd -module "line_sequencer" -var "launch_row"
public_flat_rd -module "line_sequencer" -var "launch_frame"
public_flat_rd -module "line_sequencer" -var "launch_valid"
public_flat_rd -module "frame_ingest" -var "header_event"
public_flat_rd -module "frame_ingest" -var "header_row"
public_flat_rd -module "frame_ingest" -var "header_frame"
// A header keeps its arrival time when it waits in the ingest for an apply.
public_flat_rd -module "frame_ingest" -var "header_time"
public_flat_rd -module "frame_ingest" -var "row_end_event"
// The receive activity divider, whose edges the loss watchdog counts.
public_flat_rd -module "rx_clock_monitor" -var "divider"
// The gearing start-up sequence, whose end releases the tx or rx reset.
public_flat_rd -module "gear_startup" -var "state"
public_flat_rd -module "gear_startup" -var "count"
// The register port decodes an address in the cycle after this pulse.
public_flat_rd -module "spi_slave" -var "address_event"
// The rx reset and the receive clock as the register block sees them, and the
// write decision of the register port.
public_flat_rd -module "ctrl_top" -var "rx_in_reset"
public_flat_rd -module "ctrl_top" -var "rx_clock_present_sync"
public_flat_rd -module "spi_slave" -var "data_event"
// Every receive lane trained, to time the retraining after RESET_N.
public_flat_rd -module "link_rx" -var "link_trained"
// The live INPUT_FRAMES count, whose increments restart the frame watchdog.
public_flat_rd -module "ctrl_top" -var "live_input_frames"

// SNAPSHOTS (scenarios_integrity.cpp)
// The cycle in which a frame's statistics arrive from the core (the target
// side of the statistics crossing, core_stats), and the host snapshot request
// that a CONTROL write sets.
public_flat_rd -module "hold_cross" -var "target_valid"
public_flat_rd -module "ctrl_top" -var "snapshot_request"

// TRANSMIT TEST MODE (scenarios_link_test_tx.cpp)
// LINK_TEST.TX_PRBS in the register block, where a timed write changes it,
// and where it and a launch request reach the transmitter's tx_sclk logic.
public_flat_rd -module "ctrl_top" -var "link_test_tx"
public_flat_rd -module "tx_framer" -var "test_request"
public_flat_rd -module "link_tx" -var "request"

// CONFIGURATION APPLY (commit soak)
// The core frame end, the idle start, the apply handshakes and grants and the
// moment a commit takes effect. The soak sets each frame's expected setting by
// the commit rule of doc/interface.rst from these times, checks them against
// the rule, and reports where each commit fell.
public_flat_rd -module "core_top" -var "row_done_event"
public_flat_rd -module "core_top" -var "row_done_row"
public_flat_rd -module "core_top" -var "header_event"
public_flat_rd -module "line_sequencer" -var "apply_request"
public_flat_rd -module "cfg_apply" -var "apply_handshake_request"
public_flat_rd -module "line_sequencer" -var "frame_open"
public_flat_rd -module "line_sequencer" -var "queue_head"
public_flat_rd -module "line_sequencer" -var "queue_tail"
public_flat_rd -module "ctrl_top" -var "apply_grant"
public_flat_rd -module "ctrl_top" -var "apply_new"
public_flat_rd -module "ctrl_top" -var "apply_outstanding"
public_flat_rd -module "ctrl_top" -var "copy_running"
public_flat_rd -module "ctrl_top" -var "commit_start_due"

// STAGING BACKDOOR (commit soak)
// The soak writes the bulk of the staging range table and position weights
// (banks 0 and 2) here, as host writes would, and only while no commit is
// pending. The commit copy, the apply and the committed banks stay real.
public_flat_rw -module "staging_memory" -var "memory"
