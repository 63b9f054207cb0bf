# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

RTL revision 4 is frozen at `bad6408`. It fixes eight faults of release 3.0 (specification, Change list, R4-1 to R4-12): the link reset that two ports could run without end, ring reads of CTRL around a core reset, ring writes held up by one port in `link_rst_n`, frames lost at `link_rst_n` and while rxq is held back, gaps that let two ports 150 to 200 ppm apart cut frames, the reset of one side of a clock-crossing FIFO, and a CDC FIFO deeper than the crossing needs. With `CDC_DEPTH` 8 the port's cells fell, so both outlines were derived again at the specification's starting utilizations, and both levels were laid out anew. The top's clock plan at `8fd0301` lets the scan and line trunks lead the core trunk at the port pins in shift, and the flat timing script at `8d22019` carries the port's clock mux crossings, which together closed flat timing across the hierarchy. One run of `make signoff SIGNOFF_OPTIONS=--record` on `8d22019` passed all 29 of its steps, with SIGNOFF PASS for `fcle_port` and `zinnia_fcle` (`runs/revision_4.0.rst`). The port's layout in that run is the one of `bad6408`, whose inputs it left unchanged, and the top was laid out again from its tree stage. Later commits add a measurement outside the sign-off run and change documents only. Revision 4 is not a release: release 3.0 is commit `451482f`, and it and the releases before it (`doc/release_3.0.rst` and the notes before it) build from their own commits. The figures below come from the run of `8d22019` unless a row names another; release 3.0's are in brackets where they moved.

## Targets

