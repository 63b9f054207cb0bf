#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal  # noqa: E402
import metal_splice  # noqa: E402


def sections(text):
    """Every section of a DEF but NETS, and the NETS entries by name."""
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        parts[name] = metal.def_section(text, name)
    head = text[:text.index("\nCOMPONENTS")]
    parts["HEADER"] = "\n".join(line for line in head.splitlines() if not line.startswith("#"))
    nets = {}
    for chunk in metal.entries(metal.def_section(text, "NETS")):
        nets[chunk.split()[0]] = chunk
    return parts, nets


def shapes(name, entry, vias):
    """Each wire piece of a net as (layers, shape): segments, vias and patches."""
    found = []
    layer = None
    layer_set = set()
    last = None
    for step in metal_splice.wire_steps(name, entry, True):
        words = step.split()
        if words[0] == "path":
            layer = words[1]
            layer_set = {layer}
            last = None
        elif words[0] == "point":
            point = tuple(words[1:])
            if last is not None:
                found.append((layer_set, ("segment", layer, last, point)))
            last = point
        elif words[0] == "via":
            # A path that goes on after a via lies on one of the via's layers.
            layer_set = vias.get(words[1], {words[1]})
            found.append((layer_set, ("via", words[1], last)))
            layer = words[1]
        elif words[0] == "rect":
            found.append((layer_set, ("rect", layer, last, tuple(words[1:]))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start build's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO'd final DEF")
    parser.add_argument("--nets", required=True, help="the nets that the step routed again")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held-layers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers = metal.layer_order(args.tech_lef)
    vias = metal.lef_vias([args.tech_lef], set(layers))
    texts = []
    for path in (args.start, args.eco):
        with open(path, encoding="utf-8") as stream:
            texts.append(stream.read())
    start_parts, start_nets = sections(texts[0])
    eco_parts, eco_nets = sections(texts[1])
    for chunk in metal.entries(start_parts["VIAS"]):
        words = chunk.replace(";", " ").split()
        vias[words[0]] = {word for word in words if word in layers}
    with open(args.nets, encoding="utf-8") as stream:
        routed = {line.strip().replace("[", "\\[").replace("]", "\\]") for line in stream if line.strip()}
    held = set(args.held_layers)

    failures = []
    for name in ("HEADER", "COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        if start_parts[name] != eco_parts[name]:
            failures.append(f"{name} differ from the start DEF")

    counts = {"start": Counter(), "eco": Counter()}
    rerouted = []
    for name in sorted(set(start_nets) | set(eco_nets)):
        start_entry = start_nets.get(name, "")
        eco_entry = eco_nets.get(name, "")
        start_shapes = shapes(name, start_entry, vias) if start_entry else []
        eco_shapes = shapes(name, eco_entry, vias) if eco_entry else []
        for label, pieces in (("start", start_shapes), ("eco", eco_shapes)):
            for piece_layers, piece in pieces:
                for layer in piece_layers:
                    counts[label][layer] += 1
        if start_entry == eco_entry:
            continue
        if name not in routed:
            failures.append(f"net {name} changed, and the step did not route it")
            continue
        rerouted.append(name)
        start_held = sorted(piece for piece_layers, piece in start_shapes if piece_layers & held)
        eco_held = sorted(piece for piece_layers, piece in eco_shapes if piece_layers & held)
        if start_held != eco_held:
            failures.append(f"net {name} changed on the held layers")

    special = {"start": Counter(), "eco": Counter()}
    for label, parts in (("start", start_parts), ("eco", eco_parts)):
        for word in re.split(r"[\s()]+", parts["SPECIALNETS"]):
            if word in layers:
                special[label][word] += 1
            elif word in vias:
                for layer in vias[word]:
                    special[label][layer] += 1

    report = [f"start {args.start}, ECO {args.eco}",
              f"nets in the start DEF {len(start_nets)}, in the ECO'd DEF {len(eco_nets)}, "
              f"new {len(set(eco_nets) - set(start_nets))}, gone {len(set(start_nets) - set(eco_nets))}, "
              f"routed again {len(rerouted)}",
              "layer  start signal  ECO signal  change  start special  ECO special"]
    for layer in layers:
        if not any(counts[label][layer] or special[label][layer] for label in ("start", "eco")):
            continue
        change = counts["eco"][layer] - counts["start"][layer]
        mark = "  held" if layer in held else ""
        report.append(f"{layer:5}  {counts['start'][layer]:12}  {counts['eco'][layer]:10}  {change:+6}  "
                      f"{special['start'][layer]:13}  {special['eco'][layer]:11}{mark}")
        if layer in held and (change or special["eco"][layer] != special["start"][layer]):
            failures.append(f"layer {layer} is held and has {change:+d} signal shapes")
    report.append("nets routed again: " + " ".join(rerouted))
    report += [f"FAIL {failure}" for failure in failures]
    report.append("metal_compare: " + ("FAIL" if failures else "PASS") +
                  f", held layers {' '.join(args.held_layers)}; cells, pins and special nets "
                  + ("differ" if any("differ" in failure for failure in failures) else "equal"))
    with open(args.report, "w", encoding="utf-8") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
