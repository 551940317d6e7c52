# Sign-off of the search slice with the case-insensitive compare, an ECO on the frozen slice
include = ["signoff/lme_slice.limits.toml", "signoff/lme_slice.common.toml"]
design = "$build/eco/src/designs/lme_slice.json"

# Build folder, -D build=DIR for another
[vars]
build = "build"

[files]
synth = "$build/lme_slice_eco/synth/netlist.v"
def = "$build/lme_slice_eco/final.def"
gds = "$build/lme_slice_eco/final.gds"

# The ECO starts from the frozen slice's final database
[frozen]
start = "$build/lme_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO adds the letter test and the bit-5 gates beside each bank's compare and reroutes only their nets"

# The compare must still read the nocase flag of every bank
[[fault]]
name = "nocase_tied"
build = "python3 tests/faults/tie_nocase.py"
command = "python3 scripts/check_nocase.py $build/lme_slice_eco/final.v"
says = "FAIL nocase"
needs = ["$build/lme_slice_eco/final.v"]
