# Sign-off of the search slice, hardened once and placed four times
include = ["signoff/lme_slice.limits.toml", "signoff/lme_slice.common.toml"]
design = "designs/lme_slice.json"

# Build folder, -D build=DIR for another
[vars]
build = "build"

[files]
synth = "$build/lme_slice/synth/netlist.v"
def = "$build/lme_slice/final.def"
gds = "$build/lme_slice/final.gds"

# The nocase flag must reach a register in every bank, for the later
# case-insensitive compare; the path check must catch a bank that lost it.
[[fault]]
name = "nocase_tied"
build = "python3 tests/faults/tie_nocase.py"
command = "python3 scripts/check_nocase.py $build/lme_slice/final.v"
says = "FAIL nocase"
needs = ["$build/lme_slice/final.v"]

# Pin order and boundary budgets handed to chip integration
[[rebuilt]]
committed = "handoff/lme_slice_pins.txt"
built = "$build/handoff/frozen/lme_slice/lme_slice_pins.txt"

[[rebuilt]]
committed = "handoff/lme_slice_budgets.*.sdc"
built = "$build/handoff/frozen/lme_slice/lme_slice_budgets.*.sdc"
