include = "signoff/qee_top.limits.toml"
design = "design.json"
# four slices as macros and about 150,000 cells when read flat
patience = 3

[files]
synth = "build/qee_top/synth.v"
odb = "build/qee_top/6_final.odb"
gds = "build/qee_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/qee_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/qee_top.sdc"]
vars = { sdc_mode = "shift" }

# macros
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/qee_top/views/fakeram_256x128.lib", typical = "build/qee_top/views/fakeram_256x128.lib", fast = "build/qee_top/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/qee_top/views/fakeram_256x64.lib", typical = "build/qee_top/views/fakeram_256x64.lib", fast = "build/qee_top/views/fakeram_256x64.lib" }

[[macro]]
name = "qee_slice"
lef = "build/qee_slice/abstract/qee_slice.lef"
gds = "build/qee_slice/6_final.gds"
lib = { slow = "build/qee_slice/abstract/qee_slice_ss.lib", typical = "build/qee_slice/abstract/qee_slice_tt.lib", fast = "build/qee_slice/abstract/qee_slice_ff.lib" }
model = [
    "rtl/qee_slice.v",
    "rtl/qee_slice_cfg.v",
    "rtl/qee_slice_events.v",
    "rtl/qee_bank.v",
    "rtl/qee_bank_queue.v",
    "rtl/qee_write_buffer.v",
    "rtl/qee_saturating_add.v",
    "rtl/qee_sram_256x128.v",
    "rtl/qee_clock_gate.v",
]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# The descriptor format leaves these bits ignored.
[[allow]]
what = "unread_input"
names = ["desc_data[14]", "desc_data[15]", "desc_data[30]", "desc_data[31]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 15:14, 31:30 and 63:49, which the descriptor format leaves ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift each reset pin reaches its flops directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_ring_reset.stage2"]
reason = "each synchronized reset enters the other domain through a two-stage synchronizer (u_core_reset_to_ring, u_ring_reset_to_core)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_config.response_toggle", "u_config.core_ready"]
reason = "request and response toggles of the ring handshake and the core's ready status, each through a qee_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_data", "u_ring_node.request_opcode", "u_ring_node.request_address"]
reason = "held request, loaded into the core only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_data", "u_config.response_status"]
reason = "held response, loaded into the ring node only after the synchronized response toggle changes"

# power
# Each rail has a bump every 50 um, VDD at (25 + 50i, 25 + 50j) um and VSS at
# (50 + 50i, 50 + 50j) um, and each bump feeds the two M9 straps of its rail
# under its 16 um pad. The sources are three points on each of those straps,
# at the pad's centre and 7 um either side, for every pad that lies wholly on
# the die of 310.5 x 496.8 um. The power grid stage writes the list for the
# die that it built into bump_sources.toml in the level's build folder, which
# replaces the list below when the slice's outline moves, and the floorplan
# check holds each point here to a strap of its rail.
# The fakeram views here carry the kit's timing with zero energy and leakage,
# so that macro_mw is each macro's whole full-load power, 3 mW for a 256x128
# and 1.5 mW for a 256x64, however the workload drives it.
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5 }

