include = "signoff/btr_top_eco.limits.toml"
design = "designs/btr_top_eco.json"

[vars]
views = "build/btr_port_eco"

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
name = "fakeregfile_128x64"
model = ["build/eco/src/sim/macros/fakeregfile_128x64.v"]
lib = { slow = "build/sram_views/fakeregfile_128x64.lib", typical = "build/sram_views/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/sim/macros/fakeregfile_32x46.v"]
lib = { slow = "build/sram_views/fakeregfile_32x46.lib", typical = "build/sram_views/fakeregfile_32x46.lib", fast = "build/sram_views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/sim/macros/fakeram7_256x32.v"]
lib = { slow = "build/sram_views/fakeram7_256x32.lib", typical = "build/sram_views/fakeram7_256x32.lib", fast = "build/sram_views/fakeram7_256x32.lib" }

# The partition is hardened once and placed four times. Its views are written from its own layout,
# each timing view in a session with only its corner loaded.
[[macro]]
name = "btr_port"
lef = "$views/btr_port.lef"
gds = "build/btr_port_eco/final.gds"
lib = { slow = "$views/btr_port_slow.lib", typical = "$views/btr_port_typical.lib", fast = "$views/btr_port_fast.lib" }

# CROSSINGS
# Each handshake and toggle between two clocks is taken into the other domain by two flops.
[[crossing]]
scheme = "synchroniser"
from = ["u_lists.drop_ack_reg", "u_lists.drop_request_reg", "u_lists.frame_toggle_reg", "u_lists.list_bank_reg", "u_reports.ack_level_reg", "u_reports.request_level_reg", "u_ring.ack_level_reg", "u_ring.request_level_reg"]
reason = "list bank select, frame toggle and drop handshake between clk_mac and clk_core; report request and acknowledge levels; the ring node's request and acknowledge between clk_ring and clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_mac_n"]
to = ["u_mac_reset.stage1_reg", "u_mac_reset_core.stage1_reg"]
modes = ["func"]
reason = "the MAC reset is asynchronous at the pin and is released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset_mac.stage1_reg", "u_core_reset_ring.stage1_reg"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1_reg", "u_ring_reset_core.stage1_reg"]
modes = ["func"]
reason = "the ring reset is asynchronous at the pin and is released through a synchronizer in each domain"

# The partitions take both resets raw and synchronize them inside, where their own sign-off checks the chains.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_ring_n"]
modes = ["func"]
reason = "each partition synchronizes its reset pins in each of its domains, as its own crossing check shows"

# Held words, each taken only behind a synchronized request, acknowledge or toggle from its own side.
[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address[*]_reg", "u_ring.access_write_reg", "u_ring.access_write_data[*]_reg", "u_ring.read_hold[*]_reg"]
reason = "the top's ring node holds its access words from request to acknowledge and its read word from answer to the next request"

[[crossing]]
scheme = "qualified"
from = ["u_reports.answer_empty_reg", "u_reports.answer_data[*]_reg"]
reason = "the report answer is held by clk_core until clk_mac has taken it behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lists.frame_accept_reg", "u_lists.frame_reject_reg"]
reason = "the swap decision is held by clk_core and taken by clk_mac behind the synchronized frame toggle"
