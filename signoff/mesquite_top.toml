include = "signoff/mesquite_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/top/synth/synth.v"
def = "build/flow/top/final/6_final.def"
gds = "build/flow/top/final/mesquite_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mesquite_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesquite_top.shift.sdc"]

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

# Lockup latches where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of one tree's part of a chain for half a cycle, so that a later tree cannot take it early in shift"
