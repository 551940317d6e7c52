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
build = "python3 tests/faults/tie_nocase.py $build/lme_slice_eco/final.v"
command = "python3 scripts/check_nocase.py $build/lme_slice_eco/final.v"
says = "FAIL nocase"
needs = ["$build/lme_slice_eco/final.v"]

# The floorplan check holds every SRAM to its frozen place
[[fault]]
name = "sram_moved"
build = "python3 tests/faults/move_sram.py $build/lme_slice_eco/final.def $build/lme_slice_eco/final.def"
command = "env FLOORPLAN_LEVEL=lme_slice FLOORPLAN_DEF=$build/lme_slice_eco/final.def FLOORPLAN_FROZEN_DEF=$build/lme_slice/final.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL frozen_macros"
needs = ["$build/lme_slice_eco/final.def", "$build/lme_slice/final.def"]

# Pin order and boundary budgets handed to chip integration
[[rebuilt]]
committed = "handoff/lme_slice_pins.txt"
built = "$build/handoff/eco/lme_slice/lme_slice_pins.txt"

[[rebuilt]]
committed = "handoff/lme_slice_budgets.*.sdc"
built = "$build/handoff/eco/lme_slice/lme_slice_budgets.*.sdc"

# ECO size against the frozen database, with the bounds that the
# specification derives from the patch (ECO section)
[[goal]]
figure = "cells_added"
max = 517.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 64.0

[[goal]]
figure = "cells_moved"
max = 64.0

[[goal]]
figure = "nets_rerouted"
max = 2092.0
