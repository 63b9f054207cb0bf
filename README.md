# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

Release 3.0 is commit `451482f`. It is the second base-layer revision: RTL revision 3 (frozen at `62d42da`) folds release 2.1's metal-only patch into the RTL and fixes the three faults of the link reset that the metal layers could not reach (review table, D-2, R3-1 to R3-5), and both levels are laid out anew on release 2.0's outline, pins and pin order, with the same abstract and with the spare groups where the registers are. Both levels are signed off with their own configurations: SIGNOFF PASS of `fcle_port` and `zinnia_fcle` as release runs (`signoff run --release`), in one run of `make signoff` from a clean checkout of that commit, which also ran every project check with no failed step and built the hand-off folder (`runs/release_3.0.rst`). The figures below come from that run unless a row names another; release 2.1's are in brackets where they moved. The revision is recorded in `runs/revision_3.0.rst`, and the release notes are `doc/release_3.0.rst`, `doc/release_2.1.rst`, `doc/release_2.0.rst`, `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`. Release 2.1 (`f9911d2`, a metal-only ECO of release 2.0), release 2.0 (`d718010`) and the releases before them build from their own commits.

## Targets

| Target | Specification | Measured (`451482f`; release 2.1 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +31.3 ps (+23.7), top +65.2 ps (+89.1) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +2.2 ps (gfc64, FF; +6.5), top +5.1 ps (shift, FF; +5.0) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met; worst setup +55.0 ps at SS (+81.8), worst hold +4.7 ps in gfc64 at FF (+2.3) | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 339.4 ps (359.2), lclk 438.7 ps (459.8), rx_clk 155.8 ps (173.2) | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 19.8 ps within the top's registers; within each port core_clk 5.1 ps, lclk 8.8 ps, rx_clk 4.0 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 87.912 x 65.61 um (5,767.9 um2); top 267.57 x 372.87 um (99,768.8 um2, 1.394), release 2.0's | sign-off `goals` |
| Same abstract as release 2.0 | pins and size equal | both LEFs equal to release 2.0's committed hand-off LEFs in size, pins, pin shapes and order | `make abstract-compare` |
| The new cases | fail on release 2.1, pass on release 3.0 | credit, reset_core and reset_rx runs fail on release 2.1's patched RTL and on its synthesized and routed port netlists, and pass on revision 3's RTL and port netlists; the port loopback's responder cases fail on release 2.1's RTL and pass on revision 3's (20 of 20 runs as expected, `runs/revision_3.0.rst`); every bench run passes in sign-off's bench and gate simulation of both levels | `make revision-cases` (which landed after the release commit, run on 7172714), sign-off `bench`, `gatesim` |
| Spare cells | about 1% of placed instances, every register within 25 um (port) or 40 um (top) of a group | port 192 in 16 groups (0.95%), worst register 14.5 um; top 682 in 57 groups (0.95%), worst register 22.4 um, 32.8 um in the port keep-out, no group without a register in reach; release 1.2's ECO and D-1's delta fit on the groups near them | `make spare-grid-LEVEL` |
| Starting utilization | ports 58%, top 52% | 58.07% and 51.98% of the core at the floorplan | `make measure` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.20%, top 1.51%, flat 1.35% | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.18%, top 0.95% | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.40 cycles | `build/rate_switch/rate_switch_run.log`, `rate_switch_sdf_run.log` of the run |
| Line rate, four ports at 64GFC | at least 99% | 99.94% | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 17,893 cells in synthesis (17,830), 20,135 placed; top 60,951 (61,049), 71,869 placed | sign-off `size`, `placement` |
| Hold cells | at most 410 (port) and 1,148 (top) | port 347 (341), top 557 (479) | `make hold-cells-LEVEL` |
| Cell area | reported | port 3,374.4 um2, top 11,502.4 um2 without macros | sign-off `placement` |
| Coverage | 90% of lines and branches | top bench: 98.3% and 97.0% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 96.7% and 85.0% (80.0); port 86.7% and 85.0% | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 125.58 mW (125.08): four ports of 10.53 mW and 83.46 mW of top, 38.68 mW of it in the SRAMs; leakage 0.0087 mW in a port and 1.58 mW at the top | sign-off `power` |

## What is closed and what is open

Closed:

* Specification (with its change list, the link-reset table of revision 3, the first frame after a link reset, the core reset in LRR_RX and the elastic store's made-up words, and the freeze of revision 3), interface note, budgets, constraints (every exception with its reason, checked against the SDCs by `make check-constraints`), floorplan and clock plan (with the spare grid), integration notes measured from the release run, and the review table with the link-reset faults (D-1, D-1b, D-2) and the review of the plan of release 3.0 (R3-1 to R3-5) (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL revision 3 of both levels, frozen at `62d42da`: release 2.1's fixes folded in (R-1), the first SOF after every entry to ACTIVE behind eight fill words (R-2, D-2), LR from LRR_RX while not flushed (R-3), and made-up words of the elastic store as error words (R-4). Each has bench steps that fail on release 2.1 and pass on revision 3 (`runs/revision_3.0.rst`).
* Both levels laid out anew on release 2.0's outline, pins and pin order, with the abstract equal to release 2.0's, and signed off with the release bars in one clean run of `make signoff`, which ran every project check with no failed step: scan shift and four-state simulations of both levels, the rate switch in zero delay and with SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing, the hold cells by cause with their limits, the spare counts, pictures and grid, the abstract comparison with its fault check, the ECO kit's fault checks, the floorplan fault check, the hand-off folder and the figures of the integration notes.
* `runs/signoff.csv` holds the figures of `fcle_port` and `zinnia_fcle` from release 3.0's layouts, the only configurations that main signs off.
* CI (`.ci/run`, which calls `make ci`) passed on fresh clones of `451482f` (1,292 s, beside the release run at low priority) and of `109f9dd` (1,363 s, beside a sign-off run) with an empty HOME, 5 passed, 0 failed each. On `7a055ad`, with the machine to itself, CI took 1,221 s (5 passed, 0 failed), about the aim of 20 minutes.

Open:

* Nothing is on sign-off's pending list, which is `tb/pending` (empty).
* An unchanged level of a future metal-only ECO can't be judged by sign-off's frozen check. Sign-off 1.6d was tried again on release 3.0's port on 2026-12-26 and still refuses both starts: the start build's database ("incompatible database schema revision 0.139 > 0.129") and a DEF equal to the final one ("frozen.start is the final layout itself"). At the kit's next use the frozen check and each goal on one of its figures stand in the pending list as `tool:` rows of that configuration, and `make eco-unchanged-compare-LEVEL` compares the DEF's body with the start's in their place (specification, Functional ECO).
* The edit and layer fault checks of the metal-only step (`make eco-metal-edit-fault`, `make eco-metal-layer-fault`) need a real metal-only change and wait for the next one, since revision 3 folds the only patch there was. The capacity fault check runs in `make signoff`.

Weaknesses, listed but not targets:

* Hold margins are thin by design: the port meets hold at FF by 2.2 ps, the top by 5.1 ps and flat timing by 4.7 ps. The routed stage trims hold cells to a margin of 3 ps on the flow's own extraction.
* The top's setup slack is 24 ps lower than release 2.1's, on the transmit readers' `request_word` to `request_left` paths, whose registers split high in the register tree and move with any change of its sinks (`runs/revision_3.0.rst`).
* Mutant survivors are listed with their reasons (`runs/revision_3.0.rst`, `runs/bench_and_mutants.rst`).
* The port loopback bench runs the two ports 200 ppm apart, the top-level bench's largest offset, and no run goes beyond it.
* Hold cells that stay at their causes: 263 on the top's inputs and 199 on scan paths, 325 on the port's inputs (`make hold-cells-LEVEL`).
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
| `make signoff` | release 3.0: both levels from a clean checkout to GDS with their views, the sign-off command on `fcle_port` and `zinnia_fcle`, and every project check: the netlist simulations, the measurements, the hold cells, the spare counts, pictures and grid, the abstract against release 2.0's committed LEFs, the fault checks, the hand-off folder and the figures of the integration notes; ends on `N passed, N failed`. `SIGNOFF_OPTIONS=--release` gives release runs |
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
| `make abstract-compare`, `make abstract-compare-fault` | both levels' hand-off LEFs against release 2.0's, committed in `flow/handoff/reference/release_2.0` (`ABSTRACT_REFERENCE=DIR` for another release's), and the comparison seen to fail on a broken LEF |
| `make revision-cases` | revision 3's new bench runs on release 2.1's patched RTL and port netlists (built from `f9911d2`) and on this checkout's, in one table; fails on any run against its expectation |
| `make spare-grid-LEVEL`, `make spare-grid-fault` | the placed spare groups against the reach, the share and release 1.2's ECO and D-1's delta, and that check seen to fail on broken inputs |
| `make units`, `make model`, `tb/run.sh [RUN...]` | unit benches, Murphi models, the top-level bench |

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
