include = "signoff/btr_port_eco2.limits.toml"
design = "designs/btr_port_eco2.json"

[files]
synth = "build/btr_port_eco2/1_synth.v"
odb = "build/btr_port_eco2/final.odb"
gds = "build/btr_port_eco2/final.gds"

# FROZEN LAYOUT
# Release 1.2 swaps one flop for its falling-edge twin of the same footprint, adds spare cells in free
# space and restitches two flops of the ring chain in metal, so pins, outline, the place of every release
# 1.1 cell and the clock tree stay as release 1.1 signed them off.
[frozen]
start = "build/btr_port_eco/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 releases the ring reset on the falling edge of clk_ring, so that a ring frame in the first ring cycle after rst_ring_n rises is taken, adds spare cells for later metal-only changes, and takes the falling-edge flop off scan_en with a spare tie cell, since it would take scan_en half a shift period after the edge from which its budget counts"
except = [
  # Spare flops, clock pins tied low with their other inputs, which the clock tree check counts as
  # added sinks. They sit on no clock net.
  "spare_*",
]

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
model = ["build/eco2/src/sim/macros/fakeregfile_32x46.v"]
lib = { slow = "build/sram_views/fakeregfile_32x46.lib", typical = "build/sram_views/fakeregfile_32x46.lib", fast = "build/sram_views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/sim/macros/fakeram7_256x32.v"]
lib = { slow = "build/sram_views/fakeram7_256x32.lib", typical = "build/sram_views/fakeram7_256x32.lib", fast = "build/sram_views/fakeram7_256x32.lib" }

# The partition is tested where it stands by the top's bench, which also builds the top's SRAMs.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco2/src/sim/macros/fakeregfile_128x64.v"]
lib = { slow = "build/sram_views/fakeregfile_128x64.lib", typical = "build/sram_views/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64.lib" }

# CROSSINGS
# The ring node's request and acknowledge are levels, each taken into the other domain by two flops.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_level_reg", "u_ring.request_level_reg"]
reason = "request and acknowledge levels of the ring node's handshake between clk_ring and clk_core"

# Shift mode leaves scan_en free, so its capture cycles take the reset pins through the same synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1_reg", "u_ring_reset_core.stage1_reg"]
modes = ["func", "shift"]
reason = "the ring reset is asynchronous at the pin and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset_ring.stage1_reg"]
modes = ["func", "shift"]
reason = "the core reset is asynchronous at the pin and is released through a synchronizer in each domain"

# The access words are held from the request until the acknowledge, and are read only behind the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address[*]_reg", "u_ring.access_write_reg", "u_ring.access_write_data[*]_reg"]
reason = "ring access held by the clk_ring side while its request is pending, taken by clk_core on the synchronized request"

# The read word is held from the core's answer until the next request, and is read only behind the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ring.read_hold[*]_reg"]
reason = "read word held by the clk_core side, taken by clk_ring on the synchronized acknowledge"
