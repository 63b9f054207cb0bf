# Zinnia-FCLE

Zinnia-FCLE is the link layer of a four-port 64GFC/32GFC Fibre Channel host adapter, built in ASAP7 for a 1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Each port aligns and decodes the receive words, checks the CRC, keeps BB credit with BB_SC recovery, frames and sends transmit frames, and crosses both streams to the core clock. The top holds a receive pool of eight 256x128 SRAMs shared by the four ports, a transmit buffer of four more, two 256-bit AXI4-Stream buses and a 16-bit register ring. The port partition `fcle_port` is hardened once and placed four times in the top `zinnia_fcle`.

![Routed top: ports on the east edge, the SRAM array west of them, routing on M1 to M4](doc/zinnia_fcle.png)

Both levels reach GDS. The port is signed off: SIGNOFF PASS in the run of `make signoff` from a clean checkout of commit `4814811`, and later commits add only top-level settings. The top is **not signed off**: its sign-off run of commit `2956cbb` passes every check but its size, which is over the locked cell count (levels passed in a second run, `--only levels`, with the port's GDS read where the port's own run of `4814811` had judged it). Its flow, flat timing and the project's own checks pass in runs of `2956cbb` too. The figures below name the run that made them. The RTL is frozen at commit `f22b5f6` (see the specification, RTL freeze).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 888 ps (1.125 GHz) | worst setup slack in every mode: port +25.3 ps, top +57.3 ps (`2956cbb`) | sign-off `slack` |
| Link clock | 1176 ps and 2352 ps | met in gfc64 and gfc32 at both levels | sign-off `slack` |
| Hold, SS, TT and FF | met | port +7.4 ps (shift, FF), top +12.9 ps (FF; `2956cbb`) | sign-off `slack` |
| Flat timing across the hierarchy | setup and hold met in every mode at SS and FF | met in every mode at SS and FF (`2956cbb`; hold +2.0 ps in shift at FF); `f31ace0` missed hold in shift at FF by 12.9 ps | `make flat-timing` |
| Uncertainty, derates, port budgets | 3%, 10 ps, 5% (10% on SRAMs), AXI 40%, PCS 45%, ring 50% | in the SDCs; sign-off's `sdc` and `clocks` checks pass at both levels | sign-off |
| Insertion delay | 600 ps (lclk, core_clk), 350 ps (rx_clk) | worst sink at SS, flat through the ports: core_clk 333 ps, lclk 424 ps, rx_clk 172 ps (`2956cbb`) | `make measure-clocks-LEVEL` |
| Skew | 100 ps (lclk, core_clk), 80 ps (rx_clk) | core_clk 72.7 ps within the top; within each port core_clk 4.5 ps, lclk 7.4 ps, rx_clk 5.0 ps (`2956cbb`) | `make measure-clocks-LEVEL` |
| Starting utilization | ports 58%, top 52% | 57.98% and 51.99% at the floorplan | `make measure-floorplan-LEVEL` |
| Top channels | at most 12 um | 11.79 um | `make measure-floorplan-zinnia_fcle` |
| SLVT share | at most 35% of instances | port 1.22%, top 1.16%, flat 1.19% | `make measure-vt-LEVEL` |
| Static IR drop | 3% shared as 1% port, 2% top | port 0.19%, top 0.77% (`2956cbb`) | sign-off `ir`, `make measure-ir` |
| Rate switch | no phase under 588 ps, traffic within 16 lclk32 cycles | routed port netlist, zero delay: 588 ps, 5.0 cycles | `make rate-switch`, `runs/rate_switch.log` |
| Line rate, four ports at 64GFC | at least 99% | 99.94% (`FIGURE line_rate_pct`) | bench run `workload` |
| Size | port about 24,000 placed instances; top about 16,000 (locked limit 32,000 cells, 1.5 times allowed) | port 20,307 placed (17,848 synthesized); top 60,798 cells, over the limit | sign-off `size` |
| Coverage | 90% of lines and branches | 96.6% and 92.5% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 86.7% (26 of 30) and 75% (15 of 20) | sign-off `mutants` |
| Scan | four chains a port, four at the top | every chain shifts, 384,378 bits compared at the top | `make scan-shift-LEVEL` |
| Four-state reset | no control output unknown after reset | port 8, top 10 control outputs known | `make four-state-LEVEL` |

