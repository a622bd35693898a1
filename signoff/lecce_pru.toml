# Lecce-PRU sign-off
include = "signoff/lecce_pru.limits.toml"
design = "design.json"

# 45,000 cells and ten SRAMs in 4 mm2 take several times the default tool time
patience = 6

# Kit SRAM, used by every bank and by the record queue
# Its LEF is the flow's run-time copy, which gives every input pin a gate
# area, so that the antenna check counts the nets into the SRAMs. The kit's
# LEF has no antenna values.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Power activity comes from the sustained events of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Functional and scan shift constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Tester budgets in scan shift, a quarter of the 40 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional use, where scan_en holds them off the chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

# Drivers and loads at every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan is stitched after synthesis, so functional checks hold its controls at 0
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out to 0"

# Clock-domain crossings
# Every synchroniser is a sync_2ff. The record FIFO's pointers cross in Gray
# code, and the register port and bridge cross by toggles. Synthesis merges
# the top bit of each binary pointer with its Gray twin, so that bit is named
# by its binary register.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_toggle_q", "u_reg_bridge.u_link_reset.hold_q", "u_reg_bridge.u_link_reset.request_q",
    "u_reg_port.request_toggle_q", "u_reg_port.u_link_reset.hold_q", "u_reg_port.u_link_reset.request_q",
    "u_tb_receiver.read_gray_q", "u_tb_receiver.read_pointer_q[3]", "u_tb_receiver.write_gray_q", "u_tb_receiver.write_pointer_q[3]",
    "u_tb_receiver.u_core_link_reset.hold_q", "u_tb_receiver.u_core_link_reset.request_q",
    "u_tb_receiver.u_sample_link_reset.hold_q", "u_tb_receiver.u_sample_link_reset.request_q"]
reason = "register-port request and acknowledge toggles, record FIFO Gray pointers, and the hold handshakes that carry each reset into the peer domain, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_reg_n", "rst_core_n"]
reason = "each reset is asserted asynchronously and released by its domain's reset_sync after two edges"

[[crossing]]
scheme = "qualified"
from = ["u_tb_receiver.g_entry[*].entry_q"]
to = ["u_tb_receiver.record_data_q"]
reason = "FIFO entries are read only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write_q", "u_reg_port.held_wdata_q", "u_reg_port.held_addr_q"]
reason = "held by the register port while its request toggle stands, and taken by the bridge only after the toggle is synchronised"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data_q"]
to = ["u_reg_port.rp_rdata_q"]
reason = "held by the bridge until the acknowledge toggle is synchronised in the register domain"

# Scan lock-up latches, one at each change of clock domain along a chain
[[allow]]
what = "latch"
names = ["scan_lockup_chain*"]
reason = "sky130_fd_sc_hd__dlxtn_1 lock-up latches, clocked by the launching domain, let a chain cross domains in shift mode"

# Synthesised netlist, final routed database and stream
[files]
synth = "build/synth/lecce_pru.v"
odb = "build/final/6_final.odb"
gds = "build/final/lecce_pru.gds"
