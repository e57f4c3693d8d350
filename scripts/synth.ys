read:
read_verilog rtl/*/*.v

synth:
synth_ecp5 -top mansard_top
