#!/usr/bin/env python3
"""Deliberate test bug: writes a damaged copy of one of the engine's hand-off
views, on which the view check must fail.

    damage_view.py drop-lef-pin SOURCE TARGET --pin NAME     the abstract without one pin
    damage_view.py drop-lib-pin SOURCE TARGET --pin NAME     a timing view without one pin
    damage_view.py shift-arc SOURCE TARGET --pin NAME --type TIMING_TYPE --by PS
                                                             one arc's late tables moved by PS
"""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"damage_view: {text}")


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("an unclosed group")


def pin_group(text, name):
    match = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(name), text, re.M)
    if not match:
        fail(f"no pin {name}")
    return match.start(), group_end(text, match.end() - 1)


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["drop-lef-pin", "drop-lib-pin", "shift-arc"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--type", default="setup_rising")
parser.add_argument("--by", type=float)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

if args.mode == "drop-lef-pin":
    pattern = re.compile(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(args.pin), re.escape(args.pin)), re.S | re.M)
    text, count = pattern.subn("", text)
    if count != 1:
        fail(f"{count} pins {args.pin} in {args.source}")
elif args.mode == "drop-lib-pin":
    start, end = pin_group(text, args.pin)
    text = text[:start] + text[end:].lstrip("\n")
else:
    if args.by is None:
        fail("shift-arc needs --by")
    start, end = pin_group(text, args.pin)
    body = text[start:end]
    shifted = 0
    position = 0
    pieces = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        arc_end = group_end(body, match.end() - 1)
        arc = body[match.start():arc_end]
        if not re.search(r"timing_type : %s;" % re.escape(args.type), arc) or "sdf_cond" in arc:
            continue

        def move(values):
            numbers = values.group(1)
            moved = re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + args.by), numbers)
            return "values(" + moved + ");"

        arc, count = re.subn(r"values\((.*?)\);", move, arc, flags=re.S)
        shifted += count
        pieces.append(body[position:match.start()])
        pieces.append(arc)
        position = arc_end
    pieces.append(body[position:])
    if not shifted:
        fail(f"no late {args.type} arc of {args.pin}")
    text = text[:start] + "".join(pieces) + text[end:]

with open(args.target, "w") as handle:
    handle.write(text)
print(f"damage_view: {args.mode} {args.pin} written to {args.target}")
