#!/usr/bin/env python3
"""Detailed router's markers by kind, layer and the nets that they involve.

Usage: marker_summary.py REPORT [CLASS=NETLIST ...]

REPORT is a marker report of detailed_route (-output_drc). Each CLASS names a
file with one net name a line, for example the clock trunk nets. A marker
counts in the first class that holds one of its nets, else as "supply" when a
source is VDD or VSS, else as "signal". A report with no marker in it, or a
line that is not understood, is an error.
"""
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)\s*$")
SUPPLY = {"VDD", "VSS"}


def read_markers(path):
    markers = []
    kind = None
    sources = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                sources = []
                continue
            match = SOURCES.match(line)
            if match and kind is not None:
                sources = match.group(1).split()
                continue
            match = BOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), sources, (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not markers:
        sys.exit(f"{path}: no markers")
    return markers


def net_names(sources):
    names = []
    for source in sources:
        prefix, _, name = source.partition(":")
        if prefix == "net":
            names.append(name)
    return names


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    classes = []
    for argument in sys.argv[2:]:
        label, _, path = argument.partition("=")
        with open(path) as names:
            classes.append((label, {line.strip() for line in names if line.strip()}))
    markers = read_markers(sys.argv[1])

    by_layer = collections.Counter()
    by_class = collections.Counter()
    layers = []
    labels = [label for label, _ in classes] + ["supply", "signal"]
    for kind, layer, sources, _, _ in markers:
        if layer not in layers:
            layers.append(layer)
        by_layer[kind, layer] += 1
        nets = net_names(sources)
        label = "signal"
        for name, members in classes:
            if any(net in members for net in nets):
                label = name
                break
        else:
            if any(net in SUPPLY for net in nets):
                label = "supply"
        by_class[kind, label] += 1

    kinds = sorted({kind for kind, _, _, _, _ in markers})
    layers.sort(key=lambda name: (name[0] != "M", name))
    width = max(len(kind) for kind in kinds) + 2
    print(f"{len(markers)} markers in {sys.argv[1]}")
    print()
    print("kind".ljust(width) + "".join(layer.rjust(8) for layer in layers))
    for kind in kinds:
        print(kind.ljust(width) + "".join(str(by_layer[kind, layer]).rjust(8) for layer in layers))
    print()
    print("kind".ljust(width) + "".join(label.rjust(12) for label in labels))
    for kind in kinds:
        print(kind.ljust(width) + "".join(str(by_class[kind, label]).rjust(12) for label in labels))


if __name__ == "__main__":
    main()
