# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

Release 2.1 is commit `f9911d2`. It is release 2.0 (`d718010`) with two faults of the port's link reset fixed in the metal layers alone, on release 2.0's spare cells: a port that left ACTIVE on LR sent one cycle of LRR before its flush and counted it as sent, and a core reset did not void the LRR already sent (review table, D-1 and D-1b). Release 2.0's routed port is rewired on seven spare gates with new wires on M1 to M3, its base layers and every layer from V3 up unchanged, and the top is release 2.0's layout around four copies of it, with the same abstract at both levels. The change is the patch `eco/link_reset.patch` of `rtl/` and `tb/`, which `make` applies to a copy: main's RTL stays RTL revision 2 (frozen at `4ce788f`), and release 2.0 still builds from its commit. Both ECO configurations (`fcle_port-eco`, `zinnia_fcle-eco`) are signed off: SIGNOFF PASS at both, as release runs (`signoff run --release`), in one run of `make signoff` from a clean checkout of that commit (36 steps passed; the one failed step is the open case D-2), which built release 2.0 of both levels, made the metal-only ECO, ran every project check on the ECO'd layouts and built the hand-off folder (`runs/release_2.1.rst`). A third fault of the link reset (D-2) needs a base-layer revision and stays open, with its failing case. The figures below come from that run unless a row names another; release 2.0's are in brackets where they moved. The ECO is recorded in `runs/eco_2.1.rst`, and the release notes are `doc/release_2.1.rst`, `doc/release_2.0.rst`, `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`. Releases 1.0 to 2.0 build from their own commits.

## Targets

| Target | Specification | Measured (`f9911d2`; release 2.0 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +23.7 ps, top +89.1 ps, as in release 2.0 | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +6.5 ps (gfc64, FF), top +5.0 ps (shift, FF), as in release 2.0 | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met; worst setup +81.8 ps at SS, worst hold +2.3 ps in gfc32 at FF | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 359.2 ps, lclk 459.8 ps, rx_clk 173.2 ps (173.1) | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 22.4 ps within the top's registers; within each port core_clk 5.6 ps, lclk 8.0 ps, rx_clk 5.3 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 87.912 x 65.61 um (5,767.9 um2); top 267.57 x 372.87 um (99,768.8 um2, 1.394), release 2.0's | sign-off `goals` |
| Metal-only change | no cell added, removed, resized or moved; port's V3 to M5 unchanged; top unchanged on every layer | port: 0, 0, 0, 0, 16 nets routed again on M1 to M3, V3 to M5 unchanged; top: 0, 0, 0, 0, 0 nets rerouted, every layer kept | sign-off `frozen`, `goals` |
| The new cases | fail on release 2.0, pass on 2.1 | D-1 (reset_link) and D-1b (reset_core) fail on release 2.0's RTL and port netlists and pass on the patched RTL, the ECO'd port's netlists and the top's netlist (whose gate simulation runs the port from its patched RTL); D-2 open (`make lrr-fill-case` fails on both) | sign-off `bench`, `gatesim`; `runs/eco_2.1.rst` |
| Same abstract as release 2.0 | pins and size equal | both LEFs equal to release 2.0's in size, pins, pin shapes and order (and so to release 1.2's) | `make eco-abstract-compare` |
| Starting utilization | ports 58%, top 52% | 57.91% and 51.98% of the core at the floorplan, release 2.0's floorplans | `make measure` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.21%, top 1.55%, flat 1.37% | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.20%, top 0.95% | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | ECO'd port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.39 cycles | `build/eco/rate_switch/rate_switch_run.log`, `rate_switch_sdf_run.log` of the run |
| Line rate, four ports at 64GFC | at least 99% | 99.94% | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 17,889 logic cells in the patched RTL's synthesis (17,824), 20,105 placed as in release 2.0; top 60,925 logic cells, 71,552 placed | sign-off `size`, `placement` |
| Hold cells | at most 410 (port) and 1,148 (top) | port 341, top 479 | `make hold-cells-LEVEL` |
| Spare cells | about 1% of placed instances, every register within 25 um (port) or 40 um (top) of a group | port 192 in 16 groups, 7 used by the ECO (3 INV, 3 NOR2, 1 NAND2 in groups 0, 1 and 4) and 185 left; top 841 in 72 groups, none used | `make spares-LEVEL`, `runs/eco_2.1.rst` |
| Cell area | reported | port 3,371.5 um2, top 11,473.1 um2 without macros, release 2.0's | sign-off `placement` |
| Coverage | 90% of lines and branches | top bench on the patched RTL: 98.1% and 96.5% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 96.7% and 80.0%; port 86.7% and 85.0%, as in release 2.0; the one survivor in the changed module is release 2.0's and changes nothing (`runs/eco_2.1.rst`) | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 125.08 mW: four ports of 10.53 mW and 82.98 mW of top, 38.56 mW of it in the SRAMs; leakage 0.0092 mW in a port and 1.58 mW at the top | sign-off `power` |

