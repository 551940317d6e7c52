#!/usr/bin/env python3
"""Check that every marker of one DRC rule at the top lies inside an SRAM
macro nested in a slice copy.

The top's deck reads the SRAM macros inside the slice's GDS as empty cells,
without the LEF pins that the slice's own deck puts in their place. This
script stands in for the top's DRC on those markers: it maps each marker of
the rule from the die to the slice's own coordinates, through the placement
and orientation of the slice copy that holds it, and passes only if each one
lies within the footprint of a macro that the slice's DEF places. A marker
outside every slice copy, or outside every macro, fails the check, and so does
a rule with no marker at all, since then there is nothing to stand in for.

Usage: check_nested_markers.py VIOLATIONS TOP_DEF SLICE_DEF RULE MACRO_LEF...
"""

import re
import sys


def read_def_components(path, masters=None):
    """Components of a DEF as (name, master, x, y, orientation) in DEF units,
    and the DEF's units per micron."""
    units = None
    parts = []
    inside = False
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*COMPONENTS\s", line):
                inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found and (masters is None or found.group(2) in masters):
                parts.append((found.group(1), found.group(2), int(found.group(3)),
                              int(found.group(4)), found.group(5)))
    if units is None:
        sys.exit("FAIL read: no UNITS in " + path)
    return units, parts


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def placed_box(x, y, orientation, width, height):
    """Footprint of a placed cell; rotated orientations swap its sides."""
    if orientation in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def to_local(px, py, box, orientation):
    """A die point in the coordinates of a copy placed in box with orientation."""
    x0, y0, x1, y1 = box
    if orientation == "N":
        return px - x0, py - y0
    if orientation == "FN":
        return x1 - px, py - y0
    if orientation == "FS":
        return px - x0, y1 - py
    if orientation == "S":
        return x1 - px, y1 - py
    return None


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    violations, top_def, slice_def, rule = sys.argv[1:5]
    sizes = read_lef_sizes(sys.argv[5:])
    if not sizes:
        sys.exit("FAIL read: no macro size in the LEF files")

    top_units, copies = read_def_components(top_def, {"lme_slice"})
    slice_units, macros = read_def_components(slice_def, set(sizes))
    # The slice's outline is its DIEAREA
    with open(slice_def) as text:
        found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.read())
    if not found:
        sys.exit("FAIL read: no DIEAREA in " + slice_def)
    slice_w = (int(found.group(3)) - int(found.group(1))) / slice_units
    slice_h = (int(found.group(4)) - int(found.group(2))) / slice_units
    if not copies or not macros:
        sys.exit("FAIL read: %d slice copies and %d macros found" % (len(copies), len(macros)))

    copy_boxes = []
    for name, _, x, y, orientation in copies:
        box = placed_box(x / top_units, y / top_units, orientation, slice_w, slice_h)
        copy_boxes.append((name, box, orientation))
    macro_boxes = []
    for name, master, x, y, orientation in macros:
        width, height = sizes[master]
        macro_boxes.append((name, placed_box(x / slice_units, y / slice_units, orientation, width, height)))

    markers = []
    with open(violations) as text:
        for line in text:
            fields = line.split()
            if not fields or fields[0] != rule:
                continue
            try:
                coords = [float(value) for value in fields[1:5]]
            except ValueError:
                sys.exit("FAIL read: line not understood: " + line.strip())
            markers.append(((coords[0] + coords[2]) / 2, (coords[1] + coords[3]) / 2))
    if not markers:
        sys.exit("FAIL markers: no marker of %s in %s" % (rule, violations))

    outside = []
    held = {}
    for px, py in markers:
        home = None
        for copy, box, orientation in copy_boxes:
            if box[0] <= px <= box[2] and box[1] <= py <= box[3]:
                local = to_local(px, py, box, orientation)
                for macro, mbox in macro_boxes:
                    if local and mbox[0] <= local[0] <= mbox[2] and mbox[1] <= local[1] <= mbox[3]:
                        home = (copy, macro)
                        break
                break
        if home is None:
            outside.append((px, py))
        else:
            held[home] = held.get(home, 0) + 1

    for (copy, macro), count in sorted(held.items()):
        print("%-10s %-45s %d" % (copy, macro, count))
    if outside:
        print("FAIL nested: %d of %d %s markers lie outside every SRAM macro of the slice copies, first at %.3f %.3f"
              % (len(outside), len(markers), rule, outside[0][0], outside[0][1]))
        return 1
    print("PASS nested: all %d %s markers lie inside %d SRAM macros of the slice copies"
          % (len(markers), rule, len(held)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
