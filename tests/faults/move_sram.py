#!/usr/bin/env python3
"""Deliberate test bug: moves one SRAM of a slice DEF a few microns east, so
that the floorplan check against the frozen database must fail."""

import argparse
import os
import re
import sys

SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target", help="may be the source, which is then rewritten")
parser.add_argument("--instance", help="the SRAM to move, as the DEF names it; default the first one")
parser.add_argument("--shift-um", type=float, default=3.0)
args = parser.parse_args()


def fail(text):
    sys.exit(f"move_sram: {text}")


component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
placement = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

units = None
section = None
moved = None
temporary = args.target + ".moving"
with open(args.source) as source, open(temporary, "w") as target:
    for line in source:
        if units is None:
            found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
        if re.match(r"^\s*COMPONENTS\s", line):
            section = "components"
        elif re.match(r"^\s*END\s+COMPONENTS", line):
            section = None
        elif section == "components" and moved is None:
            found = component.match(line)
            if found and found.group(2) in SRAMS and args.instance in (None, found.group(1)):
                place = placement.search(line)
                if not place or units is None:
                    fail(f"{found.group(1)} has no placement on its own line, or the DEF has no UNITS")
                x = int(place.group(2)) + round(args.shift_um * units)
                line = line[:place.start()] + f"+ {place.group(1)} ( {x} {place.group(3)} )" + line[place.end():]
                moved = (found.group(1), found.group(2), int(place.group(2)), x)
        target.write(line)

if moved is None:
    os.remove(temporary)
    fail(f"no SRAM {args.instance or ''} in the components of {args.source}")
os.replace(temporary, args.target)
name, master, before, after = moved
print(f"moved {name} ({master}) from x = {before / units:.3f} to {after / units:.3f} um in {args.target}")
