#!/usr/bin/env python3
"""Deliberate test bug: ties the D input of bank 3's nocase register to 0 in
the routed slice netlist, which the nocase path check must catch."""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/lme_slice/final.v"
text = open(path).read()
pattern = re.compile(r"(\\bank\[3\]\.u_bank\.u_compare\.nocase\$_DFF_P_\s*\(.*?\.D\()[^)]*\)", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "1'b0)", text, count=1)
if count != 1:
    raise SystemExit("tie_nocase: no nocase register of bank 3 in " + path)
open(path, "w").write(text)
