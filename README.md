# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Placed top, ports on the east edge, SRAM array in the middle](doc/zinnia_fcle.png)

The figures below come from runs of commit `bba0f3b` (placement, bench) and the mutant run of the bench in `tb/` as committed after them, named beside them. The design is **not signed off**: the layout reaches global placement at both levels, and clock trees, routing, GDS and a full sign-off run are still to come.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | placed, ideal clocks: top +68.8 ps, port +44.6 ps worst slack | placement runs, `runs/runs.rst` |
| Link clock | 1176 ps (850 MHz) and 2352 ps | placed: port lclk +153.5 ps in gfc64, met in gfc32 | placement runs |
| Placed timing within 5% of each period | WNS no worse than -44 ps (core), -59 ps (lclk64) | met in gfc64, gfc32 and shift at both levels | placement runs |
| Setup and hold uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's early check passes both levels | `make early-fcle_port`, `make early-zinnia_fcle` |
| Line rate, four ports at 64GFC | at least 99% | 99.94% (`FIGURE line_rate_pct`) | bench run `workload` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | RTL: 588 ps, 3.5 cycles; netlist test not built yet | bench run `rate_switch` |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | open: no clock tree yet | |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | open: no clock tree yet | |
| Hold at FF | met | open: not repaired before the clock tree | |
| Starting utilization | ports 58%, top 52% | 58% and 52% at the floorplan | `doc/floorplan.rst` |
| Top channels | at most 12 um | 12 um | `doc/floorplan.rst` |
| SLVT share | at most 35% | only the clock cells of the wrappers (under 0.1%) | placement runs |
| Static IR drop | 3% shared as 1% port, 2% top | estimate at placement, default activity: 0.63% and 1.41% | `runs/runs.rst` |
| Size | port about 24,000 placed instances; top about 16,000 (locked limit 32,000 cells, 1.5 times allowed) | port 19,768 placed (17,901 synthesized) at `CDC_DEPTH` 12; top 61,431 synthesized cells, over the limit | placement runs |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20 | `signoff run ... --only mutants` |
| Coverage | 90% of lines and branches | passes | `signoff run ... --only coverage` |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the Murphi models of the credit protocol (`make model`), the full RTL of both levels, the self-checking top-level testbench (all twelve runs pass from the default start and from twenty random starts), the unit benches, the constraints of all three modes at both levels, synthesis, floorplan, power grid and placement of both levels with timing met at placement, and sign-off's early check of both levels.

Open, each listed with its figure in `signoff/pending`:

* The top's synthesized size is about 1.9 times the locked cell count (61,431 against 32,000), so sign-off's size check fails. Its flops (16,936) sit mostly in the transmit readers, the pool writers' staging and the bank registers that the schedules need.
* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0 (see the specification, Receive pool).
* Clock trees, routing, GDS, the scan shift simulation, the four-state simulation, flat timing and the rate-switch test on the routed netlist are not built yet.

## Running it

The test command is `make ci`. It runs sign-off's function checks of both levels, the unit benches, and the flow of the port through global placement with its floorplan check, the equivalence check of the placed netlist, and sign-off's early check of both levels. It ends on a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make place-fcle_port`, `make place-zinnia_fcle` | synthesis, floorplan, power grid and placement of a level |
| `make reports-LEVEL` | placed timing of every mode at the slow corner, and the static drop |
| `make picture-LEVEL` | the placed layout as a picture |
| `make units` | the unit benches in `tests/` |
| `make model` | the Murphi models (outside CI) |
| `tb/run.sh [RUN...]` | the top-level bench in Verilator |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the four tools that `tools/README.rst` lists with the steps they run, Verilator, OpenROAD for the pictures, and rumur for `make model`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | RTL: package and wrappers, the port partition, the top |
| `tb/`, `tests/` | top-level testbench and reference model; unit benches and their faults |
| `constraints/` | SDCs of both levels for gfc64, gfc32 and shift |
| `flow/`, `tools/` | stage scripts and settings; the tool layer |
| `model/` | Murphi models and cycle models of the bank schedules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, budgets, constraints, floorplan, review table |
| `runs/` | the table of runs, their records and pictures |
