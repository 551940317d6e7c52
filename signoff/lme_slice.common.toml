# Settings that the frozen slice and its ECO share

[[mode]]
name = "func"
sdc = ["sdc/lme_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lme_slice.shift.sdc"]

# Port budgets of the slice, derived in the constraints document
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock and scan enable pins
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAM macros: the kit's abstracts and typical Liberty, the project's models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# Scan flops, chains and their ports are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# Static drop: the slice is fed over its M6 straps, which are its supply pins
[power]
workload = "test=rate"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }

# Coverage: branches that no input reaches
[[coverage.exclude]]
module = "hit_scanner"
text = ["request_count[m] <= (SLOT_BITS+1)'(BUFFER_DEPTH - 2)"]
reason = "extraction stops while either request queue holds more than 28, and a queue with requests issues one every cycle, so a queue never holds more than 30 and the write of its next places is never skipped"

[[coverage.exclude]]
module = "slice_ingress"
text = ["end else if (issued.count != '0) begin"]
reason = "the skid buffer takes only shards with a first byte or an end bit, so an issued shard without bytes always ends its stream and takes the branch above"
