# Sign-off of the engine top: spine, register block and the four slices
include = ["signoff/monviso_lme.limits.toml", "signoff/monviso_lme.common.toml"]
design = "designs/monviso_lme.json"

# Build folder, -D build=DIR for another
[vars]
build = "build"

[files]
synth = "$build/monviso_lme/synth/netlist.v"
def = "$build/monviso_lme/final.def"
gds = "$build/monviso_lme/final.gds"

# The hardened slice, by the views of its own sign-off build
[[macro]]
name = "lme_slice"
lef = "$build/lme_slice/abstract/lme_slice.lef"
gds = "$build/lme_slice/final.gds"
lib = { slow = "$build/lme_slice/abstract/lme_slice_slow.lib", typical = "$build/lme_slice/abstract/lme_slice_typical.lib", fast = "$build/lme_slice/abstract/lme_slice_fast.lib" }

[power]
# Each slice as a macro at the power that its own sign-off run measures: the
# figure power_mw of build/signoff/lme_slice/report.json (254.868 mW on the
# slice's workload test=rate, mode func, corner TT, its SRAMs at the
# specification's full-load figures), to two decimals
macro_mw = { lme_slice = 254.87 }