## What is closed and what is open

Closed:

* Specification, interface note, budgets, constraints, floorplan and clock plan, and the review table (`doc/`); the Murphi models of the credit protocol (`make model`).
* RTL of both levels, frozen at `f22b5f6`; the self-checking top-level bench (twelve runs) and the unit benches.
* The flow of both levels to GDS: synthesis, scan, floorplan, power grid, placement, clock trees (a designed trunk at the top with the SRAM clocks 40 ps ahead of the registers), routing, a routed ECO stage, extraction, the port's LEF and per-corner Liberty views, and the GDS merge.
* Sign-off of the port (SIGNOFF PASS), and every check of the top but its size.
* CI (`make ci`) passes on a fresh clone of `3d3896e`: 4 passed, 0 failed.
* The project's own checks in `make signoff`, all passing: scan shift and four-state simulations of both levels, the rate switch on the routed port netlist, clock insertion, skew and slew, utilization, channels, SLVT share, the split of the static drop, the SRAMs' power share, and flat timing.

Open:

* The top's size, listed with its figure in `signoff/pending`: 60,798 cells against 48,000 allowed (32,000 planned). The plan's 16,000 instances for the top are far below what the bank schedules' staging and bank registers need (16,936 flops), so the locked limit may misstate what the statement of work asks of the top.

Weaknesses found on the way, listed but not targets:

* Streams of short frames (6 to 18 words, and a few other lengths) can't leave the pool at full rate on four ports at once, because every frame starts in bank 0 (specification, Receive pool).
* With the routed port's SDF at the slow corner the mux output shows 584 ps low phases against 588, and the bench stops (`runs/rate_switch_sdf.log`). The specification judges the rate switch in zero delay and leaves duty cycle to sign-off's pulse-width check, which passes (DR-8).
* The top's equivalence proof in CI is undecided within its budget; sign-off's own equivalence check passes at both levels.
* make rebuilds by file dates, not content.
* A frame cut after at most one word loses its SOF code on m_axis (interface note).
* About 600 hold cells in the port and 2,000 at the top, mostly for the receive bus, which is timed at the pin against its own clock, and for shift, where the trees of a level form one clock.

## Running it

The test command is `make ci`. It runs sign-off's function checks of both levels (coverage and mutants included), the unit benches, the flow of the port through global placement with its floorplan check, the equivalence check of the placed netlist, and sign-off's early check of both levels. It ends on a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks; ends on `N passed, N failed` |
| `make gds-fcle_port`, `make gds-zinnia_fcle` | a level to GDS with its netlist, DEF and SPEF; the port also writes its LEF and Liberty views |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | the flow of a level up to a stage |
| `make measure` | the project's measurements of the targets that sign-off does not take |
| `make scan-shift-LEVEL`, `four-state-LEVEL`, `rate-switch` | the netlist simulations |
| `make picture-LEVEL` | the routed layout as a picture |
| `make units`, `make model`, `tb/run.sh [RUN...]` | unit benches, Murphi models, the top-level bench |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), the four tools that `tools/README.rst` lists with the steps they run, Verilator, OpenROAD for the pictures, KLayout for the GDS merge, and rumur for `make model`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/port`, `rtl/top` | RTL: package and wrappers, the port partition, the top |
| `tb/`, `tests/` | top-level testbench and reference model; unit benches, netlist benches and their faults |
| `constraints/` | SDCs of both levels for gfc64, gfc32 and shift |
| `flow/`, `tools/` | stage scripts, settings and measurements; the tool layer |
| `model/` | Murphi models and cycle models of the bank schedules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design files |
| `doc/` | specification, interface, budgets, constraints, floorplan, review table |
| `runs/` | the table of runs, their records, pictures, and the rate-switch logs |
