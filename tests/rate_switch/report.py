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
    r"min_high_ps (\d+) min_low_ps (\d+) recovery_lclk32 (" + NUMBER + r"|none) first_period_ps (\d+|none) "
    r"expected_period_ps (\d+) both_gates_events (\d+) both_gates_ps (\d+) link_resets (\d+)$")
PORT = re.compile(
    r"^RATE_SWITCH_PORT port (\d) switches (\d+) overlapping (\d+) min_high_ps (\d+) min_low_ps (\d+) "
    r"unknown_edges (\d+) both_gates_events (\d+) both_gates_ps (\d+) link_resets (\d+) activations (\d+)$")
ERRORS = re.compile(r"^RATE_SWITCH_ERRORS (\d+)$")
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
                "high": int(fields[4]), "low": int(fields[5]),
                "recovery": None if fields[6] == "none" else float(fields[6]),
                "first_period": None if fields[7] == "none" else int(fields[7]), "period": int(fields[8]),
                "both_events": int(fields[9]), "both_ps": int(fields[10]), "link_resets": int(fields[11])})
        elif match := PORT.match(line):
            values = [int(value) for value in match.groups()]
            ports[values[0]] = dict(zip(["switches", "overlapping", "high", "low", "unknown", "both_events",
                                         "both_ps", "link_resets", "activations"], values[1:]))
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
    for port in range(4):
        records = switches[port]
        if len(records) != SWITCHES_PER_PORT:
            failures.append(f"port {port}: {len(records)} switches recorded, not {SWITCHES_PER_PORT}")
        for index, record in enumerate(records):
            label = f"port {port} switch {record['switch']}"
            expected = "64->32" if index % 2 == 0 else "32->64"
            if record["direction"] != expected:
                failures.append(f"{label}: direction {record['direction']}, expected {expected}")
            if min(record["high"], record["low"]) < arguments.phase_limit:
                failures.append(f"{label}: phase of {min(record['high'], record['low'])} ps")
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
        if summary["switches"] != SWITCHES_PER_PORT or summary["overlapping"]:
            failures.append(f"port {port}: {summary['switches']} CTRL changes, {summary['overlapping']} during a switch")
        if min(summary["high"], summary["low"]) < arguments.phase_limit:
            failures.append(f"port {port}: phase of {min(summary['high'], summary['low'])} ps in the run")
        if summary["unknown"]:
            failures.append(f"port {port}: {summary['unknown']} unknown values on the mux output or gate enables")
        if summary["both_events"]:
            failures.append(f"port {port}: both gates enabled {summary['both_events']} times in the run")
        if summary["link_resets"] or summary["activations"] != 1:
            failures.append(f"port {port}: {summary['link_resets']} link resets, {summary['activations']} link-ups")

    # LOG
    source = arguments.netlist.with_name(arguments.netlist.name + ".source")
    source = source.read_text().strip() if source.is_file() else "the flow"
    digest = hashlib.sha256(arguments.netlist.read_bytes()).hexdigest() if arguments.netlist.is_file() else "missing"
    out = [
        "Rate-switch test of the port netlist",
        "",
        f"netlist         {arguments.netlist} (u_port0 to u_port3, top and bench in RTL)",
        f"sha256          {digest}",
        f"netlist source  {source}",
        f"cell models     {arguments.models}",
        f"delays          {arguments.delays}",
        f"run             top-level testbench, run rate_switch, {arguments.seconds} s",
        "mux output      u_clocking.u_mux.u_or/Y of each port",
        "switch time     the lclk edge on which the CTRL speed bit (u_regs.speed) takes the written value,",
        "                that is the CTRL write reaching the lclk domain",
        "recovery        lclk32 cycles (2352 ps) from that edge to the end of the first lclk cycle at the",
        "                new rate, whose word is the first that passes again",
        "phase window    from one old period before that edge to 16 lclk32 cycles after it",
        f"limits          phase {arguments.phase_limit} ps, recovery {arguments.recovery_limit:g} lclk32 cycles, "
        "gate enables never both high",
    ]
    if arguments.note:
        out.append(f"note            {arguments.note}")
    out += [
        "",
        "port  switch  time (ns)   direction  high (ps)  low (ps)  recovery (lclk32)  both gates (ps)",
    ]
    for port in range(4):
        for record in switches[port]:
            recovery = "none" if record["recovery"] is None else f"{record['recovery']:.2f}"
            out.append(f"{port:>4}  {record['switch']:>6}  {record['time']:>9.3f}   {record['direction']:<9}  "
                       f"{record['high']:>9}  {record['low']:>8}  {recovery:>17}  {record['both_ps']:>15}")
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
        out.append(f"{port:>4}  {'-' if switch_phase is None else switch_phase:>26}  "
                   f"{'-' if run_phase is None else run_phase:>21}  "
                   f"{'-' if worst is None else f'{worst:.2f}':>20}  {summary.get('link_resets', '-'):>11}")
    out += [
        "",
        f"traffic         {len(bench_errors)} bench errors, "
        f"{sum(ports.get(port, {}).get('link_resets', 0) for port in range(4))} link resets, "
        f"bench result {' '.join(bench_result) or 'missing'}",
        f"bench figures   {'; '.join(figures) or 'none'} (pcs_tx_clk, from the last edge at the old rate)",
        f"minimum phase   {min(phases) if phases else 'none'} ps",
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
