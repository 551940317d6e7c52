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

# The ECO changes nothing of the top's own logic or layout: its netlist is the
# frozen top's, and its database, DEF and parasitics are copies of the frozen
# top's files. The check starts from the frozen top's final netlist and proves
# the ports, every cell and connection, and the clock tree unchanged. The
# placement and the pins are not in the table: a layout start equal to the final
# layout shows nothing, and the command stops on one ("frozen.start is the final
# layout itself"). The layout's sameness is held by the project's own checks:
# make eco-top-unchanged (database, DEF, netlist and parasitics equal to the
# frozen top's, and a moved copy told apart) and the floorplan check held to the
# frozen DEF (die, pins and slice places).
[frozen]
start = "$build/monviso_lme/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top takes the ECO slice in its four places and keeps its own netlist and layout"

# The ECO slice, by the views and the sign-off run of its own build
[[macro]]
name = "lme_slice"
lef = "$build/lme_slice_eco/abstract/lme_slice.lef"
gds = "$build/lme_slice_eco/final.gds"
lib = { slow = "$build/lme_slice_eco/abstract/lme_slice_slow.lib", typical = "$build/lme_slice_eco/abstract/lme_slice_typical.lib", fast = "$build/lme_slice_eco/abstract/lme_slice_fast.lib" }
report = "$build/signoff/lme_slice_eco/report.json"

[power]
# Each slice as a macro at the power that the ECO slice's own sign-off run
# measures: the figure power_mw of build/signoff/lme_slice_eco/report.json
# (254.994 mW on the slice's workload test=rate, mode func, corner TT), to two
# decimals
macro_mw = { lme_slice = 254.99 }
