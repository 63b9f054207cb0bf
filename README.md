# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

RTL revision 5 is frozen at `3f2ab14`. It fixes two faults of revision 4 (specification, Change list, R5-1 and R5-2): two ports could wait for each other in a link reset for good, and back-to-back short frames left below line rate. In LR_TX every LR or LRR run now counts as new once the state has lasted 4,096 lclk cycles, and the transmit admission keeps up to two grants out within the credit left. Both levels were laid out anew on the outlines and pins of revision 4. One run of `make signoff SIGNOFF_OPTIONS=--record` on `3f2ab14` built both levels and passed all 29 of its steps, and the run of `fb18b42` took the same layouts by content, with the final bench, and passed all 29 again, with SIGNOFF PASS for `fcle_port` and `zinnia_fcle` (`runs/revision_5.0.rst`). Revision 5 is not a release: release 3.0 is commit `451482f`, and it and the releases before it (`doc/release_3.0.rst` and the notes before it) build from their own commits. Revision 4 is frozen at `bad6408` and was signed off in the run of `8d22019` (`runs/revision_4.0.rst`). The figures below come from the run of `fb18b42` unless a row names another; revision 4's are in brackets where they moved.

## Targets

| Target | Specification | Measured (`fb18b42`; revision 4 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +26.7 ps (+26.9), top +54.0 ps (+67.6) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +2.3 ps (gfc64 and gfc32, FF, on its receive input; +7.5), top +4.4 ps (shift, FF; +4.9) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met: setup +48.0 ps at SS (+57.7); hold +10.3 ps at FF in gfc64 and gfc32 (+10.1), +4.9 ps in shift (+6.5) | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 333.7 ps (346.3), lclk 393.5 ps (423.9), rx_clk 157.0 ps (169.9) | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 26.3 ps within the top's registers (16.1); within each port core_clk 4.9 ps, lclk 6.8 ps, rx_clk 3.9 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 79.488 x 65.61 um (5,215.2 um2); top 261.954 x 365.04 um (95,623.7 um2, 1.3935), revision 4's outlines | sign-off `goals` |
| Starting utilization | ports 58%, top 52% | 58.19% (57.96) and 51.99% (51.98) of the core at the floorplan, within the tolerance of one point | `make measure` |
| Pins | release 1.2's pin order | release 1.2's pins in order, layer and shape at both levels, with the east edge's pins moved onto revision 4's east edge; the LEFs keep revision 4's outlines and pins | `flow/pins/`, floorplan note |
| The new cases | fail on revision 4, pass on revision 5 | 4 of 4 cases as expected: a port taken offline in LR_TX, a core reset in the first IDLE cycle of LRR_RX, the top bench's offline step, back-to-back short frames; every bench run passes in sign-off's bench and gate simulation of both levels | `sh scripts/revision5_cases.sh` (3f2ab14), sign-off `bench`, `gatesim` |
| Spare cells | about 1% of placed instances, every register within 25 um (port) or 40 um (top) of a group | port 168 in 14 groups (0.94%), worst register 16.4 um; top 696 in 58 groups (0.96%), worst register 23.4 um, 31.8 um in the port keep-out; release 1.2's ECO and D-1's delta fit on the groups near them | `make spare-grid-LEVEL` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.25%, top 1.52%, flat 1.39% | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.20%, top 1.40% (1.04%) | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.40 cycles | `build/rate_switch/rate_switch_run.log`, `rate_switch_sdf_run.log` of the run |
| Line rate, four ports at 64GFC | at least 99% | 99.63%, with the third fill word of every gap | bench run `workload` |
| Line rate, back-to-back short frames | line rate for every length | four ports, frames of 6 and 10 words at 64GFC and 32GFC: one start every 6.00 and 8.00 lclk cycles, 100.00% (74.60% for 6 words at 64GFC) | bench run `minframes` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 15,629 cells in synthesis (15,563), 17,856 placed (17,578); top 61,592 (61,391), 72,628 placed (72,178) | sign-off `size`, `placement` |
| Hold cells | at most 410 (port) and 1,148 (top) | port 351 (341), top 932 (888) | `make hold-cells-LEVEL` |
| Cell area | reported | port 3,064.5 um2 (3,043.2), top 11,598 um2 without macros (11,573) | sign-off `placement` |
| Coverage | 90% of lines and branches | top bench: 98.5% and 96.9% (98.4, 96.8) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 93.3% and 85.0%; port 90.0% and 80.0% (86.7, 80.0) | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 122.75 mW (123.51): four ports of 9.77 mW and 83.68 mW of top, 38.67 mW of it in the SRAMs | sign-off `power` |

## What is closed and what is open

Closed:

* Specification (with its change list to R5-2, the link-reset table with its recognition rules and the wait of 4,096 cycles in LR_TX, the first frame after a link reset, the core reset in LRR_RX, the transmit grants and the frames that link_rst_n can lose, the elastic store's gap rule, the FIFOs' restart handshake and the frames recorded while rxq is held back), interface note (flush contract, LINK's reset value, rxq and txq rules, `s_axis_room`, the ring's per-port queues and its resets), budgets (the CDC FIFO depth from the crossing alone, the transmit grants, and the scan clock lead), constraints, floorplan and clock plan with the outlines of revision 4 and the spare grid, integration notes measured from the run of `fb18b42`, and the review table (`doc/`); the Murphi models of the credit protocol and of the link reset, which now has OFFLINE, short fill runs and the wait in LR_TX and fails without the wait (`make model`).
* RTL revision 5 of both levels, frozen at `3f2ab14`, with each fault's bench cases failing on revision 4's RTL and passing on revision 5's: `sh scripts/revision5_cases.sh`, 4 of 4 cases as expected on 3f2ab14 (`runs/revision_5.0.rst`).
* Both levels laid out anew on the outlines of revision 4, each with SIGNOFF PASS in the run of `make signoff SIGNOFF_OPTIONS=--record` on `3f2ab14` and again in the run on `fb18b42`, with all 29 steps passing in each: scan shift and four-state simulations of both levels, the rate switch in zero delay and with SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing in every mode at SS and FF, the hold cells by cause with their limits, the spare counts, pictures and grid, the ECO kit's fault checks, the floorplan fault check, the hand-off folder and the figures of the integration notes. `make measure-shift-crossings` on the new top passes every port both ways (port 0 +19.4 and +4.9 ps at FF).
* `runs/signoff.csv` holds the figures of `fcle_port` and `zinnia_fcle` from the run of `fb18b42`, the only configurations that main signs off.
* CI (`.ci/run`, which calls `make ci`): passed on a fresh clone of `ecc43fc` with an empty HOME and no other environment, 5 passed, 0 failed, in 1,589 s. The commits after it change documents only.

Open:

* The pending list, `tb/pending`, is empty.
* An unchanged level of a future metal-only ECO can't be judged by sign-off's frozen check. Sign-off 1.6d refused both starts when tried on release 3.0's port: the start build's database ("incompatible database schema revision 0.139 > 0.129") and a DEF equal to the final one ("frozen.start is the final layout itself"). At the kit's next use the frozen check and each goal on one of its figures stand in the pending list as `tool:` rows of that configuration, and `make eco-unchanged-compare-LEVEL` compares the DEF's body with the start's in their place (specification, Functional ECO).
* The edit and layer fault checks of the metal-only step (`make eco-metal-edit-fault`, `make eco-metal-layer-fault`) need a real metal-only change and wait for the next one. The capacity fault check runs in `make signoff`.
* The formal check of the CDC FIFO's restart handshake (`tests/cdc_fifo/formal/`) found no counterexample in a bounded run of 70 steps; its unbounded proofs did not finish in about 50 minutes, so the handshake rests on that bound and on the unit benches with skewed synchronizers, not on a proof.
* `scripts/revision5_cases.sh` (and `scripts/revision4_cases.sh`, last run on `bad6408`) run the cases on RTL only, not on synthesized or routed netlists; every top bench run passes in sign-off's gate simulation of both levels.

Weaknesses, listed but not targets:

* The wait of 4,096 lclk cycles in LR_TX must outlast any old run of the peer. That holds for round trips of the line up to about 4.5 us at 64GFC, over 15 times the round trip at the budget's line latency, and rests on that argument and the model, which checks a wait longer than a round trip but not the value (specification, Link reset). A link that two ends hold in the waits that the rule ends comes back only after the wait, about 4.8 us at 64GFC and 9.6 us at 32GFC.
* The link-reset model allows one false word; runs of three or more false LR or LRR words, or two faults within a round trip, can still end in a one-sided link reset that loses credit. One model run takes at most three of its four fault kinds; with all four it passes in 612 s, beyond the time-out of `make model`.
* `link_rst_n` can lose the frame being sent and up to two frames taken from txq but not started, among them a frame whose first beat the port takes within 12 ns after `link_rst_n` falls, before the core side sees the reset. After a core reset, a first beat left at the framer's head can start a frame without a grant, and until the port next has no frame taken and not started, there can be three, of which the third can wait in its transmit FIFO for credit (specification, Resets).
* Grants that the core side holds unspent stay valid when LOGIN is lowered and through `link_rst_n`. After software writes a smaller LOGIN, while the link is up or before it enables the port again, up to two frames can wait in the transmit FIFO for credit, outside the transmit region (specification, Transmit path).
* Two RTL comments, in the transmit admission and at its instance in the port, still say that every granted frame finds credit at its SOF and that frames waiting for credit stay in the region, without the exception for a lowered LOGIN. They are left as they are so that revision 5's RTL stays as frozen at `3f2ab14`; the specification's Transmit path states the rule.
* The ring's status records hold their fields through a core reset, which relies on the 40 ns minimum of `core_rst_n` with at least 10 ns of margin (budget notes, Reset minimum lengths). The change that holds the request fields through the sender's reset (R4-4, for the node's writes and the port accesses) has no failing case; it rests on reasoning.
* The CDC FIFO's restart relies on the reset's minimum length in one corner, a reset that comes while a side waits to run (about 15 ns of the 40 ns).
* The receive CRC checker records up to four frames that meet a full receive FIFO, enough for a peer with up to five credits. A peer that sends beyond its credit while the FIFO stays full can lose a frame there.
* Gaps between frames are three to five words, fewer than the six primitive signals that FC-FS transmitters leave; the specification's own rule is three fill words in a row.
* Hold margins are thin by design: the port meets hold at FF by 2.3 ps on its receive input, the top by 4.4 ps and the flat top by 4.9 ps, in shift. The routed stage trims hold cells to a margin of 3 ps on the flow's own extraction. The scan clock lead is set on the placement estimate, and the routed lead moves by about 13 ps between layouts (port 0 read +6.5 and +11.9 ps on the top of `8d22019`, +19.4 and +4.9 ps on the top of revision 5), so a new top layout must be checked with `make measure-shift-crossings`.
* The top's hold cells rose from 888 to 932 of the 1,148 allowed with the top laid out again, its setup slack fell from +67.6 to +54.0 ps and its static drop rose from 1.04% to 1.40%. None of these moves was traced past the new placement.
* Mutant survivors are listed with their reasons (`runs/revision_5.0.rst`).
* Hold cells that stay at their causes are counted by `make hold-cells-LEVEL`.
* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0; three credits bound such streams far lower still (specification, Receive pool).
* The SRAM has a typical timing view only and an empty GDS cell; its timing at SS and FF and its power are derated estimates.
* The hand-off manifest names the commit of the checkout that built the folder; the layouts carry no commit of their own.

## Hand-off views

`make handoff` builds `build/handoff/` from the final databases of a build, which `make signoff` does (the integration notes describe each file):

| Kind | Files |
|---|---|
| GDS | `gds/fcle_port.gds`, `gds/zinnia_fcle.gds` (the top merged with the port; the SRAM cell is empty, since the kit's SRAM has an abstract only) |
| LEF | `lef/fcle_port.lef`, `lef/zinnia_fcle.lef` |
| Liberty | each level at slow, typical and fast: the port per mode (gfc64, gfc32, shift) and the views that the top's flow read; the top for the functional modes (gfc64 and gfc32 give the same arcs) and for shift |
| Verilog | `verilog/LEVEL.v` and `verilog/LEVEL_pg.v` with supply pins |
| SPEF | `spef/LEVEL.spef`, one for every corner, since the kit has a single set of extraction rules |
| SDC | gfc64, gfc32 and shift of both levels, and the view SDCs |
| Logs | the rate-switch logs in zero delay and with SDF |
| Manifest | `MANIFEST.txt`, every file with its sha256 and the commit |

## Running it

The test command is `make ci`. It runs sign-off's function checks of both levels (coverage and mutants included) on the checkout's RTL and bench, the unit benches, the constraints-note check, the flow of the port through global placement with its floorplan check and equivalence proof, sign-off's early check of both levels, and the top through global placement with its equivalence proof. It ends on a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS with their views, the sign-off command on `fcle_port` and `zinnia_fcle`, and every project check: the netlist simulations, the measurements, the hold cells, the spare counts, pictures and grid, the fault checks, the hand-off folder and the figures of the integration notes; ends on `N passed, N failed`. `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`, and `--release` gives release runs |
| `make eco-unchanged-LEVEL`, `make eco-unchanged-compare-LEVEL`, `make eco-unchanged-fault`, `make signoff-eco-LEVEL`, `make eco-CHECK` | a level without a change of its own copied into `build/eco` with its GDS merged anew, its DEF against the start build's, and that comparison seen to fail; sign-off of a level's ECO'd layout; a project check (`scan-shift-LEVEL`, `measure`, `handoff`, `spares-LEVEL` and the others of `make signoff`) on the layouts in `build/eco` |
| `make eco-fcle_port`, `make eco-zinnia_fcle`, `make eco-equivalence-LEVEL` with `ECO_PATCH=FILE` | a level's functional ECO of a patch on the final database of a start build (`ECO_START`, this build by default), and its proof against the patched RTL (specification, Functional ECO) |
| `make eco-cones-fault` | the cone comparison seen to fail on the port's own netlist |
| `make eco-metal-fcle_port`, `make eco-metal-abstract-fcle_port`, `make eco-metal-picture-fcle_port` with `ECO_PATCH=FILE` | the port's metal-only ECO of a patch on its spare cells, lower layers only, with the layer comparison; its views with the LEF against the start build's; a picture with the used spares marked (specification, Functional ECO) |
| `make eco-metal-fault`, `make eco-metal-layer-fault`, `make eco-metal-edit-fault` | the metal-only step seen to fail on a patch that needs more XOR2 than the port holds, its layer comparison on a DEF with a moved M4 wire, and its edit on a plan with one pin too many |
| `make gds-fcle_port`, `make gds-zinnia_fcle` | a level to GDS with its netlist, DEF and SPEF; the port also writes its LEF and Liberty views |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | the flow of a level up to a stage |
| `make handoff` | the hand-off folder (the rate-switch logs come from `build/rate_switch/`) |
| `make integration-figures`, `make integration-figures-fault` | every figure of the integration notes from one run's build folder, with the file that gives it (`FIGURES_BUILD`, and `FIGURES_LAYOUTS=eco` for the runs of releases 1.2 and 2.1), and the same seen to fail on a copy of the run with one figure removed |
| `make measure`, `make hold-cells-LEVEL` | the project's measurements of the targets that sign-off does not take, and the hold cells by cause against the level's limit |
| `make hold-cells-limit-fault`, `make hold-margin-LEVEL` | the hold-cell limit seen to fail on the port's own records; the flow's hold slack against sign-off's, endpoint by endpoint (needs a sign-off run of the level) |
| `make scan-shift-LEVEL`, `four-state-LEVEL`, `rate-switch`, `rate-switch-sdf` | the netlist simulations |
| `make check-constraints`, `make equivalence-LEVEL` | the constraints note against the SDCs, and the placed netlist against the RTL |
| `make picture-LEVEL`, `make spare-picture-LEVEL` | the routed layout as a picture, and one with the spare groups marked |
| `make spares-LEVEL` | the spare cells of a routed level by master, with the count that an ECO used and left, area, leakage and the spare flops' clock power (needs the level's sign-off run) |
| `make abstract-compare`, `make abstract-compare-fault` | both levels' hand-off LEFs against release 2.0's, committed in `flow/handoff/reference/release_2.0` (`ABSTRACT_REFERENCE=DIR` for another release's), and the comparison seen to fail on a broken LEF. It holds on release 3.0 (`451482f`); revision 4's outlines differ, so it is no longer part of `make signoff` |
| `make revision-cases` | revision 3's new bench runs on release 2.1's patched RTL and port netlists (built from `f9911d2`) and on the checkout's, in one table; it was made for and run on `7172714`, and revision 4's benches no longer keep revision 3's expectations |
| `sh scripts/revision5_cases.sh` | revision 5's new bench cases on this checkout's benches with revision 4's `rtl/` and with this checkout's, in one table; fails on any case against its expectation |
| `sh scripts/revision4_cases.sh` | revision 4's new bench cases with release 3.0's `rtl/` and with this checkout's; made for and run on `bad6408` |
| `make spare-grid-LEVEL`, `make spare-grid-fault` | the placed spare groups against the reach, the share and release 1.2's ECO and D-1's delta, and that check seen to fail on broken inputs |
| `make units`, `make model`, `tb/run.sh [RUN...]` | unit benches, Murphi models (credit, pipeline and link reset), the top-level bench |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), the four tools that `tools/README.rst` lists with the steps they run, Verilator, OpenROAD for the pictures, KLayout for the GDS merge, and rumur for `make model`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | RTL: package and wrappers, the port partition, the top |
| `tb/`, `tests/` | top-level testbench and reference model; unit benches, netlist benches and their faults |
| `constraints/` | SDCs of both levels for gfc64, gfc32 and shift, and the view SDCs |
| `flow/`, `tools/` | stage scripts, settings, measurements and the hand-off; the tool layer |
| `eco/` | the ECO kit: the cone comparison and level scripts of the functional ECO, the metal-only step, the fault patch and the writer of the patched sources' design files |
| `scripts/` | the sign-off run's phases, the stage input records, the constraints-note check, the reader of the integration notes' figures and small generators |
| `model/` | Murphi models and cycle models of the bank schedules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, budgets, constraints, floorplan, integration notes, review table, release note |
| `runs/` | the table of runs, their records, pictures, the rate-switch logs and the recorded sign-off figures |
