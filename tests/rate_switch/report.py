#!/usr/bin/env python3
"""Rate-switch log of a port netlist run, judged against the phase and recovery limits."""

import argparse
import hashlib
import pathlib
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SWITCH = re.compile(
    r"^RATE_SWITCH port (\d) switch (\d+) time_ns (" + NUMBER + r") direction (64->32|32->64) "
    r"min_high_ps (\d+) min_low_ps (\d+) pin_high_ps (\d+) pin_low_ps (\d+) recovery_lclk32 (" + NUMBER + r"|none) first_period_ps (\d+|none) "
    r"expected_period_ps (\d+) both_gates_events (\d+) both_gates_ps (\d+) link_resets (\d+) "
    r"frames_at_start (\d+) (\d+) (\d+) (\d+)$")
PORT = re.compile(
    r"^RATE_SWITCH_PORT port (\d) switches (\d+) overlapping (\d+) min_high_ps (\d+) min_low_ps (\d+) "
    r"pin_high_ps (\d+) pin_low_ps (\d+) unknown_edges (\d+) both_gates_events (\d+) both_gates_ps (\d+) link_resets (\d+) "
    r"activations (\d+) frames (\d+)$")
STRETCH = re.compile(
    r"^RATE_SWITCH_STRETCH port (\d) from_ns (" + NUMBER + r") to_ns (" + NUMBER + r") cycles (\d+) "
    r"mux_high_ps (\d+) (\d+) mux_low_ps (\d+) (\d+) pin_high_ps (\d+) (\d+) pin_low_ps (\d+) (\d+)$")
