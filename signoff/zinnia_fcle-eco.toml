include = "signoff/zinnia_fcle.limits.toml"
name = "zinnia_fcle-eco"
design = "eco/zinnia_fcle.json"

# The functional ECO of release 1.2 on release 1.1's routed top, with the
# ECO'd port. The patched RTL, its synthesis and the ECO'd layouts of both
# levels are in build/eco.
[vars]
layout = "build/eco"                   # -D layout=build: release 1.1's netlists, for the new case's gate simulation

[files]
synth = "$layout/zinnia_fcle/synth.v"
def = "$layout/zinnia_fcle/final.def"
gds = "$layout/zinnia_fcle/final.gds"

[frozen]
start = "build/zinnia_fcle/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_086823_", "_086824_", "_086828_", "_086829_", "_086833_", "_086834_",
          "_087110_", "_087150_", "_087111_", "_087153_", "_087151_", "_087152_",
          "_086684_", "_086334_", "_086685_", "_086338_", "_086341_", "_086342_",
          "_093557_", "_093558_", "_093561_", "_093562_", "_093559_", "_093560_",
          "_093502_", "_093503_", "_086380_", "_086381_", "_093504_", "_093505_",
          "_093700_", "_093701_", "_093709_", "_093710_", "_093702_", "_093703_",
          "_093605_", "_093606_", "_093607_", "_093608_", "_086382_", "_086383_",
          "_093483_", "_093484_", "_093485_", "_093486_", "_086223_", "_086224_",
          "_066909_", "_066910_", "_066911_", "_066912_", "_066913_", "_066914_",
          "_067579_", "_067580_", "_067591_", "_067592_", "_067585_", "_067586_",
          "_066915_", "_066916_", "_066917_", "_066918_", "_066919_", "_066920_",
          "_067576_", "_067588_", "_067582_", "_066921_", "_066922_", "_066923_",
          "_066924_", "_066925_", "_066926_", "_067578_", "_067590_", "_067584_",
          "_066928_", "_066929_", "_066930_", "_066931_", "_066932_", "_066933_"]
reason = "the old fan-in gates of the entry_eof and entry_pair registers of the four pool writers, which drive nothing once the new cones drive them; no layer is kept, because the rerouted start nets had wires on every routing layer up to M7"

# The ECO's own targets, from the patch's count at this level: 184 cone
# cells and 112 edge buffers added, 84 old gates removed, nothing resized.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 296

[[goal]]
figure = "cells_removed"
max = 84

[[goal]]
figure = "cells_resized"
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