[power.sources]
VDD = [
    ["M9", 18.08, 18.0], ["M9", 18.08, 25.0], ["M9", 18.08, 32.0], ["M9", 26.08, 18.0], ["M9", 26.08, 25.0], ["M9", 26.08, 32.0],
    ["M9", 74.08, 18.0], ["M9", 74.08, 25.0], ["M9", 74.08, 32.0], ["M9", 82.08, 18.0], ["M9", 82.08, 25.0], ["M9", 82.08, 32.0],
    ["M9", 122.08, 18.0], ["M9", 122.08, 25.0], ["M9", 122.08, 32.0], ["M9", 130.08, 18.0], ["M9", 130.08, 25.0], ["M9", 130.08, 32.0],
    ["M9", 170.08, 18.0], ["M9", 170.08, 25.0], ["M9", 170.08, 32.0], ["M9", 178.08, 18.0], ["M9", 178.08, 25.0], ["M9", 178.08, 32.0],
    ["M9", 218.08, 18.0], ["M9", 218.08, 25.0], ["M9", 218.08, 32.0], ["M9", 226.08, 18.0], ["M9", 226.08, 25.0], ["M9", 226.08, 32.0],
    ["M9", 274.08, 18.0], ["M9", 274.08, 25.0], ["M9", 274.08, 32.0], ["M9", 282.08, 18.0], ["M9", 282.08, 25.0], ["M9", 282.08, 32.0],
    ["M9", 18.08, 68.0], ["M9", 18.08, 75.0], ["M9", 18.08, 82.0], ["M9", 26.08, 68.0], ["M9", 26.08, 75.0], ["M9", 26.08, 82.0],
    ["M9", 74.08, 68.0], ["M9", 74.08, 75.0], ["M9", 74.08, 82.0], ["M9", 82.08, 68.0], ["M9", 82.08, 75.0], ["M9", 82.08, 82.0],
    ["M9", 122.08, 68.0], ["M9", 122.08, 75.0], ["M9", 122.08, 82.0], ["M9", 130.08, 68.0], ["M9", 130.08, 75.0], ["M9", 130.08, 82.0],
    ["M9", 170.08, 68.0], ["M9", 170.08, 75.0], ["M9", 170.08, 82.0], ["M9", 178.08, 68.0], ["M9", 178.08, 75.0], ["M9", 178.08, 82.0],
    ["M9", 218.08, 68.0], ["M9", 218.08, 75.0], ["M9", 218.08, 82.0], ["M9", 226.08, 68.0], ["M9", 226.08, 75.0], ["M9", 226.08, 82.0],
    ["M9", 274.08, 68.0], ["M9", 274.08, 75.0], ["M9", 274.08, 82.0], ["M9", 282.08, 68.0], ["M9", 282.08, 75.0], ["M9", 282.08, 82.0],
    ["M9", 18.08, 118.0], ["M9", 18.08, 125.0], ["M9", 18.08, 132.0], ["M9", 26.08, 118.0], ["M9", 26.08, 125.0], ["M9", 26.08, 132.0],
    ["M9", 74.08, 118.0], ["M9", 74.08, 125.0], ["M9", 74.08, 132.0], ["M9", 82.08, 118.0], ["M9", 82.08, 125.0], ["M9", 82.08, 132.0],
    ["M9", 122.08, 118.0], ["M9", 122.08, 125.0], ["M9", 122.08, 132.0], ["M9", 130.08, 118.0], ["M9", 130.08, 125.0], ["M9", 130.08, 132.0],
    ["M9", 170.08, 118.0], ["M9", 170.08, 125.0], ["M9", 170.08, 132.0], ["M9", 178.08, 118.0], ["M9", 178.08, 125.0], ["M9", 178.08, 132.0],
    ["M9", 218.08, 118.0], ["M9", 218.08, 125.0], ["M9", 218.08, 132.0], ["M9", 226.08, 118.0], ["M9", 226.08, 125.0], ["M9", 226.08, 132.0],
    ["M9", 274.08, 118.0], ["M9", 274.08, 125.0], ["M9", 274.08, 132.0], ["M9", 282.08, 118.0], ["M9", 282.08, 125.0], ["M9", 282.08, 132.0],
    ["M9", 18.08, 168.0], ["M9", 18.08, 175.0], ["M9", 18.08, 182.0], ["M9", 26.08, 168.0], ["M9", 26.08, 175.0], ["M9", 26.08, 182.0],
    ["M9", 74.08, 168.0], ["M9", 74.08, 175.0], ["M9", 74.08, 182.0], ["M9", 82.08, 168.0], ["M9", 82.08, 175.0], ["M9", 82.08, 182.0],
    ["M9", 122.08, 168.0], ["M9", 122.08, 175.0], ["M9", 122.08, 182.0], ["M9", 130.08, 168.0], ["M9", 130.08, 175.0], ["M9", 130.08, 182.0],
    ["M9", 170.08, 168.0], ["M9", 170.08, 175.0], ["M9", 170.08, 182.0], ["M9", 178.08, 168.0], ["M9", 178.08, 175.0], ["M9", 178.08, 182.0],
    ["M9", 218.08, 168.0], ["M9", 218.08, 175.0], ["M9", 218.08, 182.0], ["M9", 226.08, 168.0], ["M9", 226.08, 175.0], ["M9", 226.08, 182.0],
    ["M9", 274.08, 168.0], ["M9", 274.08, 175.0], ["M9", 274.08, 182.0], ["M9", 282.08, 168.0], ["M9", 282.08, 175.0], ["M9", 282.08, 182.0],
    ["M9", 18.08, 218.0], ["M9", 18.08, 225.0], ["M9", 18.08, 232.0], ["M9", 26.08, 218.0], ["M9", 26.08, 225.0], ["M9", 26.08, 232.0],
    ["M9", 74.08, 218.0], ["M9", 74.08, 225.0], ["M9", 74.08, 232.0], ["M9", 82.08, 218.0], ["M9", 82.08, 225.0], ["M9", 82.08, 232.0],
    ["M9", 122.08, 218.0], ["M9", 122.08, 225.0], ["M9", 122.08, 232.0], ["M9", 130.08, 218.0], ["M9", 130.08, 225.0], ["M9", 130.08, 232.0],
    ["M9", 170.08, 218.0], ["M9", 170.08, 225.0], ["M9", 170.08, 232.0], ["M9", 178.08, 218.0], ["M9", 178.08, 225.0], ["M9", 178.08, 232.0],
    ["M9", 218.08, 218.0], ["M9", 218.08, 225.0], ["M9", 218.08, 232.0], ["M9", 226.08, 218.0], ["M9", 226.08, 225.0], ["M9", 226.08, 232.0],
    ["M9", 274.08, 218.0], ["M9", 274.08, 225.0], ["M9", 274.08, 232.0], ["M9", 282.08, 218.0], ["M9", 282.08, 225.0], ["M9", 282.08, 232.0],
    ["M9", 18.08, 268.0], ["M9", 18.08, 275.0], ["M9", 18.08, 282.0], ["M9", 26.08, 268.0], ["M9", 26.08, 275.0], ["M9", 26.08, 282.0],
    ["M9", 74.08, 268.0], ["M9", 74.08, 275.0], ["M9", 74.08, 282.0], ["M9", 82.08, 268.0], ["M9", 82.08, 275.0], ["M9", 82.08, 282.0],
    ["M9", 122.08, 268.0], ["M9", 122.08, 275.0], ["M9", 122.08, 282.0], ["M9", 130.08, 268.0], ["M9", 130.08, 275.0], ["M9", 130.08, 282.0],
    ["M9", 170.08, 268.0], ["M9", 170.08, 275.0], ["M9", 170.08, 282.0], ["M9", 178.08, 268.0], ["M9", 178.08, 275.0], ["M9", 178.08, 282.0],
    ["M9", 218.08, 268.0], ["M9", 218.08, 275.0], ["M9", 218.08, 282.0], ["M9", 226.08, 268.0], ["M9", 226.08, 275.0], ["M9", 226.08, 282.0],
    ["M9", 274.08, 268.0], ["M9", 274.08, 275.0], ["M9", 274.08, 282.0], ["M9", 282.08, 268.0], ["M9", 282.08, 275.0], ["M9", 282.08, 282.0],
    ["M9", 18.08, 318.0], ["M9", 18.08, 325.0], ["M9", 18.08, 332.0], ["M9", 26.08, 318.0], ["M9", 26.08, 325.0], ["M9", 26.08, 332.0],
    ["M9", 74.08, 318.0], ["M9", 74.08, 325.0], ["M9", 74.08, 332.0], ["M9", 82.08, 318.0], ["M9", 82.08, 325.0], ["M9", 82.08, 332.0],
    ["M9", 122.08, 318.0], ["M9", 122.08, 325.0], ["M9", 122.08, 332.0], ["M9", 130.08, 318.0], ["M9", 130.08, 325.0], ["M9", 130.08, 332.0],
    ["M9", 170.08, 318.0], ["M9", 170.08, 325.0], ["M9", 170.08, 332.0], ["M9", 178.08, 318.0], ["M9", 178.08, 325.0], ["M9", 178.08, 332.0],
    ["M9", 218.08, 318.0], ["M9", 218.08, 325.0], ["M9", 218.08, 332.0], ["M9", 226.08, 318.0], ["M9", 226.08, 325.0], ["M9", 226.08, 332.0],
    ["M9", 274.08, 318.0], ["M9", 274.08, 325.0], ["M9", 274.08, 332.0], ["M9", 282.08, 318.0], ["M9", 282.08, 325.0], ["M9", 282.08, 332.0],
    ["M9", 18.08, 368.0], ["M9", 18.08, 375.0], ["M9", 18.08, 382.0], ["M9", 26.08, 368.0], ["M9", 26.08, 375.0], ["M9", 26.08, 382.0],
    ["M9", 74.08, 368.0], ["M9", 74.08, 375.0], ["M9", 74.08, 382.0], ["M9", 82.08, 368.0], ["M9", 82.08, 375.0], ["M9", 82.08, 382.0],
    ["M9", 122.08, 368.0], ["M9", 122.08, 375.0], ["M9", 122.08, 382.0], ["M9", 130.08, 368.0], ["M9", 130.08, 375.0], ["M9", 130.08, 382.0],
    ["M9", 170.08, 368.0], ["M9", 170.08, 375.0], ["M9", 170.08, 382.0], ["M9", 178.08, 368.0], ["M9", 178.08, 375.0], ["M9", 178.08, 382.0],
    ["M9", 218.08, 368.0], ["M9", 218.08, 375.0], ["M9", 218.08, 382.0], ["M9", 226.08, 368.0], ["M9", 226.08, 375.0], ["M9", 226.08, 382.0],
    ["M9", 274.08, 368.0], ["M9", 274.08, 375.0], ["M9", 274.08, 382.0], ["M9", 282.08, 368.0], ["M9", 282.08, 375.0], ["M9", 282.08, 382.0],
    ["M9", 18.08, 418.0], ["M9", 18.08, 425.0], ["M9", 18.08, 432.0], ["M9", 26.08, 418.0], ["M9", 26.08, 425.0], ["M9", 26.08, 432.0],
    ["M9", 74.08, 418.0], ["M9", 74.08, 425.0], ["M9", 74.08, 432.0], ["M9", 82.08, 418.0], ["M9", 82.08, 425.0], ["M9", 82.08, 432.0],
    ["M9", 122.08, 418.0], ["M9", 122.08, 425.0], ["M9", 122.08, 432.0], ["M9", 130.08, 418.0], ["M9", 130.08, 425.0], ["M9", 130.08, 432.0],
    ["M9", 170.08, 418.0], ["M9", 170.08, 425.0], ["M9", 170.08, 432.0], ["M9", 178.08, 418.0], ["M9", 178.08, 425.0], ["M9", 178.08, 432.0],
    ["M9", 218.08, 418.0], ["M9", 218.08, 425.0], ["M9", 218.08, 432.0], ["M9", 226.08, 418.0], ["M9", 226.08, 425.0], ["M9", 226.08, 432.0],
    ["M9", 274.08, 418.0], ["M9", 274.08, 425.0], ["M9", 274.08, 432.0], ["M9", 282.08, 418.0], ["M9", 282.08, 425.0], ["M9", 282.08, 432.0],
    ["M9", 18.08, 468.0], ["M9", 18.08, 475.0], ["M9", 18.08, 482.0], ["M9", 26.08, 468.0], ["M9", 26.08, 475.0], ["M9", 26.08, 482.0],
    ["M9", 74.08, 468.0], ["M9", 74.08, 475.0], ["M9", 74.08, 482.0], ["M9", 82.08, 468.0], ["M9", 82.08, 475.0], ["M9", 82.08, 482.0],
    ["M9", 122.08, 468.0], ["M9", 122.08, 475.0], ["M9", 122.08, 482.0], ["M9", 130.08, 468.0], ["M9", 130.08, 475.0], ["M9", 130.08, 482.0],
    ["M9", 170.08, 468.0], ["M9", 170.08, 475.0], ["M9", 170.08, 482.0], ["M9", 178.08, 468.0], ["M9", 178.08, 475.0], ["M9", 178.08, 482.0],
    ["M9", 218.08, 468.0], ["M9", 218.08, 475.0], ["M9", 218.08, 482.0], ["M9", 226.08, 468.0], ["M9", 226.08, 475.0], ["M9", 226.08, 482.0],
    ["M9", 274.08, 468.0], ["M9", 274.08, 475.0], ["M9", 274.08, 482.0], ["M9", 282.08, 468.0], ["M9", 282.08, 475.0], ["M9", 282.08, 482.0],
]
VSS = [
    ["M9", 46.08, 43.0], ["M9", 46.08, 50.0], ["M9", 46.08, 57.0], ["M9", 54.08, 43.0], ["M9", 54.08, 50.0], ["M9", 54.08, 57.0],
    ["M9", 94.08, 43.0], ["M9", 94.08, 50.0], ["M9", 94.08, 57.0], ["M9", 102.08, 43.0], ["M9", 102.08, 50.0], ["M9", 102.08, 57.0],
    ["M9", 150.08, 43.0], ["M9", 150.08, 50.0], ["M9", 150.08, 57.0],
    ["M9", 198.08, 43.0], ["M9", 198.08, 50.0], ["M9", 198.08, 57.0], ["M9", 206.08, 43.0], ["M9", 206.08, 50.0], ["M9", 206.08, 57.0],
    ["M9", 246.08, 43.0], ["M9", 246.08, 50.0], ["M9", 246.08, 57.0], ["M9", 254.08, 43.0], ["M9", 254.08, 50.0], ["M9", 254.08, 57.0],
    ["M9", 294.08, 43.0], ["M9", 294.08, 50.0], ["M9", 294.08, 57.0], ["M9", 302.08, 43.0], ["M9", 302.08, 50.0], ["M9", 302.08, 57.0],
    ["M9", 46.08, 93.0], ["M9", 46.08, 100.0], ["M9", 46.08, 107.0], ["M9", 54.08, 93.0], ["M9", 54.08, 100.0], ["M9", 54.08, 107.0],
    ["M9", 94.08, 93.0], ["M9", 94.08, 100.0], ["M9", 94.08, 107.0], ["M9", 102.08, 93.0], ["M9", 102.08, 100.0], ["M9", 102.08, 107.0],
    ["M9", 150.08, 93.0], ["M9", 150.08, 100.0], ["M9", 150.08, 107.0],
    ["M9", 198.08, 93.0], ["M9", 198.08, 100.0], ["M9", 198.08, 107.0], ["M9", 206.08, 93.0], ["M9", 206.08, 100.0], ["M9", 206.08, 107.0],
    ["M9", 246.08, 93.0], ["M9", 246.08, 100.0], ["M9", 246.08, 107.0], ["M9", 254.08, 93.0], ["M9", 254.08, 100.0], ["M9", 254.08, 107.0],
    ["M9", 294.08, 93.0], ["M9", 294.08, 100.0], ["M9", 294.08, 107.0], ["M9", 302.08, 93.0], ["M9", 302.08, 100.0], ["M9", 302.08, 107.0],
    ["M9", 46.08, 143.0], ["M9", 46.08, 150.0], ["M9", 46.08, 157.0], ["M9", 54.08, 143.0], ["M9", 54.08, 150.0], ["M9", 54.08, 157.0],
    ["M9", 94.08, 143.0], ["M9", 94.08, 150.0], ["M9", 94.08, 157.0], ["M9", 102.08, 143.0], ["M9", 102.08, 150.0], ["M9", 102.08, 157.0],
    ["M9", 150.08, 143.0], ["M9", 150.08, 150.0], ["M9", 150.08, 157.0],
    ["M9", 198.08, 143.0], ["M9", 198.08, 150.0], ["M9", 198.08, 157.0], ["M9", 206.08, 143.0], ["M9", 206.08, 150.0], ["M9", 206.08, 157.0],
    ["M9", 246.08, 143.0], ["M9", 246.08, 150.0], ["M9", 246.08, 157.0], ["M9", 254.08, 143.0], ["M9", 254.08, 150.0], ["M9", 254.08, 157.0],
    ["M9", 294.08, 143.0], ["M9", 294.08, 150.0], ["M9", 294.08, 157.0], ["M9", 302.08, 143.0], ["M9", 302.08, 150.0], ["M9", 302.08, 157.0],
    ["M9", 46.08, 193.0], ["M9", 46.08, 200.0], ["M9", 46.08, 207.0], ["M9", 54.08, 193.0], ["M9", 54.08, 200.0], ["M9", 54.08, 207.0],
    ["M9", 94.08, 193.0], ["M9", 94.08, 200.0], ["M9", 94.08, 207.0], ["M9", 102.08, 193.0], ["M9", 102.08, 200.0], ["M9", 102.08, 207.0],
    ["M9", 150.08, 193.0], ["M9", 150.08, 200.0], ["M9", 150.08, 207.0],
    ["M9", 198.08, 193.0], ["M9", 198.08, 200.0], ["M9", 198.08, 207.0], ["M9", 206.08, 193.0], ["M9", 206.08, 200.0], ["M9", 206.08, 207.0],
    ["M9", 246.08, 193.0], ["M9", 246.08, 200.0], ["M9", 246.08, 207.0], ["M9", 254.08, 193.0], ["M9", 254.08, 200.0], ["M9", 254.08, 207.0],
    ["M9", 294.08, 193.0], ["M9", 294.08, 200.0], ["M9", 294.08, 207.0], ["M9", 302.08, 193.0], ["M9", 302.08, 200.0], ["M9", 302.08, 207.0],
    ["M9", 46.08, 243.0], ["M9", 46.08, 250.0], ["M9", 46.08, 257.0], ["M9", 54.08, 243.0], ["M9", 54.08, 250.0], ["M9", 54.08, 257.0],
    ["M9", 94.08, 243.0], ["M9", 94.08, 250.0], ["M9", 94.08, 257.0], ["M9", 102.08, 243.0], ["M9", 102.08, 250.0], ["M9", 102.08, 257.0],
    ["M9", 150.08, 243.0], ["M9", 150.08, 250.0], ["M9", 150.08, 257.0],
    ["M9", 198.08, 243.0], ["M9", 198.08, 250.0], ["M9", 198.08, 257.0], ["M9", 206.08, 243.0], ["M9", 206.08, 250.0], ["M9", 206.08, 257.0],
    ["M9", 246.08, 243.0], ["M9", 246.08, 250.0], ["M9", 246.08, 257.0], ["M9", 254.08, 243.0], ["M9", 254.08, 250.0], ["M9", 254.08, 257.0],
    ["M9", 294.08, 243.0], ["M9", 294.08, 250.0], ["M9", 294.08, 257.0], ["M9", 302.08, 243.0], ["M9", 302.08, 250.0], ["M9", 302.08, 257.0],
    ["M9", 46.08, 293.0], ["M9", 46.08, 300.0], ["M9", 46.08, 307.0], ["M9", 54.08, 293.0], ["M9", 54.08, 300.0], ["M9", 54.08, 307.0],
    ["M9", 94.08, 293.0], ["M9", 94.08, 300.0], ["M9", 94.08, 307.0], ["M9", 102.08, 293.0], ["M9", 102.08, 300.0], ["M9", 102.08, 307.0],
    ["M9", 150.08, 293.0], ["M9", 150.08, 300.0], ["M9", 150.08, 307.0],
    ["M9", 198.08, 293.0], ["M9", 198.08, 300.0], ["M9", 198.08, 307.0], ["M9", 206.08, 293.0], ["M9", 206.08, 300.0], ["M9", 206.08, 307.0],
    ["M9", 246.08, 293.0], ["M9", 246.08, 300.0], ["M9", 246.08, 307.0], ["M9", 254.08, 293.0], ["M9", 254.08, 300.0], ["M9", 254.08, 307.0],
    ["M9", 294.08, 293.0], ["M9", 294.08, 300.0], ["M9", 294.08, 307.0], ["M9", 302.08, 293.0], ["M9", 302.08, 300.0], ["M9", 302.08, 307.0],
    ["M9", 46.08, 343.0], ["M9", 46.08, 350.0], ["M9", 46.08, 357.0], ["M9", 54.08, 343.0], ["M9", 54.08, 350.0], ["M9", 54.08, 357.0],
    ["M9", 94.08, 343.0], ["M9", 94.08, 350.0], ["M9", 94.08, 357.0], ["M9", 102.08, 343.0], ["M9", 102.08, 350.0], ["M9", 102.08, 357.0],
    ["M9", 150.08, 343.0], ["M9", 150.08, 350.0], ["M9", 150.08, 357.0],
    ["M9", 198.08, 343.0], ["M9", 198.08, 350.0], ["M9", 198.08, 357.0], ["M9", 206.08, 343.0], ["M9", 206.08, 350.0], ["M9", 206.08, 357.0],
    ["M9", 246.08, 343.0], ["M9", 246.08, 350.0], ["M9", 246.08, 357.0], ["M9", 254.08, 343.0], ["M9", 254.08, 350.0], ["M9", 254.08, 357.0],
    ["M9", 294.08, 343.0], ["M9", 294.08, 350.0], ["M9", 294.08, 357.0], ["M9", 302.08, 343.0], ["M9", 302.08, 350.0], ["M9", 302.08, 357.0],
    ["M9", 46.08, 393.0], ["M9", 46.08, 400.0], ["M9", 46.08, 407.0], ["M9", 54.08, 393.0], ["M9", 54.08, 400.0], ["M9", 54.08, 407.0],
    ["M9", 94.08, 393.0], ["M9", 94.08, 400.0], ["M9", 94.08, 407.0], ["M9", 102.08, 393.0], ["M9", 102.08, 400.0], ["M9", 102.08, 407.0],
    ["M9", 150.08, 393.0], ["M9", 150.08, 400.0], ["M9", 150.08, 407.0],
    ["M9", 198.08, 393.0], ["M9", 198.08, 400.0], ["M9", 198.08, 407.0], ["M9", 206.08, 393.0], ["M9", 206.08, 400.0], ["M9", 206.08, 407.0],
    ["M9", 246.08, 393.0], ["M9", 246.08, 400.0], ["M9", 246.08, 407.0], ["M9", 254.08, 393.0], ["M9", 254.08, 400.0], ["M9", 254.08, 407.0],
    ["M9", 294.08, 393.0], ["M9", 294.08, 400.0], ["M9", 294.08, 407.0], ["M9", 302.08, 393.0], ["M9", 302.08, 400.0], ["M9", 302.08, 407.0],
    ["M9", 46.08, 443.0], ["M9", 46.08, 450.0], ["M9", 46.08, 457.0], ["M9", 54.08, 443.0], ["M9", 54.08, 450.0], ["M9", 54.08, 457.0],
    ["M9", 94.08, 443.0], ["M9", 94.08, 450.0], ["M9", 94.08, 457.0], ["M9", 102.08, 443.0], ["M9", 102.08, 450.0], ["M9", 102.08, 457.0],
    ["M9", 150.08, 443.0], ["M9", 150.08, 450.0], ["M9", 150.08, 457.0],
    ["M9", 198.08, 443.0], ["M9", 198.08, 450.0], ["M9", 198.08, 457.0], ["M9", 206.08, 443.0], ["M9", 206.08, 450.0], ["M9", 206.08, 457.0],
    ["M9", 246.08, 443.0], ["M9", 246.08, 450.0], ["M9", 246.08, 457.0], ["M9", 254.08, 443.0], ["M9", 254.08, 450.0], ["M9", 254.08, 457.0],
    ["M9", 294.08, 443.0], ["M9", 294.08, 450.0], ["M9", 294.08, 457.0], ["M9", 302.08, 443.0], ["M9", 302.08, 450.0], ["M9", 302.08, 457.0],
]
