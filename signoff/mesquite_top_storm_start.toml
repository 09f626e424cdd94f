include = "signoff/mesquite_top.limits.toml"
design = "eco/storm_start/design.json"
patience = 4

# Release 1.1: the storm-start ECO on the routed top of release 1.0. The
# patched RTL and its bench are copies under build/eco/storm_start/src, and
# the netlist that equivalence compares is that RTL's own synthesis.
[files]
synth = "build/eco/storm_start/synth/synth.v"
def = "build/eco/storm_start/final/6_final.def"
gds = "build/eco/storm_start/final/mesquite_top.gds"

# The release's routed top is the start, and only the change may differ
[frozen]
start = "build/flow/top/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_reclaim.storm_started$_SDFFE_PP0P_", "u_registers.start_clear$_SDFF_PP0_",
  "u_registers.start_clear_seen[0]$_SDFF_PP0_", "u_registers.start_clear_seen[1]$_SDFF_PP0_",
  "u_registers.u_control.dst_value[5]$_SDFFE_PP0P_", "u_registers.u_control.dst_value[6]$_SDFFE_PP0P_",
  "u_registers.u_control.dst_value[7]$_SDFFE_PP0P_", "u_registers.u_control.held_value[5]$_SDFFE_PP0P_",
  "u_registers.u_control.held_value[6]$_SDFFE_PP0P_", "u_registers.u_control.held_value[7]$_SDFFE_PP0P_",
  "u_registers.u_control.src_value[5]$_SDFFE_PP0P_", "u_registers.u_control.src_value[6]$_SDFFE_PP0P_",
  "u_registers.u_control.src_value[7]$_SDFFE_PP0P_", "u_registers.u_reclaim_status.dst_value[43]$_SDFF_PP0_",
  "u_registers.u_reclaim_status.held_value[43]$_DFF_P_",
  "_053886_", "_053887_", "_053888_", "_053889_", "_053890_", "_053891_",
  "_053892_", "_053893_", "_053894_", "_053895_", "_053896_", "_053898_",
  "_053899_", "_053900_", "_053901_", "_053902_", "_053903_", "_053904_",
  "_053905_", "_053906_", "_053907_", "_053908_", "_053909_", "_053911_",
  "_068004_", "_068005_", "_068006_", "_068007_", "_068008_", "_068010_",
  "_068011_", "_068013_", "_068014_", "_068016_", "_068019_", "_070171_",
  "_070172_", "_070173_", "_070437_", "load_slew34776", "load_slew34777", "load_slew34784",
  "load_slew34793", "load_slew34794", "load_slew34809", "load_slew41722", "load_slew42385", "load_slew42386",
  "load_slew44008", "load_slew45457", "rebuffer16214", "rebuffer19068",
]
reason = "the change adds 15 registers, which join the tree as sinks on their neighbours' leaf nets, and removes the 52 gates of the old cones that drove nothing once their registers took the new cones"

# Targets of the change itself: no released cell moves or changes size; the
# cones bring 175 cells and repair may add hold buffers on their nets; the
# sweep removes the old cones' gates; and rerouting stays with the change's
# nets and the neighbours that the router moves (531 in the first run)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 600

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mesquite_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesquite_top.shift.sdc"]

# Partition power for the top's power and IR drop, from the partition's own
# whole run of run 016, since its timing views carry no power
[power.macro_mw]
mesquite_port = 5.81

# Memories and the hardened partition
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "mesquite_port"
lef = "build/flow/port/views/mesquite_port.lef"
gds = "build/flow/port/final/mesquite_port.gds"
lib = { slow = "build/flow/port/views/mesquite_port_slow.lib", typical = "build/flow/port/views/mesquite_port_typical.lib", fast = "build/flow/port/views/mesquite_port_fast.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.g_column[*].u_column_status.request", "u_registers.g_column[*].u_column_status.acknowledge", "u_registers.u_control.request", "u_registers.u_control.acknowledge", "u_registers.u_reclaim_status.request", "u_registers.u_reclaim_status.acknowledge"]
reason = "toggle request and acknowledge of the register crossings between the ring and the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.g_column[*].u_column_status.held_value", "u_registers.u_control.held_value", "u_registers.u_reclaim_status.held_value"]
reason = "register values held steady from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n", "u_core_ring_reset.stage1_n", "u_core_ring_reset.stage2_n", "u_ring_reset.stage1_n", "u_ring_reset.stage2_n"]
reason = "the top's resets are asserted asynchronously and released through two-flop reset synchronizers in each domain they reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n", "rst_port_n_*"]
to = ["u_port*.rst_core_n", "u_port*.rst_ring_n", "u_port*.rst_port_n"]
reason = "each partition releases the raw reset pins through reset synchronizers of its own in every domain, which the partition's own run checks"

# The valid byte count of a last cell, 1 to 32, is kept in five bits with 32 as 0
[[allow]]
what = "unread_input"
names = ["host_tx0_bytes[5]", "host_tx1_bytes[5]", "host_tx2_bytes[5]", "host_tx3_bytes[5]", "host_tx4_bytes[5]", "host_tx5_bytes[5]", "host_tx6_bytes[5]", "host_tx7_bytes[5]"]
reason = "a count of 32 has bits 4:0 at zero, which no other valid count has, so bit 5 carries nothing that the five low bits lack"

# Lockup latches where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of one tree's part of a chain for half a cycle, so that a later tree cannot take it early in shift"