| Target | Specification | Measured (`8d22019`; release 3.0 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +26.9 ps (+31.3), top +67.6 ps (+65.2) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +7.5 ps (gfc64 and gfc32, FF; +2.2), top +4.9 ps (shift, FF; +5.1) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met: setup +57.7 ps at SS (+55.0); hold +10.1 ps at FF in gfc64 and gfc32 (+4.7), +6.5 ps in shift. In the run of `bad6408` hold was missed at FF by 0.2, 0.7 and 11.6 ps (`runs/revision_4.0.rst`) | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 346.3 ps (339.4), lclk 423.9 ps (438.7), rx_clk 169.9 ps (155.8) | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 16.1 ps within the top's registers (19.8); within each port core_clk 5.0 ps, lclk 5.0 ps, rx_clk 3.4 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 79.488 x 65.61 um (5,215.2 um2); top 261.954 x 365.04 um (95,623.7 um2, 1.3935), both derived again from revision 4's netlists | sign-off `goals` |
| Starting utilization | ports 58%, top 52% | 57.96% and 51.98% of the core at the floorplan | `make measure` |
| Pins | release 1.2's pin order | release 1.2's pins in order, layer and shape at both levels, with the east edge's pins moved onto the new edge; the LEFs differ from release 3.0's in size and in those pins' x | `flow/pins/`, floorplan note |
| The new cases | fail on release 3.0, pass on revision 4 | 6 of 6 cases as expected: link reset, ring, held frames, gaps, rxq held back, FIFO reset; every bench run passes in sign-off's bench and gate simulation of both levels | `sh scripts/revision4_cases.sh` (bad6408), sign-off `bench`, `gatesim` |
| Spare cells | about 1% of placed instances, every register within 25 um (port) or 40 um (top) of a group | port 168 in 14 groups (0.96%), worst register 16.3 um; top 684 in 57 groups (0.95%), worst register 23.1 um, 32.2 um in the port keep-out; release 1.2's ECO and D-1's delta fit on the groups near them | `make spare-grid-LEVEL` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.24%, top 1.30%, flat 1.27% | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.21%, top 1.04% (0.95%) | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.40 cycles | `build/rate_switch/rate_switch_run.log`, `rate_switch_sdf_run.log` of the run |
| Line rate, four ports at 64GFC | at least 99% | 99.63% (99.94), with the third fill word of every gap | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 15,563 cells in synthesis (17,893), 17,578 placed (20,135); top 61,391 (60,951), 72,178 placed (71,869) | sign-off `size`, `placement` |
| Hold cells | at most 410 (port) and 1,148 (top) | port 341 (347), top 888 (557) | `make hold-cells-LEVEL` |
| Cell area | reported | port 3,043.2 um2 (3,374.4), top 11,573 um2 without macros (11,502.4) | sign-off `placement` |
| Coverage | 90% of lines and branches | top bench: 98.4% and 96.8% (98.3, 97.0) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 93.3% and 85.0% (96.7, 85.0); port 86.7% and 80.0% (86.7, 85.0) | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 123.51 mW (125.58): four ports of 9.73 mW and 84.59 mW of top, 38.68 mW of it in the SRAMs | sign-off `power` |

## What is closed and what is open

Closed:

* Specification (with its change list to R4-12, the link-reset table of revision 4 with its recognition rules, the first frame after a link reset, the core reset in LRR_RX, the elastic store's gap rule, the FIFOs' restart handshake and the frames recorded while rxq is held back), interface note (flush contract, LINK's reset value, rxq and txq rules, `s_axis_room`, the ring's per-port queues and its resets), budgets (the CDC FIFO depth from the crossing alone, and the scan clock lead), constraints, floorplan and clock plan with the outlines of revision 4 and the spare grid, integration notes measured from the run of `8d22019`, and the review table (`doc/`); the Murphi models of the credit protocol and of the link reset (`make model`).
* RTL revision 4 of both levels, frozen at `bad6408`, with each fault's bench case failing on release 3.0's RTL and passing on revision 4's: `sh scripts/revision4_cases.sh`, 6 of 6 cases as expected on bad6408 (`runs/revision_4.0.rst`). The framer's twelve-word hold-off (R4-11) has its own loopback case, which fails with eight words.
* Both levels laid out anew on the outlines of revision 4, each with SIGNOFF PASS in one run of `make signoff SIGNOFF_OPTIONS=--record` on `8d22019`, with all 29 of its steps passing: scan shift and four-state simulations of both levels, the rate switch in zero delay and with SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing in every mode at SS and FF, the hold cells by cause with their limits, the spare counts, pictures and grid, the ECO kit's fault checks, the floorplan fault check, the hand-off folder and the figures of the integration notes.
* `runs/signoff.csv` holds the figures of `fcle_port` and `zinnia_fcle` from that run, the only configurations that main signs off.
* CI (`.ci/run`, which calls `make ci`): passed on a fresh clone of `bfb1268` with an empty HOME and no other environment, 5 passed, 0 failed, in 1,256 s. The later commits change documents only.
* Flat timing across the hierarchy, which missed hold at FF in the run of `bad6408` (0.2, 0.7 and 11.6 ps), in the run of `8d22019`: in shift the top's scan and line trunks now lead its core trunk at the port pins by 24 ps at FF on the placement estimate, which `make measure-shift-crossings` shows to leave every port's crossings between its core and lclk registers met both ways (port 0 +6.5 and +11.9 ps), and flat timing carries the port's own exception for its clock mux crossings (`runs/revision_4.0.rst`; budgets note, Scan clock lead). The port was not laid out again.

Open:

* The pending list, `tb/pending`, is empty.
* An unchanged level of a future metal-only ECO can't be judged by sign-off's frozen check. Sign-off 1.6d refused both starts when tried on release 3.0's port: the start build's database ("incompatible database schema revision 0.139 > 0.129") and a DEF equal to the final one ("frozen.start is the final layout itself"). At the kit's next use the frozen check and each goal on one of its figures stand in the pending list as `tool:` rows of that configuration, and `make eco-unchanged-compare-LEVEL` compares the DEF's body with the start's in their place (specification, Functional ECO).
* The edit and layer fault checks of the metal-only step (`make eco-metal-edit-fault`, `make eco-metal-layer-fault`) need a real metal-only change and wait for the next one. The capacity fault check runs in `make signoff`.
* The formal check of the CDC FIFO's restart handshake (`tests/cdc_fifo/formal/`) found no counterexample in a bounded run of 70 steps; its unbounded proofs did not finish in about 50 minutes, so the handshake rests on that bound and on the unit benches with skewed synchronizers, not on a proof.
* `scripts/revision4_cases.sh` runs the cases on RTL only, not on synthesized or routed netlists; every bench run passes in sign-off's gate simulation of both levels.

Weaknesses, listed but not targets:

* After a core reset in LRR_RX in the first cycle in which the port sends IDLE, if the peer's elastic store deletes one of those two IDLE words (or a line error changes one), neither end takes the other's next LR or LRR as new, and the link waits until software disables and enables the peer (specification, Core reset in LRR_RX and made-up words). Found by reading the RTL; no run shows it, and the link-reset model takes every run of fill as recognized.
* The link-reset model allows one false word; runs of three or more false LR or LRR words, or two faults within a round trip, can still end in a one-sided link reset that loses credit.
* A port starts at most one frame in about eight lclk cycles at 64GFC, because each grant of the transmit admission crosses to core_clk and the frame's first beat crosses back. Back-to-back frames of fewer than about 10 words leave below line rate however much credit the peer grants (specification, Transmit path).
* After a core reset, a first beat left at the framer's head can start one frame without a grant, so a `link_rst_n` in the following window can lose two frames rather than one.
* The ring's status records hold their fields through a core reset, which relies on the 40 ns minimum of `core_rst_n` with at least 10 ns of margin (budget notes, Reset minimum lengths). The change that holds the request fields through the sender's reset (R4-4, for the node's writes and the port accesses) has no failing case; it rests on reasoning.
* The CDC FIFO's restart relies on the reset's minimum length in one corner, a reset that comes while a side waits to run (about 15 ns of the 40 ns).
* The receive CRC checker records up to four frames that meet a full receive FIFO, enough for a peer with up to five credits. A peer that sends beyond its credit while the FIFO stays full can lose a frame there.
* Gaps between frames are three to five words, fewer than the six primitive signals that FC-FS transmitters leave; the specification's own rule is three fill words in a row.
* Hold margins are thin by design: the port meets hold at FF by 7.5 ps, the top by 4.9 ps and the flat top by 6.5 ps, in shift in port 0. The routed stage trims hold cells to a margin of 3 ps on the flow's own extraction. The scan clock lead is set on the placement estimate, and port 0's routed lead fell 8 ps below it, so a new top layout must be checked with `make measure-shift-crossings`.
* The top's hold cells rose from 800 to 888 of the 1,148 allowed with the top laid out again, 117 more at the SRAM inputs as the SRAM lead fell by 3.8 ps at SS. The cause of that fall was not traced past the placement that follows the balancing.
* Mutant survivors are listed with their reasons (`runs/revision_4.0.rst`).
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
| `sh scripts/revision4_cases.sh` | revision 4's new bench cases on this checkout's benches with release 3.0's `rtl/` and with this checkout's, in one table; fails on any case against its expectation |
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
