#!/usr/bin/env python3
# ============================================================================
# m7_reserved.py : M7 keep-outs of the reserved tracks in the GDS
# ============================================================================

import os
import re
import sys
import tkinter
import xml.etree.ElementTree

import klayout.db


def cannot_run(reason):
    print(f"FAIL  {'input':<28} {reason}")
    sys.exit(2)


def check(name, passed, figure, limit):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {figure:<44} limit {limit}")
    return passed


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if len(sys.argv) != 2:
    cannot_run("usage: m7_reserved.py GDS")
gds_file = sys.argv[1]
if not os.path.isfile(gds_file) or os.path.getsize(gds_file) == 0:
    cannot_run(f"missing or empty: {gds_file}")

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tcl = tkinter.Tcl()
tcl.eval(f"source {{{repository}/flow/platform.tcl}}")
tcl.eval(f"source {{{repository}/flow/settings.tcl}}")

kit_dir = tcl.getvar("kit_dir")
track_offset = float(tcl.getvar("m7_track_offset_um"))
track_pitch = float(tcl.getvar("m7_track_pitch_um"))
reserved_first = int(tcl.getvar("m7_reserved_first"))
reserved_every = int(tcl.getvar("m7_reserved_every"))
keepout = float(tcl.getvar("m7_keepout_um"))

# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# The GDS is streamed with the LEF/DEF layer map of the platform's KLayout
# technology, so the M7 and die outline numbers are read from there.
technology_file = os.path.join(kit_dir, "KLayout", "asap7.lyt")
if not os.path.isfile(technology_file):
    cannot_run(f"missing layer map: {technology_file}")
map_text = xml.etree.ElementTree.parse(technology_file).findtext("reader-options/lefdef/layer-map") or ""
layer_map = {}
for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", map_text):
    layer_map[name] = (int(layer), int(datatype))

m7_layers = {name: number for name, number in layer_map.items() if name == "M7" or name.startswith("M7.")}
if "M7" not in m7_layers or "M7.PIN" not in m7_layers or "DIEAREA" not in layer_map:
    cannot_run(f"no M7, M7.PIN or DIEAREA entry in the layer map of {technology_file}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = klayout.db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    cannot_run(f"cannot read {gds_file}: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    named = [cell for cell in tops if cell.name == "ipr"]
    if len(named) != 1:
        cannot_run(f"{len(tops)} top cells and none named ipr")
    tops = named
top = tops[0]


def region_of(name):
    layer, datatype = layer_map[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return klayout.db.Region()
    return klayout.db.Region(top.begin_shapes_rec(index))


die = region_of("DIEAREA").bbox()
if die.empty():
    cannot_run(f"no die outline on DIEAREA {layer_map['DIEAREA'][0]}/{layer_map['DIEAREA'][1]}")


def to_dbu(microns):
    return int(round(microns / layout.dbu))


def to_um(dbu):
    return dbu * layout.dbu


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A band of the keep-out on each side of every reserved centre line, the
# full height of the die. Shapes that only touch a band do not count.
centres = []
index = 0
while True:
    centre = die.left + to_dbu(track_offset + track_pitch * (reserved_first + reserved_every * index))
    if centre > die.right:
        break
    centres.append(centre)
    index += 1
bands = klayout.db.Region()
for centre in centres:
    bands.insert(klayout.db.Box(centre - to_dbu(keepout), die.bottom, centre + to_dbu(keepout), die.top))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

print(f"note  {'die':<28} {to_um(die.width()):.3f} x {to_um(die.height()):.3f} um, "
      f"{len(centres)} reserved M7 tracks")

shapes_found = 0
failures = 0
limit = f"none within {keepout * 1000:.0f} nm"
for name in sorted(m7_layers):
    layer, datatype = m7_layers[name]
    shapes = region_of(name)
    shapes_found += shapes.count()
    if name.endswith(".LABEL"):
        continue
    intruders = shapes.overlapping(bands)
    example = ""
    if not intruders.is_empty():
        box = next(iter(intruders.each())).bbox()
        example = f", first x {to_um(box.left):.3f} to {to_um(box.right):.3f} y {to_um(box.bottom):.3f} um"
    passed = check(f"{name} {layer}/{datatype}", intruders.is_empty(),
                   f"{intruders.count()} of {shapes.count()} shapes on reserved tracks{example}", limit)
    failures += not passed

# A GDS without any M7 shape was streamed with other layer numbers, since
# the via stacks of the power grid always reach M7.
failures += not check("M7 shapes found", shapes_found > 0, f"{shapes_found} shapes", "at least one")

if failures:
    print(f"m7_reserved: {failures} failed")
    sys.exit(1)
print("m7_reserved: all passed")
