# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M2 to M4 shown](doc/zinnia_fcle.png)

Release 1.1 is commit `75d46e4`, the first revision of release 1.0 (`bc274a6`). Both levels are signed off: SIGNOFF PASS at `fcle_port` and at `zinnia_fcle`, as release runs (`signoff run --release`), in one run of `make signoff` from a clean checkout of that commit, which also ran every project check and built the hand-off folder (`runs/release_1.1.rst`). The figures below come from that run unless a row names another. Release 1.1 recovers the hold cells of release 1.0 at their causes: 346 in the port (820 in 1.0) and 610 at the top (2,296), against targets of 410 and 1,148 that a step of `make signoff` now enforces (`runs/hold_cells_1.1.rst`). The RTL is still frozen at commit `f22b5f6` (see the specification, RTL freeze), and the top-level testbench is the locked one. The release notes are `doc/release_1.1.rst` and `doc/release_1.0.rst`; release 1.0 stays at its own commit.

The rate-switch report judges the first five switches of each port as the specification's test, checks that every other port moves frames during each of them, holds any further switch to the same phase and recovery rules, and names each switch's kind in the log. Before that fix, the bench's later switches of port 0 failed both rate-switch steps of `make signoff` on release 1.0's commit, since the report counted exactly five switches a port.

## Targets

| Target | Specification | Measured (`75d46e4`; release 1.0 in brackets where it moved) | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +33.7 ps (+25.3), top +64.7 ps (+57.3) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +2.6 ps (gfc64, FF; +7.4), top +4.7 ps (FF; +12.9) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met; worst setup +69.9 ps at SS, worst hold +0.5 ps in shift at FF (+54.4, +2.0) | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 342.0 ps (333.4), lclk 436 ps (424), rx_clk 171 ps (172) | `make measure` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 18.9 ps within the top's registers (release 1.0's 72.7 ps counted the SRAM clock pins as registers); within each port core_clk 5.1 ps, lclk 7.4 ps, rx_clk 5.5 ps | `make measure` |
| Outline | port at most 5,770 um2; top at most 99,800 um2, 1.35 to 1.45 high over wide | port 87.912 x 65.61 um (5,767.9 um2); top 267.57 x 372.87 um (99,768.8 um2, 1.394) | sign-off `goals` |
| Starting utilization | ports 58%, top 52% | 57.98% and 51.98% of the fixed outline | `make measure` |
| Top channels | at most 12 um | 11.79 um | `make measure` |
| SLVT share | at most 35% of instances | port 1.24%, top 1.16%, flat 1.20% (1.22%, 1.16%, 1.19%) | `make measure` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.19%, top 0.95% (0.19%, 0.95%) | sign-off `ir`, `make measure` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | routed port netlist, zero delay: 588 ps, 5.00 cycles; with its SDF 5.39 cycles | `runs/rate_switch.log`, `runs/rate_switch_sdf.log` |
| Line rate, four ports at 64GFC | at least 99% | 99.94% | bench run `workload` |
| Size | cells at most 1.5 times the planned 48,000 (port) and 122,000 (top) | port 17,842 logic cells, 19,958 placed (20,307); top 61,083 logic cells, 71,502 placed (60,798 and 73,230) | sign-off `size` |
| Hold cells | at most 410 (port) and 1,148 (top), half of release 1.0 | port 346 (820), top 610 (2,296) | `make hold-cells-LEVEL` |
| Cell area | reported | port 3,370.1 um2 (3,391.3), top 11,449.2 um2 without macros (11,557.6) | sign-off `placement` |
| Coverage | 90% of lines and branches | 98.0% and 96.3% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 93.3% and 85.0%; port 86.7% and 85.0% | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts at both levels | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |
| Power (workload, TT) | reported | 125.77 mW (126.1): four ports of 10.51 mW (10.54) and 83.72 mW of top, 38.62 mW of it in the SRAMs; leakage 0.0098 mW in a port (0.09%) and 1.58 mW at the top (1.89% of the top's own); release 1.0's records give no leakage | sign-off `power` |

## What is closed and what is open

Closed:

* Specification, interface note, budgets, constraints (every exception with its reason, checked against the SDCs by `make check-constraints`), floorplan and clock plan, integration notes, and the review table (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL of both levels, frozen at `f22b5f6`; the self-checking top-level bench (twelve runs) and the unit benches.
* The flow of both levels to GDS on a fixed outline: synthesis, scan, floorplan, power grid, placement, clock trees (a designed trunk at the top, with the SRAM clocks 80 ps at SS ahead of the registers that drive them), routing, a routed ECO stage with hold margins derived from measured wire differences, a trim of the hold cells that the extracted wires do not need and a slew repair of the test-control nets, extraction, the GDS merge. Stages rebuild by the content of their inputs (`runs/rebuild_by_content.rst`).
* Sign-off of both levels in one clean run (SIGNOFF PASS, release bars), and every project check in `make signoff`: scan shift and four-state simulations of both levels, the rate switch on the routed port netlist in zero delay and with its SDF, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, flat timing, and the hold cells by cause with their limits (410 in the port, 1,148 at the top).
* The hand-off folder (`make handoff`, below).
* Equivalence of the placed netlists of both levels with the RTL, in CI.
* CI (`.ci/run`, which calls `make ci`) passed on a fresh clone of `75d46e4` with an empty HOME and the locked bench: 5 passed, 0 failed.

Open: nothing is on the pending list, which is `tb/pending` (empty). The top-level testbench is frozen as it stands after `11a9816`, and its files change no more; the list of open items moved into `tb/` beside it, since sign-off reads only one.

Weaknesses, listed but not targets:

* Hold margins are thin by design: the trim leaves each level the margin derived in the budgets note and no more, so the port meets hold at FF by 2.6 ps and flat timing in shift by 0.5 ps.
* Hold cells that stay at their causes (`runs/hold_cells_1.1.rst`): 216 on the port's receive bus (three delay cells a bit against 105 ps of receive-tree insertion at FF; a bypass at the pin cut the insertion by 20 ps but not the count), 223 on the host inputs and 209 on scan chains at the top (an early root for the input registers moved the need onto the scan chains), 43 on the port's shift paths (core_clk has no test branch inside the port).
* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0; three credits bound such streams far lower still (specification, Receive pool).
* The top's RTL reads past the end of four arrays (the pool's slot table, the queues of the pool writers and the receive stream, the discard counters of the register bridge), where the language gives no value; the top's equivalence proof lets the netlist hold any value there.
* A frame cut after at most one word loses its SOF code on m_axis (interface note).
* The hand-off manifest names the commit of the checkout that built the folder; the layouts carry no commit of their own.
* Mutant survivors within the bars (top 93.3% of all and 85% of control, port 86.7% and 85% in the release run of 1.1); those left are listed with their reasons (`runs/bench_and_mutants.rst`).
* The integration notes keep release 1.0's measured figures, with a paragraph on what release 1.1 moved; they were not measured again.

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
| `scripts/` | the sign-off run's phases, the stage input records, the constraints-note check and small generators |
| `model/` | Murphi models and cycle models of the bank schedules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, budgets, constraints, floorplan, integration notes, review table, release note |
| `runs/` | the table of runs, their records, pictures, the rate-switch logs and the recorded sign-off figures |
