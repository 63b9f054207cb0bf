# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

Release 1.2 is commit `0c6d2ad`. It is release 1.1 (`75d46e4`) with one functional ECO at both levels: every frame on m_axis now carries its own SOF code on its first beat, every frame with the frame error bit carries EOFa on its last beat, and a frame of one beat carries its own words (the interface note states the rule; `runs/eco_1.2.rst` is the ECO's record). The ECO is a patch in `eco/` that make applies to a copy of the frozen RTL, reference model and bench, and scripts that copy the changed registers' cones into release 1.1's routed databases, the port first. Both levels are signed off with their ECO configurations (`fcle_port-eco`, `zinnia_fcle-eco`): SIGNOFF PASS at both, as release runs (`signoff run --release`), in one run of `make signoff` from a clean checkout of that commit, which rebuilt release 1.1, applied both ECOs, ran every project check on the ECO'd layouts and built the hand-off folder from them (`runs/release_1.2.rst`). The figures below come from that run unless a row names another. The RTL and the bench in `rtl/` and `tb/` stay frozen as release 1.1 has them (commit `f22b5f6` and the locked bench), so release 1.1's databases still build. The release notes are `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`; releases 1.1 and 1.0 build from their own commits.

## Targets

| Target | Specification | Measured (`0c6d2ad`, ECO'd layouts; release 1.1 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +33.7 ps, top +59.1 ps (+64.7) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +2.5 ps (gfc64, FF; +2.6), top +4.5 ps (shift, FF; +4.7) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met; worst setup +61.1 ps at SS, worst hold +0.8 ps in shift at FF (+69.9, +0.5) | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 342.1 ps (342.0), lclk 436 ps, rx_clk 171 ps | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 18.9 ps within the top's registers; within each port core_clk 5.1 ps, lclk 7.5 ps (7.4), rx_clk 5.5 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 87.912 x 65.61 um (5,767.9 um2); top 267.57 x 372.87 um (99,768.8 um2, 1.394) | sign-off `goals` |
| Starting utilization | ports 58%, top 52% | 57.98% and 52.00% of the core at the floorplan, which the ECO keeps (release 1.1's README gave 51.98% for the top from an older run; its release run measured 52.00% as well) | `make measure` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.24%, top 1.16%, flat 1.20% | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.19%, top 0.95% | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | ECO'd port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.39 cycles | `runs/rate_switch.log`, `runs/rate_switch_sdf.log` |
| Line rate, four ports at 64GFC | at least 99% | 99.94% | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 17,824 logic cells, 19,998 placed (17,842 and 19,958); top 61,163 logic cells, 71,714 placed (61,083 and 71,502) | sign-off `size`, `placement` |
| Hold cells | at most 410 (port) and 1,148 (top) | port 346, top 610 | `make hold-cells-LEVEL` |
| ECO: start cells moved | none | 0 at both levels | sign-off `frozen`, goal `cells_moved` |
| ECO: cells added, removed, resized | within the patch's own count | port 45, 5, 0 (bounds 45, 5, 0); top 296, 84, 0 (bounds 296, 84, 0); nets rerouted 74 and 599 | sign-off `frozen`, `goals` |
| Cell area | reported | port 3,373.0 um2 (3,370.1), top 11,465.9 um2 without macros (11,449.2) | sign-off `placement` |
| Coverage | 90% of lines and branches | top bench on the patched RTL: 98.1% (98.0) and 96.3% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 93.3% and 85.0%; port 86.7% and 85.0% | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 125.81 mW (125.77): four ports of 10.51 mW and 83.76 mW of top (83.72), 38.62 mW of it in the SRAMs; leakage 0.0098 mW in a port and 1.58 mW at the top | sign-off `power` |

## What is closed and what is open

Closed:

* Specification, interface note, budgets, constraints (every exception with its reason, checked against the SDCs by `make check-constraints`), floorplan and clock plan, integration notes, and the review table (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL of both levels, frozen at `f22b5f6`, and the locked top-level bench (twelve runs) with the unit benches; release 1.2's RTL, reference model and bench are that RTL and bench with release 1.2's patch (`eco/frame_codes.patch` at `0c6d2ad`).
* The flow of both levels to GDS on a fixed outline: synthesis, scan, floorplan, power grid, placement, clock trees (a designed trunk at the top, with the SRAM clocks 80 ps at SS ahead of the registers that drive them), routing, a routed ECO stage with hold margins derived from measured wire differences, a trim of the hold cells that the extracted wires do not need and a slew repair of the test-control nets, extraction, the GDS merge. Stages rebuild by the content of their inputs (`runs/rebuild_by_content.rst`).
* The functional ECO of release 1.2 on release 1.1's routed databases of both levels (`eco/`): the patched RTL's synthesis, a register-by-register comparison with the frozen netlist (seen to find a changed gate by `make eco-cones-fault`), the changed registers' cones copied in with new cells and buffers only, no start cell moved, the changed nets routed again with no violation, and the port's new views read by the top's ECO.
* The new bench case (a step of the `errors` run): frames cut after zero, one and two words by loss of sync, NOS, OLS, LR, the domain resets and a full receive FIFO, on several ports. It fails on release 1.1's RTL (`make eco-case-frozen` at `0c6d2ad`, in its `make signoff`) and in sign-off's gate simulation of release 1.1's netlists of both levels (`make eco-case-frozen-netlist-LEVEL` at `0c6d2ad`, recorded in `runs/eco_1.2.rst`), and passes on the patched RTL and on both ECO netlists.
* Sign-off of both ECO'd levels in one clean run (SIGNOFF PASS, release bars, `[frozen]` and `levels` included), and every project check on the ECO'd layouts in `make signoff`: equivalence of both ECO'd netlists with the patched RTL, scan shift and four-state simulations of both levels, the rate switch on the ECO'd port netlist in zero delay and with its SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing, and the hold cells by cause with their limits (410 in the port, 1,148 at the top).
* The hand-off folder from the ECO'd databases (`make eco-handoff` in the release run of `0c6d2ad`, below).
* CI (`.ci/run`, which calls `make ci`) passed on fresh clones of `0c6d2ad` (1,066 s) and `01b2341` (1,122 s) with an empty HOME: 5 passed, 0 failed each. Its function checks run on the patched RTL with the ECO configurations.

Open: nothing is on the pending list, which is `tb/pending` (empty).

Weaknesses, listed but not targets:

* The ECO adds an edge buffer for every start signal that a new cone reads (18 in the port, 112 at the top), since loads hung straight on the start nets cost the top 59 ps of setup slack on the flow's extraction in a trial run. The top's worst setup slack still fell from +64.7 to +59.1 ps, on the path from `u_port1` to a pool writer's `rxq_ready`.
* No routing layer is kept under `[frozen]`: the start nets whose pins changed had wires on every layer up to the top routing layer, and destroying and redrawing them changes each layer. The keeps are ports, pins, pin order, outline, clock trees and placement.
* Of the new case's causes, only loss of sync and the full receive FIFO put cut frames on m_axis. Frames cut by NOS, OLS, LR and the domain resets are flushed or lost as the specification says, so those steps check that nothing wrong arrives rather than the codes of a delivered frame. The word counts of the reset and full-FIFO cuts are nominal.
* Hold margins are thin by design: the port meets hold at FF by 2.5 ps and flat timing in shift by 0.8 ps.
* Hold cells that stay at their causes (`runs/hold_cells_1.1.rst`): 216 on the port's receive bus, 223 on the host inputs and 209 on scan chains at the top, 43 on the port's shift paths.
* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0; three credits bound such streams far lower still (specification, Receive pool).
* The top's RTL reads past the end of four arrays (the pool's slot table, the queues of the pool writers and the receive stream, the discard counters of the register bridge), where the language gives no value; the top's equivalence proof lets the netlist hold any value there. The ECO leaves them for the next full RTL revision, since a defined value would change about 1,500 register cones at the top.
* The hand-off manifest names the commit of the checkout that built the folder; the layouts carry no commit of their own.
* Mutant survivors within the bars (top 93.3% of all and 85% of control, port 86.7% and 85%); those left are listed with their reasons (`runs/bench_and_mutants.rst`).
* The integration notes keep release 1.0's measured figures, with paragraphs on what releases 1.1 and 1.2 moved; they were not measured again.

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

The test command is `make ci`. It runs sign-off's function checks of both levels on the patched RTL (coverage and mutants included), the unit benches, the constraints-note check, the flow of the port through global placement with its floorplan check and equivalence proof, sign-off's early check of both levels, and the top through global placement with its equivalence proof. It ends on a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | release 1.1 of both levels from a clean checkout, both ECOs, the sign-off command on each ECO'd level, the project's own checks on them and the hand-off folder; ends on `N passed, N failed`. `SIGNOFF_OPTIONS=--release` gives release runs |
| `make eco-fcle_port`, `make eco-zinnia_fcle`, `make eco-equivalence-LEVEL` with `ECO_PATCH=FILE` | a level's functional ECO of a patch on the final database of a start build (`ECO_START`, this build by default), and its proof against the patched RTL (specification, Functional ECO) |
| `make eco-cones-fault` | the cone comparison seen to fail on the port's own netlist |
| `make gds-fcle_port`, `make gds-zinnia_fcle` | a level to GDS with its netlist, DEF and SPEF; the port also writes its LEF and Liberty views |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | the flow of a level up to a stage |
| `make handoff` | the hand-off folder |
| `make integration-figures`, `make integration-figures-fault` | every figure of the integration notes from one run's build folder, with the file that gives it (`FIGURES_BUILD`, and `FIGURES_LAYOUTS=eco` for release 1.2's run), and the same seen to fail on a copy of the run with one figure removed |
| `make measure`, `make hold-cells-LEVEL` | the project's measurements of the targets that sign-off does not take, and the hold cells by cause against the level's limit |
| `make hold-cells-limit-fault`, `make hold-margin-LEVEL` | the hold-cell limit seen to fail on the port's own records; the flow's hold slack against sign-off's, endpoint by endpoint (needs a sign-off run of the level) |
| `make scan-shift-LEVEL`, `four-state-LEVEL`, `rate-switch`, `rate-switch-sdf` | the netlist simulations |
| `make check-constraints`, `make equivalence-LEVEL` | the constraints note against the SDCs, and the placed netlist against the RTL |
| `make picture-LEVEL` | the routed layout as a picture |
| `make units`, `make model`, `tb/run.sh [RUN...]` | unit benches, Murphi models, the top-level bench |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), the four tools that `tools/README.rst` lists with the steps they run, Verilator, OpenROAD for the pictures, KLayout for the GDS merge, and rumur for `make model`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | RTL: package and wrappers, the port partition, the top |
| `tb/`, `tests/` | top-level testbench and reference model; unit benches, netlist benches and their faults |
| `constraints/` | SDCs of both levels for gfc64, gfc32 and shift, and the view SDCs |
| `flow/`, `tools/` | stage scripts, settings, measurements and the hand-off; the tool layer |
| `eco/` | the functional ECO kit: the cone comparison, the level scripts and the writer of the patched sources' design files |
| `scripts/` | the sign-off run's phases, the stage input records, the constraints-note check, the reader of the integration notes' figures and small generators |
| `model/` | Murphi models and cycle models of the bank schedules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, budgets, constraints, floorplan, integration notes, review table, release note |
| `runs/` | the table of runs, their records, pictures, the rate-switch logs and the recorded sign-off figures |
