# Low-power revision: no hold check on a functional input between the two domains in shift mode.
# scan_en is 1 here by case analysis and selects every scan flop's scan input (SCD), so no flop
# captures its D input in this mode, and capture is not a mode of this block's sign-off. Between
# the two domains, whose test clocks are in phase and whose trees differ by about 0.85 ns of
# latency, these checks asked up to 2.4 ns of delay cells on the held AHB request into the core
# domain (the 143 MHz grade's worst setup path, u_ahb_bridge.hs_addr[15] to u_csr.stv_wdata[29]),
# whose functional hold the func mode declares false (an asynchronous crossing with a max-delay
# bound). The scan paths between the domains (chain 7 through its lockup latch, into SCD) and
# every setup check keep theirs.
set_false_path -hold -from [get_clocks hclk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
# the same for the core domain's functional inputs into the fabric domain (the held answer)
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "name == D"]