## What is closed and what is open

Closed:

* Specification (with its change list, its link-reset table as release 2.1 has it, and the metal-only mode of the ECO kit), interface note, budgets, constraints (every exception with its reason, checked against the SDCs by `make check-constraints`), floorplan and clock plan (with the spare grid), integration notes measured from the release run, and the review table with the link-reset faults (D-1, D-1b, D-2) and the review of the metal-only plan (MR-1 to MR-5) (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL revision 2 of both levels, frozen at `4ce788f`, and release 2.1's patch of it (`eco/link_reset.patch`): LR_RX sends LRR only once flushed and never in the cycle that starts the flush (D-1), and a core reset clears the record that LRR was sent (D-1b). The patch's bench cases, steps of the reset_link and reset_core runs of the top-level bench, fail on release 2.0's RTL and port netlists and pass on the patched RTL and on both ECO'd netlists in sign-off.
* The metal-only ECO step (`make eco-metal-fcle_port`): the delta found over every value of each changed register's support, seven spare gates within 21.4 um of what they join, the edit with its check of the changed pins, 16 nets routed on M1 to M3 with every other net held, the layer comparison, the views with the LEF equal to release 2.0's, and the proof of the ECO'd port against the patched RTL. Its capacity check, layer comparison and pin check are each seen to fail in `make signoff` (`make eco-metal-fault`, `make eco-metal-edit-fault`).
* Sign-off of both ECO configurations in one clean run (SIGNOFF PASS, release bars), with `[frozen]` on release 2.0's final DEFs: no cell added, removed, resized or moved at either level, the port's V3 to M5 and the top's every layer unchanged, no net of the top rerouted. Every project check ran on the ECO'd layouts in the same `make signoff`: scan shift and four-state simulations of both levels, the rate switch in zero delay and with SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing, the hold cells by cause with their limits, the spare counts (used and left) and pictures, the abstract comparison against release 2.0's LEFs with its fault check, the kit's fault checks, the hand-off folder and the figures of the integration notes.
* `runs/signoff.csv` holds the ECO configurations' figures from release 2.1's layouts and the levels' own from release 2.0's; no recorded figure is older than release 2.0.
* CI (`.ci/run`, which calls `make ci`) runs sign-off's function checks on the ECO configurations (patched RTL and bench) with the lock judged on the checkout's own `tb/`. It passed on fresh clones of `f9911d2` (1,020 s, beside the release run at low priority) and of `9bb568d` (878 s) with an empty HOME, 5 passed, 0 failed each.

Open:

* D-2: a port that ends a link reset from LR_RX with a frame waiting sends the frame's SOF right behind LRR, and a peer that leaves LRR_RX on IDLE alone drops the frame and its credit. Every fix tried changes a D net with wires on V3 and above, which a metal-only change must leave alone, so it waits for the next base-layer revision. Its case runs with `+lrr_fill` in the credit run, outside the sign-off runs, and `make lrr-fill-case` fails on release 2.0's and 2.1's RTL alike; `make signoff` counts it as its one failed step (`runs/release_2.1.rst`).
* A core reset that arrives after the port has entered LRR_RX still lets it send IDLE before it is flushed again. The metal-only step found no way to send LR there from start nets without wires from V3 up. No bench step covers it yet (specification, Link reset).
* Settled or listed in the specification (Link reset): the port acts on single LR, LRR and IDLE words (kept, with the reason), and an rx reset's made-up IDLE from the empty elastic store can end a link reset early (listed for the next base-layer revision).
* Nothing is on sign-off's pending list, which is `tb/pending` (empty).

Weaknesses, listed but not targets:

* The unchanged top's DEF carries a first comment line that names the start database, because sign-off's frozen check refuses a start whose file, its tool header aside, equals the final one ("frozen.start is the final layout itself"). With the line it compares the two layouts, and they are equal in every kept respect.
* The metal-only step rewires D inputs only and rectifies at most two start nets and six gates per register, over at most 22 support variables; spare flops stay unused. A register whose D net has wires on V3 or above can't be changed, which is what keeps D-2 open.
* Control mutants of the top are at 80.0%, as in release 2.0, over the bar of 70%. Its survivors are listed with their reasons (`runs/bench_and_mutants.rst`, `runs/revision_2.0.rst`).
* Hold margins are thin by design: the top meets hold at FF by 5.0 ps and flat timing by 2.3 ps.
* 21 registers of the top, in the keep-out around the ports, lie 40 to 56 um from the nearest spare group.
* Hold cells that stay at their causes: 259 on the top's inputs and 163 on scan paths, 306 on the port's inputs (`make hold-cells-LEVEL`).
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
