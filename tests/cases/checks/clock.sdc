create_clock -name core_clk -period 8.333 [get_pins u_pad_core_clk/p2c]
