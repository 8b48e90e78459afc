include = "signoff/perentie_psa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/perentie_psa.v"
def = "build/flow/final/perentie_psa.def"
gds = "build/flow/final/perentie_psa.gds"

# Release 1.3 takes release 1.2's place in the chip
[frozen]
start = "build/release-1.2/build/eco/final/perentie_psa.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.3 replaces release 1.2 in place, so its abstract and supply straps are release 1.2's"

# Supply sources: the bump points of the power grid stage (M9 straps under
# 16 um pads, 50 um apart for each net)
[power]
sources.VDD = [["M9", 8.910, 12.500], ["M9", 14.310, 12.500], ["M9", 19.710, 12.500], ["M9", 57.510, 12.500], ["M9", 62.910, 12.500], ["M9", 68.310, 12.500], ["M9", 106.110, 12.500], ["M9", 111.510, 12.500], ["M9", 116.910, 12.500], ["M9", 154.710, 12.500], ["M9", 160.110, 12.500], ["M9", 165.510, 12.500], ["M9", 8.910, 62.500], ["M9", 14.310, 62.500], ["M9", 19.710, 62.500], ["M9", 57.510, 62.500], ["M9", 62.910, 62.500], ["M9", 68.310, 62.500], ["M9", 106.110, 62.500], ["M9", 111.510, 62.500], ["M9", 116.910, 62.500], ["M9", 154.710, 62.500], ["M9", 160.110, 62.500], ["M9", 165.510, 62.500], ["M9", 8.910, 112.500], ["M9", 14.310, 112.500], ["M9", 19.710, 112.500], ["M9", 57.510, 112.500], ["M9", 62.910, 112.500], ["M9", 68.310, 112.500], ["M9", 106.110, 112.500], ["M9", 111.510, 112.500], ["M9", 116.910, 112.500], ["M9", 154.710, 112.500], ["M9", 160.110, 112.500], ["M9", 165.510, 112.500], ["M9", 8.910, 162.500], ["M9", 14.310, 162.500], ["M9", 19.710, 162.500], ["M9", 57.510, 162.500], ["M9", 62.910, 162.500], ["M9", 68.310, 162.500], ["M9", 106.110, 162.500], ["M9", 111.510, 162.500], ["M9", 116.910, 162.500], ["M9", 154.710, 162.500], ["M9", 160.110, 162.500], ["M9", 165.510, 162.500], ["M9", 8.910, 212.500], ["M9", 14.310, 212.500], ["M9", 19.710, 212.500], ["M9", 57.510, 212.500], ["M9", 62.910, 212.500], ["M9", 68.310, 212.500], ["M9", 106.110, 212.500], ["M9", 111.510, 212.500], ["M9", 116.910, 212.500], ["M9", 154.710, 212.500], ["M9", 160.110, 212.500], ["M9", 165.510, 212.500], ["M9", 8.910, 262.500], ["M9", 14.310, 262.500], ["M9", 19.710, 262.500], ["M9", 57.510, 262.500], ["M9", 62.910, 262.500], ["M9", 68.310, 262.500], ["M9", 106.110, 262.500], ["M9", 111.510, 262.500], ["M9", 116.910, 262.500], ["M9", 154.710, 262.500], ["M9", 160.110, 262.500], ["M9", 165.510, 262.500]]
sources.VSS = [["M9", 33.210, 37.500], ["M9", 38.610, 37.500], ["M9", 44.010, 37.500], ["M9", 81.810, 37.500], ["M9", 87.210, 37.500], ["M9", 92.610, 37.500], ["M9", 130.410, 37.500], ["M9", 135.810, 37.500], ["M9", 141.210, 37.500], ["M9", 184.410, 37.500], ["M9", 33.210, 87.500], ["M9", 38.610, 87.500], ["M9", 44.010, 87.500], ["M9", 81.810, 87.500], ["M9", 87.210, 87.500], ["M9", 92.610, 87.500], ["M9", 130.410, 87.500], ["M9", 135.810, 87.500], ["M9", 141.210, 87.500], ["M9", 184.410, 87.500], ["M9", 33.210, 137.500], ["M9", 38.610, 137.500], ["M9", 44.010, 137.500], ["M9", 81.810, 137.500], ["M9", 87.210, 137.500], ["M9", 92.610, 137.500], ["M9", 130.410, 137.500], ["M9", 135.810, 137.500], ["M9", 141.210, 137.500], ["M9", 184.410, 137.500], ["M9", 33.210, 187.500], ["M9", 38.610, 187.500], ["M9", 44.010, 187.500], ["M9", 81.810, 187.500], ["M9", 87.210, 187.500], ["M9", 92.610, 187.500], ["M9", 130.410, 187.500], ["M9", 135.810, 187.500], ["M9", 141.210, 187.500], ["M9", 184.410, 187.500], ["M9", 33.210, 237.500], ["M9", 38.610, 237.500], ["M9", 44.010, 237.500], ["M9", 81.810, 237.500], ["M9", 87.210, 237.500], ["M9", 92.610, 237.500], ["M9", 130.410, 237.500], ["M9", 135.810, 237.500], ["M9", 141.210, 237.500], ["M9", 184.410, 237.500]]

[[mode]]
name = "func"
sdc = ["constraints/perentie_psa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perentie_psa_shift.sdc"]

# Own models: the kit's OR each write into the old word, and the
# register file's has other pins than its LEF
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Budgets the limits leave to the implementation: scan ports, every
# functional port in the shift mode, and drivers and loads
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_pct = [0, 25]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Crossings, as the specification's crossing table gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_bus.req_toggle", "u_ahb.u_regs.ack_toggle", "u_device.u_link_rx.g_lane[*].alive_q", "u_device.u_link_rx.g_lane[*].drop_toggle_q", "u_device.u_link_rx.g_lane[*].reset_drop_gray_q", "u_device.u_link_rx.g_lane[*].u_fifo.rd_gray_q", "u_device.u_link_rx.g_lane[*].u_fifo.wr_gray_q", "u_device.u_link_tx.u_fifo.rd_gray_q", "u_device.u_link_tx.u_fifo.wr_gray_q"]
reason = "Gray pointers of the lane and transmit FIFOs, the lanes' Gray counts of words in link reset, the AHB request and acknowledge toggles, and the lane clock-running and drop toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "link_rst_n"]
modes = ["func"]
reason = "each reset pin enters each of its domains through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_device.u_link_tx.u_fifo.g_entry[*].entry_q", "u_device.u_link_rx.g_lane[*].u_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only at an address that the synchronized Gray write pointer shows to be written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_bus.req_write", "u_ahb.u_bus.req_wdata", "u_ahb.u_bus.req_addr", "u_ahb.u_regs.ack_rdata"]
reason = "held address, data and direction of the AHB crossing, taken only after the synchronized toggle shows them stable"

# Unread input bits
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so only bit 1 of HTRANS (a transfer or not) is read"

[[allow]]
what = "unread_input"
names = ["host_rx_keep[0]"]
reason = "dword 0 of every beat is valid, since keep marks valid dwords from dword 0 upwards; only bits 7:1 carry information"
