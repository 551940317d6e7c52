# Sign-off of the engine with the ECO slice in all four places
include = ["signoff/monviso_lme.limits.toml", "signoff/monviso_lme.common.toml"]
design = "$build/eco/src/designs/monviso_lme.json"

# Build folder, -D build=DIR for another
[vars]
build = "build"

[files]
synth = "$build/monviso_lme/synth/netlist.v"
def = "$build/monviso_lme_eco/final.def"
gds = "$build/monviso_lme_eco/final.gds"

# The top's database starts as the frozen one
[frozen]
start = "$build/monviso_lme/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the top takes the ECO slice in its four places and keeps its own layout"

# The ECO slice, by the views and the sign-off run of its own build
[[macro]]
name = "lme_slice"
lef = "$build/lme_slice_eco/abstract/lme_slice.lef"
gds = "$build/lme_slice_eco/final.gds"
lib = { slow = "$build/lme_slice_eco/abstract/lme_slice_slow.lib", typical = "$build/lme_slice_eco/abstract/lme_slice_typical.lib", fast = "$build/lme_slice_eco/abstract/lme_slice_fast.lib" }
report = "$build/signoff/lme_slice_eco/report.json"

[power]
# Each slice as a macro at the power that the frozen slice's sign-off run measured
macro_mw = { lme_slice = 255.28 }
