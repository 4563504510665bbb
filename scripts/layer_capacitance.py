#!/usr/bin/env python3
"""Extracted capacitance per um of routed signal nets, by the layer that carries most of each.

Reads a level's routed DEF (wire length of each net by layer) and its SPEF (each net's total
capacitance), and prints, for every layer, the nets longer than MIN_UM with more than SHARE of
their wire on it: their count and their capacitance per um (mean, median, 90th percentile,
largest). Clock nets are left out. The global-route repair of the top takes M7's figure from
this (flow/route_global_top.tcl, runs/hold_margin.rst).

    scripts/layer_capacitance.py DEF SPEF [MIN_UM [SHARE]]

Exit 2 when a file is missing, a net of the DEF has no SPEF entry, or no net qualifies.
"""
import re
import statistics
import sys


def def_lengths(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"layer_capacitance: no NETS section in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[start:text.index("END NETS", start)]
    lengths = {}
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match or "USE CLOCK" in record:
            continue
        per_layer = {}
        for seg in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*([-\d]+)\s+([-\d]+)\s*(?:[-\d]+\s*)?\)"
                               r"\s*\(\s*([-\d*]+)\s+([-\d*]+)", record):
            layer, x1, y1, x2, y2 = seg.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
        if per_layer:
            lengths[match.group(1).replace("\\", "")] = per_layer
    return lengths


def spef_caps(path):
    names, caps = {}, {}
    scale = 1000.0  # pF to fF; checked against *C_UNIT below
    for line in open(path):
        if line.startswith("*C_UNIT"):
            unit = line.split()[2]
            scale = {"PF": 1000.0, "FF": 1.0}.get(unit)
            if scale is None:
                sys.exit(f"layer_capacitance: unknown capacitance unit {unit} in {path}")
        elif line.startswith("*D_NET"):
            parts = line.split()
            caps[names.get(parts[1], parts[1])] = float(parts[2]) * scale
        elif not caps:
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match:
                names["*" + match.group(1)] = match.group(2).replace("\\", "")
    return caps


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    min_um = float(sys.argv[3]) if len(sys.argv) > 3 else 50.0
    share = float(sys.argv[4]) if len(sys.argv) > 4 else 0.8
    try:
        lengths, caps = def_lengths(sys.argv[1]), spef_caps(sys.argv[2])
    except OSError as error:
        print(f"layer_capacitance: {error}")
        sys.exit(2)
    by_layer, missing = {}, 0
    for name, per_layer in lengths.items():
        total = sum(per_layer.values())
        if total < min_um:
            continue
        if name not in caps:
            missing += 1
            continue
        layer, length = max(per_layer.items(), key=lambda item: item[1])
        if length / total > share:
            by_layer.setdefault(layer, []).append(caps[name] / total)
    if missing:
        print(f"layer_capacitance: {missing} routed nets have no SPEF entry")
        sys.exit(2)
    if not by_layer:
        print("layer_capacitance: no net qualifies")
        sys.exit(2)
    print(f"layer_capacitance: signal nets over {min_um:g} um with over {share:.0%} of their wire on one layer, fF per um")
    for layer, values in sorted(by_layer.items()):
        values.sort()
        print(f"{layer} {len(values):5d} nets  mean {statistics.mean(values):.3f}  median {values[len(values) // 2]:.3f}"
              f"  p90 {values[int(len(values) * 0.9)]:.3f}  max {values[-1]:.3f}")


if __name__ == "__main__":
    main()
