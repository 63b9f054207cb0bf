# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

Release 2.0 is commit `d718010`. It is a base-layer revision of release 1.2 (`0c6d2ad`): release 1.2's functional ECO is folded into the RTL, the RTL's reads past an array's end return defined values, and both levels are laid out anew with spare cells for later metal-only changes, keeping release 1.2's abstract (die, core, pin shapes, layers and order, macro places, power grid and clock plan). The RTL of release 2.0 is RTL revision 2, frozen at `4ce788f` (specification, RTL freeze and Change list). Both levels are signed off with their own configurations (`fcle_port`, `zinnia_fcle`): SIGNOFF PASS at both, as release runs (`signoff run --release`), in one run of `make signoff` from a clean checkout of that commit, which built both levels, ran every project check and built the hand-off folder (`runs/release_2.0.rst`). The figures below come from that run unless a row names another; release 1.2's are in brackets where they moved. The revision itself is recorded in `runs/revision_2.0.rst`, and the release notes are `doc/release_2.0.rst`, `doc/release_1.2.rst`, `doc/release_1.1.rst` and `doc/release_1.0.rst`. Releases 1.0 to 1.2 build from their own commits.

## Targets

| Target | Specification | Measured (`d718010`; release 1.2 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +23.7 ps (+33.7), top +89.1 ps (+59.1) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +6.5 ps (gfc64, FF; +2.5), top +5.0 ps (shift, FF; +4.5) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met; worst setup +81.8 ps at SS, worst hold +2.3 ps in gfc32 at FF (+61.1, +0.8 in shift) | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 359.2 ps (342.1), lclk 459.8 ps (436), rx_clk 173.1 ps (171.2) | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 22.4 ps within the top's registers (18.9); within each port core_clk 5.6 ps (5.1), lclk 8.0 ps (7.5), rx_clk 5.3 ps (5.5) | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 87.912 x 65.61 um (5,767.9 um2); top 267.57 x 372.87 um (99,768.8 um2, 1.394), both release 1.2's | sign-off `goals` |
| Same abstract as release 1.2 | pins and size equal | both LEFs equal to release 1.2's in size, pins, pin shapes and order | `make abstract-compare` |
| Starting utilization | ports 58%, top 52% | 57.91% and 51.98% of the core at the floorplan (57.98, 52.00) | `make measure` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.21%, top 1.55%, flat 1.37% (1.24, 1.16, 1.20) | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.20%, top 0.95% (0.19, 0.95) | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.39 cycles | `build/rate_switch/rate_switch_run.log`, `rate_switch_sdf_run.log` of the run |
| Line rate, four ports at 64GFC | at least 99% | 99.94% | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 17,824 logic cells, 20,105 placed (19,998); top 60,925 logic cells (61,163), 71,552 placed (71,714) | sign-off `size`, `placement` |
| Hold cells | at most 410 (port) and 1,148 (top) | port 341 (346), top 479 (610) | `make hold-cells-LEVEL` |
| Spare cells | about 1% of placed instances, every register within 25 um (port) or 40 um (top) of a group | port 192 in 16 groups (0.95%), worst register 13.2 um; top 841 in 72 groups (1.18%), 23.6 um, but for 21 registers in the keep-out around the ports (up to 56.0 um) | `make spares-LEVEL`, floorplan note |
| Cell area | reported | port 3,371.5 um2 (3,373.0), top 11,473.1 um2 without macros (11,465.9) | sign-off `placement` |
| Coverage | 90% of lines and branches | top bench: 98.1% and 96.5% (96.3) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 96.7% (93.3) and 80.0% (85.0); port 86.7% and 85.0% | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 125.08 mW (125.81): four ports of 10.53 mW and 82.98 mW of top (83.76), 38.56 mW of it in the SRAMs; leakage 0.0092 mW in a port and 1.58 mW at the top | sign-off `power` |

## What is closed and what is open

Closed:

* Specification (with its change list), interface note, budgets, constraints (every exception with its reason, checked against the SDCs by `make check-constraints`), floorplan and clock plan (with the spare grid), integration notes measured again from the release run, and the review table (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL revision 2 of both levels, frozen at `4ce788f`: release 1.2's ECO folded in, and the top's reads past an array's end defined. The locked top-level bench (twelve runs, release 1.2's bench) and the unit benches, among them a writer bench that kills the one mutant survivor in the new logic.
* Equivalence of both levels' placed netlists with the RTL, undefined values not free at either level (`make equivalence-LEVEL`), and sign-off's `equiv` and `rtl`.
* The flow of both levels to GDS on release 1.2's outline and pins: synthesis, scan, floorplan with frozen pins, power grid, placement with the spare stage, clock trees (a designed trunk at the top), routing, a routed ECO stage with hold margins from measured wire differences, a trim of unneeded hold cells with a repair of the modes that it leaves under their margins, a slew repair of the test-control nets, extraction, the GDS merge. Stages rebuild by the content of their inputs.
* Spare cells at both levels, counted, drawn and classed apart from the hold cells; the ECO kit (`eco/`), which takes a patch and a start build and keeps the spares, with its cone comparison seen to fail in `make signoff`.
* Sign-off of both levels in one clean run (SIGNOFF PASS, release bars), and every project check in `make signoff`: scan shift and four-state simulations of both levels, the rate switch in zero delay and with SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing, the hold cells by cause with their limits, the spare counts and pictures, the abstract comparison's fault check, the hand-off folder and the figures of the integration notes.
* The abstract compared with release 1.2's LEFs before the release run and on the release run's views: equal (`runs/revision_2.0.rst`).
* CI (`.ci/run`, which calls `make ci`) passed on fresh clones of `b6a24fe` (1,249 s) and `d718010` (1,374 s), both beside a release run at low priority, and of `cacb09c` (1,051 s, with the machine to itself after its first five minutes), with an empty HOME: 5 passed, 0 failed each.

Open: nothing is on the pending list, which is `tb/pending` (empty).

Weaknesses, listed but not targets:

* Control mutants of the top are at 80.0% (85.0% in release 1.2). The one new survivor, in the pool writer's prediction of a free staging entry, is equivalent inside the receive pool and is killed by the writer's unit bench; the others are release 1.1's, listed with their reasons (`runs/bench_and_mutants.rst`, `runs/revision_2.0.rst`).
* The port's worst setup slack fell from +33.7 to +23.7 ps with the new synthesis and layout.
* Hold margins are thin by design: the top meets hold at FF by 5.0 ps and flat timing by 2.3 ps.
* 21 registers of the top, in the keep-out around the ports, lie 40 to 56 um from the nearest spare group.
* The ECO kit of the release commit closed a combinational loop in a trial ECO on release 2.0's port, which its proof caught; `0ba3b5e` fixes it after the release commit, and the trial then passed at both levels with every spare kept (`runs/revision_2.0.rst`). Mapping a change onto the spares is not part of the kit yet.
* Hold cells that stay at their causes: 259 on the top's inputs and 163 on scan paths, 306 on the port's inputs (`make hold-cells-LEVEL`).
* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0; three credits bound such streams far lower still (specification, Receive pool).
* The SRAM has a typical timing view only and an empty GDS cell; its timing at SS and FF and its power are derated estimates.
* The hand-off manifest names the commit of the checkout that built the folder; the layouts carry no commit of their own.
* `runs/signoff.csv` still holds release 1.2's ECO configurations' figures, which no configuration of main reads; the top's slack and wire length were renewed from release 2.0's layout, and the other recorded figures lie within 2% of the release run's.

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

The test command is `make ci`. It runs sign-off's function checks of both levels (coverage and mutants included) on release 2.1's patched RTL and bench, with the lock judged on the checkout's own files, the unit benches, the constraints-note check, the flow of the port through global placement with its floorplan check and equivalence proof, sign-off's early check of both levels, and the top through global placement with its equivalence proof. It ends on a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | release 2.1: release 2.0 of both levels from a clean checkout, the port's metal-only ECO of `eco/link_reset.patch` (`RELEASE_PATCH`) with its views, the top unchanged with the ECO'd port's GDS merged, the sign-off command on `fcle_port-eco` and `zinnia_fcle-eco`, and every project check on the layouts in `build/eco`, with the spare counts, the abstract against release 2.0's LEFs, the fault checks, the hand-off folder and the figures of the integration notes; ends on `N passed, N failed`. `SIGNOFF_OPTIONS=--release` gives release runs |
| `make eco-unchanged-LEVEL`, `make signoff-eco-LEVEL`, `make eco-CHECK` | a level without a change of its own copied into `build/eco` with its GDS merged anew; sign-off of a level's ECO'd layout; a project check (`scan-shift-LEVEL`, `measure`, `handoff`, `spares-LEVEL` and the others of `make signoff`) on the layouts in `build/eco` |
| `make eco-fcle_port`, `make eco-zinnia_fcle`, `make eco-equivalence-LEVEL` with `ECO_PATCH=FILE` | a level's functional ECO of a patch on the final database of a start build (`ECO_START`, this build by default), and its proof against the patched RTL (specification, Functional ECO) |
| `make eco-cones-fault` | the cone comparison seen to fail on the port's own netlist |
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
| `make abstract-compare ABSTRACT_REFERENCE=DIR`, `make abstract-compare-fault` | both levels' hand-off LEFs against a release's LEFs in DIR, and the comparison seen to fail on a broken LEF |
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
