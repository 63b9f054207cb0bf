include = "signoff/fcle_port.limits.toml"
design = "designs/fcle_port.json"

[files]
synth = "build/fcle_port/synth.v"
def = "build/fcle_port/final.def"
gds = "build/fcle_port/final.gds"

[[mode]]
name = "gfc64"
sdc = ["constraints/fcle_port_gfc64.sdc"]

[[mode]]
name = "gfc32"
sdc = ["constraints/fcle_port_gfc32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcle_port_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in doc/constraints.rst.
[[timing.port]]
name = ["rx_data*", "rx_ctrl*", "tx_data*", "tx_ctrl*"]
modes = ["gfc64", "gfc32"]
input_pct = [0.0, 47.0]
output_pct = [0.0, 47.0]
against = "pin"

[[timing.port]]
name = ["core_srst_n", "rxq_*", "txq_*", "rdy_count*", "flush_*", "cfg_*", "sts_*"]
modes = ["gfc64", "gfc32"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
         "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the ring carries 16-bit words, and every writable port register is 8 bits wide or less"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "rx_rst_n"]
modes = ["gfc64", "gfc32"]
reason = "outside resets, released through the port's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["link_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer released and the tester drives the resets on scan_clk"

[[crossing]]
scheme = "reset"
from = ["u_link_reset.stage2", "u_rx_reset.stage2", "u_rx_elastic.rd_up", "u_rx_elastic.wr_up",
        "u_rx_fifo.rd_up", "u_rx_fifo.wr_up", "u_tx_fifo.rd_up", "u_tx_fifo.wr_up"]
reason = "reset synchronizer outputs, and the up bits of the FIFOs' restart handshake: a side drops up on its own reset or once it sees the other side's up low, and raises it only after it has seen the other side's cleared pointer, so that neither side runs on a pointer that is being cleared; a reset of a side that is ready but not yet running relies on its minimum length, which outlasts the other side's view of it"

[[crossing]]
scheme = "synchroniser"
from = ["core_srst_n"]
to = ["u_core_seen.stage1"]
modes = ["gfc64", "gfc32"]
reason = "the core side's reset, seen in lclk as a level"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "flush_ack"]
reason = "four-phase handshakes from the core side, synchronized in lclk"

[[crossing]]
scheme = "synchroniser"
from = ["rdy_count"]
reason = "Gray count of R_RDYs owed, one bit a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_elastic.rd_gray", "u_rx_elastic.wr_gray", "u_rx_fifo.rd_code", "u_rx_fifo.wr_code",
        "u_tx_fifo.rd_code", "u_tx_fifo.wr_code"]
reason = "FIFO pointers in a cyclic Gray sequence, one bit a step, under an armed bit that changes alone; a side clears its pointer, several bits at once, only while it sees the other side's up low, and the other side takes the pointer again only after it has seen the cleared code"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_elastic.lock_q"]
reason = "word lock, a level that changes at most once in many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_admit.grant", "u_tx_admit.used", "u_tx_admit.open"]
reason = "transmit admission: grant and used are Gray counts that step one bit at most once a cycle of their own clock, and open is a level that only holds back the use of a grant"

[[crossing]]
scheme = "synchroniser"
from = ["core_srst_n"]
to = ["u_tx_admit.u_core_sync.stage1"]
modes = ["gfc64", "gfc32"]
reason = "the core side's reset, seen in lclk as a level by the transmit admission, which keeps its grant count through link_rst_n and clears it on this"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_enable64_sync.stage2", "u_clocking.u_enable32_sync.stage2"]
gated_by = ["u_clocking.speed_select"]
reason = "gate enables of the clock mux, each opened only after the other gate's close is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.speed_select"]
to = ["u_clocking.u_enable64_sync.stage1", "u_clocking.u_enable32_sync.stage1"]
gated_by = ["u_clocking.u_enable64_sync.stage2", "u_clocking.u_enable32_sync.stage2"]
reason = "select of the clock mux, which changes only once both gate states are settled"

[[crossing]]
scheme = "qualified"
from = ["u_rx_elastic.store", "u_rx_fifo.store", "u_tx_fifo.store"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held from the rise of cfg_req until cfg_ack rises, and taken behind the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_framer.tx_data", "u_framer.tx_ctrl"]
to = ["tx_data", "tx_ctrl"]
modes = ["gfc64", "gfc32"]
reason = "the transmit bus leaves with pcs_tx_clk, which is the mux output forwarded by the port, so launch and capture share one clock edge; the checker files the port's clock under the mux's source clock"

[[crossing]]
scheme = "other"
from = ["u_link_ctrl.flush_req", "u_regs.cfg_ack", "u_regs.sts_rdata"]
to = ["flush_req", "cfg_ack", "sts_rdata"]
reason = "lclk registers that the top synchronizes (flush_req, cfg_ack) or samples while cfg_ack holds them (sts_rdata)"

# MACROS
# The port holds no SRAM, but the top's bench that tests it where it stands does.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
