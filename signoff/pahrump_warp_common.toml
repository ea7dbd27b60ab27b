# Entries shared by both revisions of Pahrump-warp

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan ports: the specification gives no budget, so they take half the tester period in shift,
# and the same share of the core period in func, where scan_out is unread.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# In shift the tester drives and strobes every functional port on its own clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan is stitched in the flow. Its ports stand in the RTL, with scan_out tied low there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.port_req_q"]
reason = "the register request, held high from the host's request until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_ack_q"]
reason = "the acknowledge, held high from the access until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_addr_q", "u_reg_bridge.hold_wdata_q", "u_reg_bridge.hold_write_q"]
reason = "address, data and direction are held from before the request rises until the acknowledge falls, and the core samples them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata_q"]
reason = "read data is loaded before the acknowledge rises and held until the request falls, and the register side samples it after the synchronized acknowledge"

# Resets
# Each reset asserts asynchronously and is released through its own domain's synchronizer. Each
# also reaches the other domain as data through a two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-side reset from outside, asynchronous to both clocks"

# Tied and unread AXI signals
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every burst is a 256-byte aligned INCR burst of 32 beats of 8 bytes, with fixed cache and protection attributes"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "the fill counts its 32 beats itself, and an error is any response with bit 1 set (SLVERR or DECERR)"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "a pixel is three 10-bit channels, and the top two bits of the stream word are zero"

# Power
[power]
workload = "test=workload"
