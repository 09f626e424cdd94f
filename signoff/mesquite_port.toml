include = "signoff/mesquite_port.limits.toml"
design = "designs/mesquite_port.json"

[files]
synth = "build/flow/port/synth/synth.v"
def = "build/flow/port/final/6_final.def"
gds = "build/flow/port/final/mesquite_port.gds"

# Memories of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mesquite_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesquite_port.shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded pointers of the receive and transmit crossing FIFOs, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_registers.u_core_status.request", "u_port_registers.u_core_status.acknowledge", "u_port_registers.u_port_status.request", "u_port_registers.u_port_status.acknowledge", "u_port_registers.u_threshold.request", "u_port_registers.u_threshold.acknowledge"]
reason = "toggle request and acknowledge of the register crossings between the ring and the core and port domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_pause_timers.g_timer[*].active"]
reason = "pause state of each priority, a level that holds for at least one pause quantum"

[[crossing]]
scheme = "synchroniser"
from = ["tx_sent_gray"]
reason = "Gray-coded count of the packets ended on the MAC, one bit changing per packet, for the staging buffer's limit of four packets ahead of the MAC"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_port_n"]
to = ["u_port_level_core.stage1", "u_core_level_port.stage1"]
reason = "each side's reset as a level in the other domain, through a two-stage synchronizer without an asynchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].value", "u_tx_fifo.g_entry[*].value"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_port_registers.u_core_status.held_value", "u_port_registers.u_port_status.held_value", "u_port_registers.u_threshold.held_value"]
reason = "register values held steady from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_port_n", "rst_ring_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain that it resets"

# Lockup latches where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of one tree's part of a chain for half a cycle, so that a later tree cannot take it early in shift"

# Top-side pins, registered at the pin on both sides, half the core period each
[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hrx_*"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wd_*"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MAC side, as at the top
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every pin in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test pins in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
