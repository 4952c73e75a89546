include = "signoff/btr_port.limits.toml"
design = "designs/btr_port.json"

[files]
synth = "build/btr_port/1_synth.v"
odb = "build/btr_port/final.odb"
gds = "build/btr_port/final.gds"

# PORT BUDGETS
# Every partition port is registered on both sides of the boundary, and the register-to-register
# path is split evenly between the partition and the top, as the plan derives under Timing budgets.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/btr_port_func.sdc", "constraints/btr_port_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btr_port_shift.sdc", "constraints/btr_port_drive.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis, and the RTL ties the scan outputs low"

# MACROS
# The SRAMs are read from copies of the kit's views without internal power, because power.macro_mw
# gives each one's whole load.
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]
lib = { slow = "build/sram_views/fakeregfile_32x46.lib", typical = "build/sram_views/fakeregfile_32x46.lib", fast = "build/sram_views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]
lib = { slow = "build/sram_views/fakeram7_256x32.lib", typical = "build/sram_views/fakeram7_256x32.lib", fast = "build/sram_views/fakeram7_256x32.lib" }

# The partition is tested where it stands by the top's bench, which also builds the top's SRAMs.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]
lib = { slow = "build/sram_views/fakeregfile_128x64.lib", typical = "build/sram_views/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64.lib" }
