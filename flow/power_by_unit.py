#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : the sign-off run's power per instance, summed by unit
# ============================================================================
#
# Reads power/instances.tsv of a sign-off run (one row per instance:
# instance, cell, internal, switching, leakage and total power in watts, at
# the run's workload activity) and sums it by unit, from the instance name.
# Clock buffers and gates, hold buffers, taps and fill have rows of their
# own, wherever they stand in the hierarchy. The rest of the top holds port
# buffers, reset synchronizers and the like.
# It makes no power figure of its own: the totals are the sign-off run's.
# The SRAM models carry no power, so each SRAM instance also counts the
# figure that the limits file gives it ([power] macro_mw), as sign-off does.
# A missing file or figure, a wrong header, a short row or a value that
# does not parse fails.
#
# Usage: power_by_unit.py INSTANCES_TSV LIMITS_TOML

import re
import sys
import tomllib

UNITS = [
    ("stream scheduler", "sched/"),
    ("reference builder", "ref_build/"),
    ("predictor", "predict/"),
    ("reconstruction", "recon/"),
    ("neighbor memory, logic", "nbr_mem/"),
    ("line swap", "line_swap/"),
]
SRAMS = "SRAM macros"
CLOCK_TREE = "clock tree buffers and inverters"
CLOCK_GATES = "clock gates (ICG*)"
HOLD = "hold buffers (hold<N>)"
TAPS = "taps (TAPCELL*)"
FILL = "fill and decaps (FILLER*, DECAP*)"
TOP = "rest of the top"
ORDER = [name for name, _ in UNITS] + [SRAMS, CLOCK_TREE, CLOCK_GATES, HOLD, TAPS, FILL, TOP]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The power table has no net types, so clock buffers are known by name
# alone: the tree builder's buffers and dummy loads, and the leaf, SRAM and
# split clock buffers of cts.tcl. The area report also finds buffers by
# their clock nets, and gives the number that their names miss.
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_BUFFER = re.compile(r"(^|/)(clkbuf_|clkload[0-9]+$)|_leaf_buffer[0-9]+$|_clock_buffer$|_split$")
HOLD_BUFFER = re.compile(r"(^|/)hold[0-9]+$")


def fail(message):
    print(f"power_by_unit: FAIL: {message}")
    sys.exit(1)


def unit_of(instance, cell):
    if cell.startswith("fakeram"):
        return SRAMS
    if cell.startswith("ICG"):
        return CLOCK_GATES
    if cell.startswith("TAPCELL"):
        return TAPS
    if cell.startswith(("FILLER", "DECAP")):
        return FILL
    if BUFFER_CELL.match(cell) and CLOCK_BUFFER.search(instance):
        return CLOCK_TREE
    if BUFFER_CELL.match(cell) and HOLD_BUFFER.search(instance):
        return HOLD
    for name, prefix in UNITS:
        if instance.startswith(prefix):
            return name
    return TOP


def main():
    if len(sys.argv) != 3:
        fail("usage: power_by_unit.py INSTANCES_TSV LIMITS_TOML")
    try:
        with open(sys.argv[2], "rb") as limits_file:
            macro_mw = tomllib.load(limits_file)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power] macro_mw in {sys.argv[2]}: {error}")
    try:
        handle = open(sys.argv[1])
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    sums = {}
    rows = 0
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"line {number} does not parse: {line.strip()!r}")
            unit = unit_of(fields[0], fields[1])
            entry = sums.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            if unit == SRAMS:
                if fields[1] not in macro_mw:
                    fail(f"no macro_mw for {fields[1]}")
                entry[5] += macro_mw[fields[1]] * 1e-3
            rows += 1
    if rows == 0:
        fail("no instance rows")
    total = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    print(f"Power by unit from {sys.argv[1]} (mW). The clock rows include the switching "
          f"power of the clock nets that their cells drive.")
    print(f"{'unit':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'instances':>9} {'macro_mw':>9} {'total':>9}")
    for unit in ORDER:
        entry = sums.get(unit, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row = entry[1:5] + [entry[5], entry[4] + entry[5]]
        print(f"{unit:<34} {entry[0]:>7} " + " ".join(f"{value * 1e3:>9.3f}" for value in row))
        total = [a + b for a, b in zip(total, entry)]
    row = total[1:5] + [total[5], total[4] + total[5]]
    print(f"{'total':<34} {total[0]:>7} " + " ".join(f"{value * 1e3:>9.3f}" for value in row))


if __name__ == "__main__":
    main()
