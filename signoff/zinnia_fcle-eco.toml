include = "signoff/zinnia_fcle.limits.toml"
name = "zinnia_fcle-eco"
design = "build/eco/zinnia_fcle.json"

# Release 2.1: release 2.0's routed top unchanged, read with the ECO'd port.
# Its files, the ECO'd port and the patched sources are in build/eco.
[files]
synth = "build/eco/zinnia_fcle/synth.v"
def = "build/eco/zinnia_fcle/final.def"
gds = "build/eco/zinnia_fcle/final.gds"

[frozen]
start = "build/zinnia_fcle/final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

# The top has no change of its own.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "gfc64"
sdc = ["constraints/zinnia_fcle_gfc64.sdc"]

[[mode]]
name = "gfc32"
sdc = ["constraints/zinnia_fcle_gfc32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zinnia_fcle_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fcle_port"
lef = "build/eco/fcle_port/fcle_port.lef"
gds = "build/eco/fcle_port/final.gds"
lib = { slow = "build/eco/fcle_port/fcle_port_slow.lib", typical = "build/eco/fcle_port/fcle_port_typical.lib", fast = "build/eco/fcle_port/fcle_port_fast.lib" }
# The ECO'd port's own sign-off run in the same build, on the same GDS.
report = "build/eco/signoff/fcle_port/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's chains stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]",
         "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]",
         "s_axis_tkeep[17]", "s_axis_tkeep[18]", "s_axis_tkeep[19]", "s_axis_tkeep[21]", "s_axis_tkeep[22]", "s_axis_tkeep[23]",
         "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]"]
reason = "tkeep covers whole 32-bit words (interface note, Frames), so the first bit of each word stands for the word"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["gfc64", "gfc32"]
reason = "outside resets, released through the top's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "link_rst_n", "pcs*_rx_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer released and the tester drives the resets on scan_clk"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["gen_flush[*].u_link_sync.stage1"]
modes = ["gfc64", "gfc32"]
reason = "each port's link reset, seen in core_clk through a two-flop synchronizer before the pool flushes that port"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.stage2", "u_core_reset_sync.stage2"]
to = ["u_reg_bridge.*", "u_ring_node.*"]
reason = "each side of the ring bridge holds off until it sees, through a synchronizer, that the other side is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.gen_port[*].u_access.u_send.st_req", "u_reg_bridge.u_top_send.st_req", "u_reg_bridge.wr_ack",
        "u_ring_node.st_ack", "u_ring_node.wr_req"]
reason = "four-phase handshakes between the ring node and the core-side register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.cfg_ack", "u_port*.flush_req"]
reason = "levels of each port's lclk domain, synchronized in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.gen_port[*].u_access.st_data", "u_reg_bridge.gen_port[*].u_access.st_offset",
        "u_reg_bridge.st_data", "u_reg_bridge.st_offset", "u_ring_node.wr_data", "u_ring_node.wr_addr"]
reason = "held while their request is up and taken behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_port*.sts_rdata"]
reason = "stable while cfg_ack is high, taken behind the synchronized cfg_ack"

# The ports synchronize these themselves, and their own sign-off checks those crossings.
[[crossing]]
scheme = "other"
from = ["u_reg_bridge.gen_port[*].u_access.cfg_req", "u_reg_bridge.gen_port[*].u_access.cfg_write",
        "u_reg_bridge.gen_port[*].u_access.cfg_addr", "u_reg_bridge.gen_port[*].u_access.cfg_wdata",
        "u_rx_pool.u_slots.rdy_count", "flush_ack", "u_core_reset_sync.stage2"]
to = ["u_port*"]
reason = "register access, the Gray count of R_RDYs owed, the flush acknowledge and the core reset enter each port's own synchronizers"

[[crossing]]
scheme = "other"
from = ["link_rst_n", "pcs*_rx_rst_n"]
to = ["u_port*"]
modes = ["gfc64", "gfc32"]
reason = "outside resets that each port releases through its own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*"]
modes = ["gfc64", "gfc32"]
reason = "scan data, unused while scan_en is held low"
