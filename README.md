# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

Release 1.0 is commit `bc274a6`. Both levels are signed off: SIGNOFF PASS at `fcle_port` and at `zinnia_fcle`, as release runs (`signoff run --release`), in one run of `make signoff` from a clean checkout of that commit, in which every project check passed too and the hand-off folder was built (`runs/release_1.0.rst`). The figures below come from that run unless a row names another. The RTL is frozen at commit `f22b5f6` (see the specification, RTL freeze). The release note is `doc/release_1.0.rst`. Later commits change documents, run records, the bench (three new cases for mutant survivors) and the rate-switch report. One of those bench cases switches port 0 four more times, after the specification's test, and the report then failed both rate-switch steps of `make signoff`, since it counted exactly five switches a port. The report now judges the first five switches of each port as the specification's test, checks that every other port moves frames during each of them, holds any further switch to the same phase and recovery rules, and names each switch's kind in the log.

## Targets

| Target | Specification | Measured (`bc274a6`) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +25.3 ps, top +57.3 ps | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +7.4 ps (shift, FF), top +12.9 ps (FF) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met; worst setup +54.4 ps at SS, worst hold +2.0 ps in shift at FF | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 333.4 ps, lclk 424 ps, rx_clk 172 ps | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 72.7 ps within the top; within each port core_clk 4.5 ps, lclk 7.4 ps, rx_clk 5.0 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 87.912 x 65.61 um (5,767.9 um2); top 267.57 x 372.87 um (99,768.8 um2, 1.394) | sign-off `goals` |
| Starting utilization | ports 58%, top 52% | 57.98% and 51.98% of the fixed outline | `make measure` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.22%, top 1.16%, flat 1.19% | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.19%, top 0.95% | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | routed port netlist, zero delay: 588 ps, 5.0 cycles; with its SDF the switch adds nothing to the clock path's own 584 ps | `runs/rate_switch.log`, `runs/rate_switch_sdf.log` |
| Line rate, four ports at 64GFC | at least 99% | 99.94% | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 17,848 synthesized, 20,307 placed; top 60,798 logic cells, 73,230 placed | sign-off `size` |
| Coverage | 90% of lines and branches | 96.6% and 92.5% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 93.3% and 80%; port 86.7% and 75%. The bench of `11a9816` adds cases that raise control to 85% at both levels (mutant runs of that commit, `runs/bench_and_mutants.rst`) | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts, 384,378 bits compared at the top | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 126.1 mW: four ports of 10.54 mW and 83.9 mW of top, 38.6 mW of it in the SRAMs | sign-off `power` |

## What is closed and what is open

Closed:

* Specification, interface note, budgets, constraints (every exception with its reason, checked against the SDCs by `make check-constraints`), floorplan and clock plan, integration notes, and the review table (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL of both levels, frozen at `f22b5f6`; the self-checking top-level bench (twelve runs) and the unit benches.
* The flow of both levels to GDS on a fixed outline: synthesis, scan, floorplan, power grid, placement, clock trees (a designed trunk at the top with the SRAM clocks 40 ps ahead of the registers), routing, a routed ECO stage, extraction, the GDS merge. Stages rebuild by the content of their inputs (`runs/rebuild_by_content.rst`).
* Sign-off of both levels in one clean run (SIGNOFF PASS, release bars), and every project check in `make signoff`: scan shift and four-state simulations of both levels, the rate switch on the routed port netlist in zero delay and with its SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing, and the hold cells by cause.
* The hand-off folder (`make handoff`, below).
* Equivalence of the placed netlists of both levels with the RTL, in CI.
* CI (`make ci`) passed on a fresh clone of `6e6cdb5` with an empty HOME: 5 passed, 0 failed.

Open: nothing is on the pending list, which is `tb/pending` (empty). The top-level testbench is frozen as it stands after `11a9816`, and its files change no more; the list of open items moved into `tb/` beside it, since sign-off reads only one.

Weaknesses, listed but not targets:

* Hold cells: 820 in the port and 2,296 at the top (`runs/hold_cells.rst`), mostly for the receive bus (timed at the pin against a 167 ps tree), the SRAM pins (50 ps hold time, drivers clocked with the SRAMs) and scan. The fixes at the cause that the record names were not applied in this release.
* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0; three credits bound such streams far lower still (specification, Receive pool).
* The top's RTL reads past the end of four arrays (the pool's slot table, the queues of the pool writers and the receive stream, the discard counters of the register bridge), where the language gives no value; the top's equivalence proof lets the netlist hold any value there.
* A frame cut after at most one word loses its SOF code on m_axis (interface note).
* The hand-off manifest names the commit of the checkout that built the folder; the layouts carry no commit of their own.
* Mutant survivors: in the release run six at the top and nine in the port, within the bars. After the release, `11a9816` adds bench cases for three of them; the twelve left are listed with their reasons (`runs/bench_and_mutants.rst`).

## Hand-off views

`make handoff` builds `build/handoff/` from the final databases (the integration notes describe each file):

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

The test command is `make ci`. It runs sign-off's function checks of both levels (coverage and mutants included), the unit benches, the constraints-note check, the flow of the port through global placement with its floorplan check and equivalence proof, sign-off's early check of both levels, and the top through global placement with its equivalence proof. It ends on a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off folder; ends on `N passed, N failed`. `SIGNOFF_OPTIONS=--release` gives release runs |
| `make gds-fcle_port`, `make gds-zinnia_fcle` | a level to GDS with its netlist, DEF and SPEF; the port also writes its LEF and Liberty views |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | the flow of a level up to a stage |
| `make handoff` | the hand-off folder |
| `make measure`, `make hold-cells-LEVEL` | the project's measurements of the targets that sign-off does not take, and the hold cells by cause |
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
| `scripts/` | the sign-off run's phases, the stage input records, the constraints-note check and small generators |
| `model/` | Murphi models and cycle models of the bank schedules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, budgets, constraints, floorplan, integration notes, review table, release note |
| `runs/` | the table of runs, their records, pictures, the rate-switch logs and the recorded sign-off figures |
