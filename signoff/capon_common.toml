# covariance, lanes 0 to 3, real and imaginary
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# factor ping-pong pair
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# steering vectors
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# hresetn is released synchronously to hclk by the AHB system, so it takes the AHB-Lite budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 11.0]

# the flow platform's Liberty of the single-port SRAMs gives A_DOUT a max_capacitance of "6.4e-14" pF,
# a unit slip for the kit's own 0.064 pF, which no load meets
[[timing.macro_pin]]
name = ["u_chol_unit.memory*.u_sram.u_macro/A_DOUT*", "u_steer_mem.g_mem*.u_sram.u_macro/A_DOUT*"]
reason = "the platform's single-port SRAM Liberty states A_DOUT max_capacitance as 6.4e-14 pF where the kit's view has 0.064 pF; the pins are held to the SDC's limits instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only ahb_htrans[1] (a transfer or not) is read"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch (sg13g2_dllrq_1) where chain 7 passes from the fabric flops to the core flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer, and the tester holds rst_n high for the whole shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.hs_req", "u_csr.hs_ack", "u_csr.core_alive", "u_csr.irq_src"]
reason = "four-phase handshake request and acknowledge, core-alive flag and interrupt source, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hs_addr", "u_ahb_bridge.hs_write", "u_ahb_bridge.hs_wdata", "u_csr.hs_rdata", "u_csr.hs_err"]
reason = "held request and answer words, loaded only while the handshake is idle and read only behind the synchronized request or acknowledge"

[decks]
extra_rules = false
