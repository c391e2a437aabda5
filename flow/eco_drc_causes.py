#!/usr/bin/env python3
# ============================================================================
# eco_drc_causes.py : router violations of an ECO route by rule and cause
# ============================================================================
#
# Usage: eco_drc_causes.py DRC_REPORT ECO_CELLS_TSV ECO_ROUTE_NETS_TSV
#
# A violation's cause is taken from its sources and place: the nets that the
# ECO left without wires ("new"), the other nets ("kept"), and whether its box
# lies within one site of a cell that the ECO inserted or resized.

import re
import sys
from collections import Counter

SITE_UM = 0.054
HEADER_CELLS = "kind\tcell\tmaster\tx0\ty0\tx1\ty1"
HEADER_NETS = "cause\tnet\tx0\ty0\tx1\ty1"


def fail(message):
    print(f"eco_drc_causes: FAIL: {message}")
    sys.exit(1)


def read_table(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != header:
        fail(f"unexpected header in {path}")
    rows = [line.split("\t") for line in lines[1:]]
    for number, row in enumerate(rows, start=2):
        if len(row) != len(header.split("\t")):
            fail(f"{path}, line {number}: {len(row)} fields")
    return rows


def read_violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    violations = []
    for block in re.split(r"(?m)^violation type: ", text)[1:]:
        lines = block.splitlines()
        rule = lines[0].strip()
        sources = []
        box = None
        layer = None
        for line in lines[1:]:
            line = line.strip()
            if line.startswith("srcs:"):
                sources = line.split()[1:]
            elif line.startswith("bbox"):
                match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
                if not match:
                    fail(f"unparsed line in {path}: {line}")
                box = tuple(float(value) for value in match.groups()[:4])
                layer = match.group(5)
            elif line:
                fail(f"unparsed line in {path}: {line}")
        if box is None:
            fail(f"violation without a box in {path}: {rule}")
        violations.append((rule, layer, sources, box))
    return violations


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_drc_causes.py DRC_REPORT ECO_CELLS_TSV ECO_ROUTE_NETS_TSV")
    violations = read_violations(sys.argv[1])
    cells = [row for row in read_table(sys.argv[2], HEADER_CELLS) if row[0] in ("inserted", "resized")]
    new_nets = {row[1] for row in read_table(sys.argv[3], HEADER_NETS) if row[0] in ("eco", "access")}
    changed_boxes = [tuple(float(value) for value in row[3:7]) for row in cells]
    changed_names = {row[1] for row in cells}

    # Changed cells by row of 0.27 um, for a quick search
    by_row = {}
    for box in changed_boxes:
        by_row.setdefault(round(box[1] / 0.27), []).append(box)

    def near_changed(box):
        for row in range(round(box[1] / 0.27) - 1, round(box[3] / 0.27) + 2):
            for cell in by_row.get(row, []):
                if (box[0] <= cell[2] + SITE_UM and box[2] >= cell[0] - SITE_UM
                        and box[1] <= cell[3] and box[3] >= cell[1]):
                    return True
        return False

    causes = Counter()
    rules = Counter()
    for rule, layer, sources, box in violations:
        nets = [source[4:] for source in sources if source.startswith("net:")]
        instances = [source.split(":", 1)[1] for source in sources if not source.startswith("net:")]
        new = sum(net in new_nets for net in nets)
        kept = len(nets) - new
        if new and kept:
            kind = "new net against kept net"
        elif new:
            kind = "new nets only"
        elif kept:
            kind = "kept nets only"
        else:
            kind = "cells only"
        if any(name.rsplit("/", 1)[0] in changed_names or name in changed_names for name in instances):
            kind += ", changed cell named"
        place = "at a changed cell" if near_changed(box) else "elsewhere"
        causes[(kind, place)] += 1
        rules[(rule, layer)] += 1

    print(f"Router violations of {sys.argv[1]}: {len(violations)}")
    print(f"{len(new_nets)} nets without wires after the ECO, {len(changed_boxes)} inserted or resized cells")
    print()
    print(f"{'rule':<28} {'layer':<6} {'count':>7}")
    for (rule, layer), count in sorted(rules.items(), key=lambda item: -item[1]):
        print(f"{rule:<28} {layer:<6} {count:>7}")
    print()
    print(f"{'sources':<44} {'place':<18} {'count':>7}")
    for (kind, place), count in sorted(causes.items(), key=lambda item: -item[1]):
        print(f"{kind:<44} {place:<18} {count:>7}")


if __name__ == "__main__":
    main()