ERRORS = re.compile(r"^RATE_SWITCH_ERRORS (\d+)$")
# The specification's test switches each port five times while the other three carry traffic. The
# first five switches of a port are that test; any later ones are further switches of the bench, held
# to the same rules.
SWITCHES_PER_PORT = 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim-log", required=True, type=pathlib.Path)
    parser.add_argument("--status", required=True)
    parser.add_argument("--seconds", default="unknown")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--delays", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--phase-limit", type=int, default=588)
    parser.add_argument("--recovery-limit", type=float, default=16.0)
    parser.add_argument("--note", default="")
    parser.add_argument("--generator", default="make rate-switch")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--top-side", type=pathlib.Path,
                        help="note of the delay given to the core-side inputs")
    parser.add_argument("--against-stretch", type=int, metavar="PS",
                        help="judge phases against the stretch before the first switch, less PS, in place of "
                             "the phase limit")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    failures = []
    lines = []
    if arguments.sim_log.is_file():
        lines = arguments.sim_log.read_text(errors="replace").splitlines()
    else:
        failures.append(f"no simulation output {arguments.sim_log}")
    if arguments.status != "0":
        failures.append(f"the simulator exited with status {arguments.status}"
                        + (" (time-out)" if arguments.status == "124" else ""))

    # PARSE
    switches = {port: [] for port in range(4)}
    ports = {}
    stretches = {}
    errors = None
    bench_errors = [line for line in lines if line.startswith("ERROR")]
    figures = [line for line in lines if line.startswith("FIGURE")]
    for line in lines:
        if not line.startswith("RATE_SWITCH"):
            continue
        if match := SWITCH.match(line):
            fields = match.groups()
            switches[int(fields[0])].append({
                "switch": int(fields[1]), "time": float(fields[2]), "direction": fields[3],
                "high": int(fields[4]), "low": int(fields[5]), "pin_high": int(fields[6]), "pin_low": int(fields[7]),
                "recovery": None if fields[8] == "none" else float(fields[8]),
                "first_period": None if fields[9] == "none" else int(fields[9]), "period": int(fields[10]),
                "both_events": int(fields[11]), "both_ps": int(fields[12]), "link_resets": int(fields[13]),
                "frames_at_start": [int(value) for value in fields[14:18]]})
        elif match := PORT.match(line):
            values = [int(value) for value in match.groups()]
            ports[values[0]] = dict(zip(["switches", "overlapping", "high", "low", "pin_high", "pin_low", "unknown",
                                         "both_events", "both_ps", "link_resets", "activations", "frames"], values[1:]))
        elif match := STRETCH.match(line):
            fields = match.groups()
            stretches[int(fields[0])] = dict(zip(
                ["from", "to", "cycles", "high", "high_max", "low", "low_max", "pin_high", "pin_high_max", "pin_low",
                 "pin_low_max"], [float(fields[1]), float(fields[2])] + [int(value) for value in fields[3:]]))
        elif match := ERRORS.match(line):
            errors = int(match.group(1))
        else:
            failures.append(f"unparsed line: {line}")

    # JUDGE
    bench_result = [line for line in lines if line.startswith("BENCH ")]
    if bench_result != ["BENCH PASS"]:
        failures.append(f"bench result {bench_result or 'missing'}")
    if bench_errors:
        failures.append(f"{len(bench_errors)} bench errors, the first: {bench_errors[0]}")
    if errors is None:
        failures.append("no error count from the monitor")
    elif errors:
        failures.append(f"the bench counted {errors} errors")
    # PHASE FLOORS
    # Without delays every phase must reach the limit. With them each phase at the mux output and
    # at the pin must reach the shortest of its kind in the stretch before the first switch, so the
    # switch adds nothing to the distortion that the clock path gives anyway.
    floors = {}
    for port in range(4):
        if arguments.against_stretch is None:
            floors[port] = {key: arguments.phase_limit for key in ("high", "low", "pin_high", "pin_low")}
            continue
        stretch = stretches.get(port)
        if stretch is None or stretch["cycles"] < 100:
            failures.append(f"port {port}: no stretch of 100 lclk cycles before the first switch")
            floors[port] = {key: arguments.phase_limit for key in ("high", "low", "pin_high", "pin_low")}
            continue
        floors[port] = {key: stretch[key] - arguments.against_stretch for key in ("high", "low", "pin_high", "pin_low")}
    places = {"high": "high at the mux output", "low": "low at the mux output", "pin_high": "high at pcs_tx_clk",
              "pin_low": "low at pcs_tx_clk"}
    checked = ("high", "low", "pin_high", "pin_low") if arguments.against_stretch is not None else ("high", "low")

    def short_phases(port, values, label):
        for key in checked:
            if values[key] < floors[port][key]:
                failures.append(f"{label}: phase of {values[key]} ps {places[key]}, under {floors[port][key]} ps")

    # TEST AND FURTHER SWITCHES
    # Each switch's traffic window runs to the next switch of any port, or to the end of the run. In
    # that window every other port must move at least one frame.
    timeline = sorted((record["time"], port, record) for port in range(4) for record in switches[port])
    for position, (_, port, record) in enumerate(timeline):
        record["test"] = record["switch"] <= SWITCHES_PER_PORT
        if position + 1 < len(timeline):
            frames_at_end = timeline[position + 1][2]["frames_at_start"]
        elif all(other in ports for other in range(4)):
            frames_at_end = [ports[other]["frames"] for other in range(4)]
        else:
            frames_at_end = None
        moved = {other: None if frames_at_end is None else frames_at_end[other] - record["frames_at_start"][other]
                 for other in range(4) if other != port}
        record["others_frames"] = None if frames_at_end is None else min(moved.values())
        for other, count in moved.items():
            if count is not None and count <= 0 and record["test"]:
                failures.append(f"port {port} switch {record['switch']}: port {other} moved no frame while it switched")

    for port in range(4):
        records = switches[port]
        if len(records) < SWITCHES_PER_PORT:
            failures.append(f"port {port}: {len(records)} switches recorded, fewer than the {SWITCHES_PER_PORT} "
                            "of the test")
        for index, record in enumerate(records):
            label = f"port {port} switch {record['switch']}"
            if record["others_frames"] is None:
                failures.append(f"{label}: no frame count of the other ports")
            expected = "64->32" if index % 2 == 0 else "32->64"
            if record["direction"] != expected:
                failures.append(f"{label}: direction {record['direction']}, expected {expected}")
            short_phases(port, record, label)
            if record["recovery"] is None:
                failures.append(f"{label}: lclk never stopped and restarted at the new rate")
            elif record["recovery"] > arguments.recovery_limit:
                failures.append(f"{label}: recovery {record['recovery']:.2f} lclk32 cycles")
            if record["first_period"] is not None and record["first_period"] != record["period"]:
                failures.append(f"{label}: first period {record['first_period']} ps, not {record['period']}")
            if record["both_events"]:
                failures.append(f"{label}: both gates enabled for {record['both_ps']} ps")
            if record["link_resets"]:
                failures.append(f"{label}: {record['link_resets']} link resets")
        summary = ports.get(port)
        if summary is None:
            failures.append(f"port {port}: no summary from the monitor")
            continue
        if summary["switches"] != len(records) or summary["overlapping"]:
            failures.append(f"port {port}: {summary['switches']} CTRL changes, {summary['overlapping']} during a switch")
        short_phases(port, summary, f"port {port} in the run")
        if summary["unknown"]:
            failures.append(f"port {port}: {summary['unknown']} unknown values on the mux output or gate enables")
        if summary["both_events"]:
            failures.append(f"port {port}: both gates enabled {summary['both_events']} times in the run")
        if summary["link_resets"] or summary["activations"] != 1:
            failures.append(f"port {port}: {summary['link_resets']} link resets, {summary['activations']} link-ups")

    # LOG
    stretch_mode = arguments.against_stretch is not None
    source = arguments.netlist.with_name(arguments.netlist.name + ".source")
    source = source.read_text().strip() if source.is_file() else "the flow"
    digest = hashlib.sha256(arguments.netlist.read_bytes()).hexdigest() if arguments.netlist.is_file() else "missing"
    out = [
        "Rate-switch test of the port netlist" + (", with the routed port's SDF" if stretch_mode else ""),
        "",
        f"netlist         {arguments.netlist} (u_port0 to u_port3, top and bench in RTL)",
        f"sha256          {digest}",
        f"netlist source  {source}",
        f"cell models     {arguments.models}",
        f"delays          {arguments.delays}",
    ]
    if arguments.top_side:
        top_side = arguments.top_side.read_text().strip() if arguments.top_side.is_file() else "missing"
        if top_side == "missing":
            failures.append(f"no note of the core-side delay {arguments.top_side}")
        out.append(f"top side        {top_side}")
    if stretch_mode:
        out += ["bench rule      the bench's own rule of 588 ps phases at pcsN_tx_clk is held off, because it",
                "                assumes ideal clocks. The phases are judged below."]
    out += [
        f"run             top-level testbench, run rate_switch, {arguments.seconds} s",
        "mux output      u_clocking.u_mux.u_or/Y of each port",
    ]
    if stretch_mode:
        out += ["pin             pcsN_tx_clk, the mux output after the port's lclk bypass, its transmit clock tree",
                "                and its output buffer"]
    out += [
        "switch time     the lclk edge on which the CTRL speed bit (u_regs.speed) takes the written value,",
        "                that is the CTRL write reaching the lclk domain",
        "recovery        lclk32 cycles (2352 ps) from that edge to the end of the first lclk cycle at the",
        "                new rate, whose word is the first that passes again",
        "phase window    from one old period before that edge to 16 lclk32 cycles after it",
        f"test            the first {SWITCHES_PER_PORT} switches of each port, made while the other three carry "
        "traffic (each",
        "                other port moves a frame before the next switch); later switches of the bench are",
        "                further ones, held to the same phase, recovery and gate rules",
        "other frames    fewest frames that another port moved from this switch to the next",
    ]
    if stretch_mode:
        out += [
            "stretch         the port at 64GFC with traffic, from the start of the bench's checks to its",
            "                first switch",
            f"limits          every phase at the mux output and at the pin at least the shortest of its kind in",
            f"                the stretch, less {arguments.against_stretch} ps; recovery {arguments.recovery_limit:g} "
            "lclk32 cycles, gate enables never both high",
        ]
    else:
        out.append(f"limits          phase {arguments.phase_limit} ps, recovery {arguments.recovery_limit:g} "
                   "lclk32 cycles, gate enables never both high")
    if arguments.note:
        out.append(f"note            {arguments.note}")

    if stretch_mode:
        out += ["", "Clock path without a switch (stretch), shortest to longest phase",
                "port  from (ns)  to (ns)  lclk cycles  mux high (ps)  mux low (ps)  pin high (ps)  pin low (ps)"]
        for port in range(4):
            stretch = stretches.get(port)
            if stretch is None:
                out.append(f"{port:>4}  none")
                continue
            spans = [f"{stretch[key]} to {stretch[key + '_max']}" for key in ("high", "low", "pin_high", "pin_low")]
            out.append(f"{port:>4}  {stretch['from']:>9.3f}  {stretch['to']:>7.3f}  {stretch['cycles']:>11}  "
                       f"{spans[0]:>13}  {spans[1]:>12}  {spans[2]:>13}  {spans[3]:>12}")
        out += ["", "Switches",
                "port  switch  kind     time (ns)   direction  mux high  mux low  pin high  pin low  "
                "recovery (lclk32)  both gates (ps)  other frames"]
    else:
        out += ["", "port  switch  kind     time (ns)   direction  high (ps)  low (ps)  recovery (lclk32)  "
                "both gates (ps)  other frames"]
    for port in range(4):
        for record in switches[port]:
            recovery = "none" if record["recovery"] is None else f"{record['recovery']:.2f}"
            kind = "test" if record["test"] else "further"
            others = "none" if record["others_frames"] is None else record["others_frames"]
            if stretch_mode:
                out.append(f"{port:>4}  {record['switch']:>6}  {kind:<7}  {record['time']:>9.3f}   "
                           f"{record['direction']:<9}  {record['high']:>8}  {record['low']:>7}  {record['pin_high']:>8}  "
                           f"{record['pin_low']:>7}  {recovery:>17}  {record['both_ps']:>15}  {others:>12}")
            else:
                out.append(f"{port:>4}  {record['switch']:>6}  {kind:<7}  {record['time']:>9.3f}   "
                           f"{record['direction']:<9}  {record['high']:>9}  {record['low']:>8}  {recovery:>17}  "
                           f"{record['both_ps']:>15}  {others:>12}")
    if stretch_mode:
        out += ["", "Shortest phase in the switches against the stretch (ps, switch less stretch)",
                "port  mux high      mux low       pin high      pin low       max recovery (lclk32)  link resets"]
    else:
        out += ["", "port  min phase in switches (ps)  min phase in run (ps)  max recovery (lclk32)  link resets"]
    phases = []
    recoveries = []
    for port in range(4):
        records = switches[port]
        summary = ports.get(port, {})
        switch_phase = min([min(r["high"], r["low"]) for r in records], default=None)
        run_phase = min(summary["high"], summary["low"]) if summary else None
        port_recoveries = [r["recovery"] for r in records if r["recovery"] is not None]
        worst = max(port_recoveries, default=None)
        if switch_phase is not None:
            phases.append(switch_phase)
        if run_phase is not None:
            phases.append(run_phase)
        recoveries.extend(port_recoveries)
        worst_text = "-" if worst is None else f"{worst:.2f}"
        if stretch_mode:
            cells = []
            for key in ("high", "low", "pin_high", "pin_low"):
                shortest = min([r[key] for r in records], default=None)
                base = stretches.get(port, {}).get(key)
                cells.append("-" if shortest is None or base is None else f"{shortest} ({shortest - base:+d})")
            out.append(f"{port:>4}  {cells[0]:<12}  {cells[1]:<12}  {cells[2]:<12}  {cells[3]:<12}  "
                       f"{worst_text:>21}  {summary.get('link_resets', '-'):>11}")
        else:
            out.append(f"{port:>4}  {'-' if switch_phase is None else switch_phase:>26}  "
                       f"{'-' if run_phase is None else run_phase:>21}  "
                       f"{worst_text:>20}  {summary.get('link_resets', '-'):>11}")
    if stretch_mode:
        figures = [figure for figure in figures if not figure.startswith("FIGURE min_phase_ps")]
    out += [
        "",
        f"traffic         {len(bench_errors)} bench errors, "
        f"{sum(ports.get(port, {}).get('link_resets', 0) for port in range(4))} link resets, "
        f"bench result {' '.join(bench_result) or 'missing'}",
        f"bench figures   {'; '.join(figures) or 'none'} (pcs_tx_clk, from the last edge at the old rate)",
    ]
    if stretch_mode:
        for key, label in (("high", "mux output"), ("pin_high", "pcs_tx_clk")):
            low_key = key.replace("high", "low")
            highs = [stretches[port][key] for port in stretches]
            lows = [stretches[port][low_key] for port in stretches]
            if highs and lows:
                out.append(f"{'distortion' if key == 'high' else '':<16}{label}: shortest high {min(highs)} ps, "
                           f"shortest low {min(lows)} ps, with no switch")
    else:
        out.append(f"minimum phase   {min(phases) if phases else 'none'} ps")
    out += [
        f"max recovery    {f'{max(recoveries):.2f}' if recoveries else 'none'} lclk32 cycles",
        "",
    ]
    out += [f"FAIL {failure}" for failure in failures]
    out.append("RATE SWITCH " + ("FAIL" if failures else "PASS"))
    arguments.out.write_text("\n".join(out) + "\n")
    print("\n".join(out[-len(failures) - 4:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
