read_verilog rtl/*/*.v
synth_ecp5 -top mansard_top
