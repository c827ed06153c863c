# Low-power revision: the layout's own addition to the shift mode (read by the flow beside
# constraints/capon_lp_shift.sdc; sign-off reads capon_lp_shift.sdc alone).
#
# In shift mode scan_en is 1 by case analysis and selects every scan flop's scan input (SCD), so no
# flop captures its functional D input in this mode. The sign-off timer reads the scan flops'
# conditional timing checks and leaves these hold checks out (the paths are unconstrained there);
# the layout's timer keeps them. Between the two domains, whose test clocks are in phase and whose
# trees differ by about 0.85 ns of latency, it padded every functional input from the other
# domain: in the 143 MHz grade 2.4 ns of delay cells on its worst setup path, the held AHB request
# u_ahb_bridge.hs_addr[15] into u_csr.stv_wdata[29], whose functional hold the func mode declares
# false (an asynchronous crossing with a max-delay bound). This takes the hold check of each
# edge-triggered register's D input out of the shift mode, as the sign-off timer has it. The scan
# paths (SCD, the lockup latch of chain 7) keep theirs.
set_false_path -hold -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
