# Settings that the frozen engine and its ECO share

[[mode]]
name = "func"
sdc = ["sdc/monviso_lme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/monviso_lme.shift.sdc"]

# Chain ports, static in functional use
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.010]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.010]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock, reset and scan enable pins
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM macros inside the slices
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

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain before it is distributed as a registered reset"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.apb_rst*", "u_regs.enable*", "u_regs.load_request*", "u_regs.snapshot_request*", "u_regs.error_acknowledge*"]
reason = "APB reset, slice enables, load and snapshot toggles, and error acknowledge toggles, each a level held in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.load_address*", "u_regs.load_word*", "u_regs.snapshot_select*"]
reason = "load address, load word and counter select are held until the toggle that follows them has been synchronized and acknowledged"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rst_north*", "u_regs_core.load_acknowledge*", "u_regs_core.snapshot_acknowledge*", "u_regs_core.error_request*", "u_regs_core.status_ready*", "u_regs_core.status_idle*", "u_regs_core.enable_echo*"]
reason = "core reset, load and snapshot acknowledge toggles, error event toggles and status levels, each a register of the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.snapshot_data*"]
reason = "the counter snapshot is held until the APB side has seen the acknowledge toggle that follows it"

# Scan flops, chains and their ports are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# Static drop: each rail is fed at its own bumps on a 50 um grid, VDD at
# (25 + 50i, 25 + 50j) and VSS at (50 + 50i, 50 + 50j), at every point where an
# M9 strap of the rail crosses a 16 um pad. The source lists below are generated
# by flow/top/bumps.tcl (build/monviso_lme/reports/bumps.txt) for the die of
# 359.964 x 694.170 um.
[power]
# VDD: 98 bumps
sources.VDD = [
  ["M9", 27.500, 19.000],
  ["M9", 27.500, 25.000],
  ["M9", 27.500, 31.000],
  ["M9", 22.500, 19.000],
  ["M9", 22.500, 25.000],
  ["M9", 22.500, 31.000],
  ["M9", 27.500, 69.000],
  ["M9", 27.500, 75.000],
  ["M9", 27.500, 81.000],
  ["M9", 22.500, 69.000],
  ["M9", 22.500, 75.000],
  ["M9", 22.500, 81.000],
  ["M9", 27.500, 119.000],
  ["M9", 27.500, 125.000],
  ["M9", 27.500, 131.000],
  ["M9", 22.500, 119.000],
  ["M9", 22.500, 125.000],
  ["M9", 22.500, 131.000],
  ["M9", 27.500, 169.000],
  ["M9", 27.500, 175.000],
  ["M9", 27.500, 181.000],
  ["M9", 22.500, 169.000],
  ["M9", 22.500, 175.000],
  ["M9", 22.500, 181.000],
  ["M9", 27.500, 219.000],
  ["M9", 27.500, 225.000],
  ["M9", 27.500, 231.000],
  ["M9", 22.500, 219.000],
  ["M9", 22.500, 225.000],
  ["M9", 22.500, 231.000],
  ["M9", 27.500, 269.000],
  ["M9", 27.500, 275.000],
  ["M9", 27.500, 281.000],
  ["M9", 22.500, 269.000],
  ["M9", 22.500, 275.000],
  ["M9", 22.500, 281.000],
  ["M9", 27.500, 319.000],
  ["M9", 27.500, 325.000],
  ["M9", 27.500, 331.000],
  ["M9", 22.500, 319.000],
  ["M9", 22.500, 325.000],
  ["M9", 22.500, 331.000],
  ["M9", 27.500, 369.000],
  ["M9", 27.500, 375.000],
  ["M9", 27.500, 381.000],
  ["M9", 22.500, 369.000],
  ["M9", 22.500, 375.000],
  ["M9", 22.500, 381.000],
  ["M9", 27.500, 419.000],
  ["M9", 27.500, 425.000],
  ["M9", 27.500, 431.000],
  ["M9", 22.500, 419.000],
  ["M9", 22.500, 425.000],
  ["M9", 22.500, 431.000],
  ["M9", 27.500, 469.000],
  ["M9", 27.500, 475.000],
  ["M9", 27.500, 481.000],
  ["M9", 22.500, 469.000],
  ["M9", 22.500, 475.000],
  ["M9", 22.500, 481.000],
  ["M9", 27.500, 519.000],
  ["M9", 27.500, 525.000],
  ["M9", 27.500, 531.000],
  ["M9", 22.500, 519.000],
  ["M9", 22.500, 525.000],
  ["M9", 22.500, 531.000],
  ["M9", 27.500, 569.000],
  ["M9", 27.500, 575.000],
  ["M9", 27.500, 581.000],
  ["M9", 22.500, 569.000],
  ["M9", 22.500, 575.000],
  ["M9", 22.500, 581.000],
  ["M9", 27.500, 619.000],
  ["M9", 27.500, 625.000],
  ["M9", 27.500, 631.000],
  ["M9", 22.500, 619.000],
  ["M9", 22.500, 625.000],
  ["M9", 22.500, 631.000],
  ["M9", 27.500, 669.000],
  ["M9", 27.500, 675.000],
  ["M9", 27.500, 681.000],
  ["M9", 22.500, 669.000],
  ["M9", 22.500, 675.000],
  ["M9", 22.500, 681.000],
  ["M9", 77.500, 19.000],
  ["M9", 77.500, 25.000],
  ["M9", 77.500, 31.000],
  ["M9", 72.500, 19.000],
  ["M9", 72.500, 25.000],
  ["M9", 72.500, 31.000],
  ["M9", 77.500, 69.000],
  ["M9", 77.500, 75.000],
  ["M9", 77.500, 81.000],
  ["M9", 72.500, 69.000],
  ["M9", 72.500, 75.000],
  ["M9", 72.500, 81.000],
  ["M9", 77.500, 119.000],
  ["M9", 77.500, 125.000],
  ["M9", 77.500, 131.000],
  ["M9", 72.500, 119.000],
  ["M9", 72.500, 125.000],
  ["M9", 72.500, 131.000],
  ["M9", 77.500, 169.000],
  ["M9", 77.500, 175.000],
  ["M9", 77.500, 181.000],
  ["M9", 72.500, 169.000],
  ["M9", 72.500, 175.000],
  ["M9", 72.500, 181.000],
  ["M9", 77.500, 219.000],
  ["M9", 77.500, 225.000],
  ["M9", 77.500, 231.000],
  ["M9", 72.500, 219.000],
  ["M9", 72.500, 225.000],
  ["M9", 72.500, 231.000],
  ["M9", 77.500, 269.000],
  ["M9", 77.500, 275.000],
  ["M9", 77.500, 281.000],
  ["M9", 72.500, 269.000],
  ["M9", 72.500, 275.000],
  ["M9", 72.500, 281.000],
  ["M9", 77.500, 319.000],
  ["M9", 77.500, 325.000],
  ["M9", 77.500, 331.000],
  ["M9", 72.500, 319.000],
  ["M9", 72.500, 325.000],
  ["M9", 72.500, 331.000],
  ["M9", 77.500, 369.000],
  ["M9", 77.500, 375.000],
  ["M9", 77.500, 381.000],
  ["M9", 72.500, 369.000],
  ["M9", 72.500, 375.000],
  ["M9", 72.500, 381.000],
  ["M9", 77.500, 419.000],
  ["M9", 77.500, 425.000],
  ["M9", 77.500, 431.000],
  ["M9", 72.500, 419.000],
  ["M9", 72.500, 425.000],
  ["M9", 72.500, 431.000],
  ["M9", 77.500, 469.000],
  ["M9", 77.500, 475.000],
  ["M9", 77.500, 481.000],
  ["M9", 72.500, 469.000],
  ["M9", 72.500, 475.000],
  ["M9", 72.500, 481.000],
  ["M9", 77.500, 519.000],
  ["M9", 77.500, 525.000],
  ["M9", 77.500, 531.000],
  ["M9", 72.500, 519.000],
  ["M9", 72.500, 525.000],
  ["M9", 72.500, 531.000],
  ["M9", 77.500, 569.000],
  ["M9", 77.500, 575.000],
  ["M9", 77.500, 581.000],
  ["M9", 72.500, 569.000],
  ["M9", 72.500, 575.000],
  ["M9", 72.500, 581.000],
  ["M9", 77.500, 619.000],
  ["M9", 77.500, 625.000],
  ["M9", 77.500, 631.000],
  ["M9", 72.500, 619.000],
  ["M9", 72.500, 625.000],
  ["M9", 72.500, 631.000],
  ["M9", 77.500, 669.000],
  ["M9", 77.500, 675.000],
  ["M9", 77.500, 681.000],
  ["M9", 72.500, 669.000],
  ["M9", 72.500, 675.000],
  ["M9", 72.500, 681.000],
  ["M9", 127.500, 19.000],
  ["M9", 127.500, 25.000],
  ["M9", 127.500, 31.000],
  ["M9", 122.500, 19.000],
  ["M9", 122.500, 25.000],
  ["M9", 122.500, 31.000],
  ["M9", 127.500, 69.000],
  ["M9", 127.500, 75.000],
  ["M9", 127.500, 81.000],
  ["M9", 122.500, 69.000],
  ["M9", 122.500, 75.000],
  ["M9", 122.500, 81.000],
  ["M9", 127.500, 119.000],
  ["M9", 127.500, 125.000],
  ["M9", 127.500, 131.000],
  ["M9", 122.500, 119.000],
  ["M9", 122.500, 125.000],
  ["M9", 122.500, 131.000],
  ["M9", 127.500, 169.000],
  ["M9", 127.500, 175.000],
  ["M9", 127.500, 181.000],
  ["M9", 122.500, 169.000],
  ["M9", 122.500, 175.000],
  ["M9", 122.500, 181.000],
  ["M9", 127.500, 219.000],
  ["M9", 127.500, 225.000],
  ["M9", 127.500, 231.000],
  ["M9", 122.500, 219.000],
  ["M9", 122.500, 225.000],
  ["M9", 122.500, 231.000],
  ["M9", 127.500, 269.000],
  ["M9", 127.500, 275.000],
  ["M9", 127.500, 281.000],
  ["M9", 122.500, 269.000],
  ["M9", 122.500, 275.000],
  ["M9", 122.500, 281.000],
  ["M9", 127.500, 319.000],
  ["M9", 127.500, 325.000],
  ["M9", 127.500, 331.000],
  ["M9", 122.500, 319.000],
  ["M9", 122.500, 325.000],
  ["M9", 122.500, 331.000],
  ["M9", 127.500, 369.000],
  ["M9", 127.500, 375.000],
  ["M9", 127.500, 381.000],
  ["M9", 122.500, 369.000],
  ["M9", 122.500, 375.000],
  ["M9", 122.500, 381.000],
  ["M9", 127.500, 419.000],
  ["M9", 127.500, 425.000],
  ["M9", 127.500, 431.000],
  ["M9", 122.500, 419.000],
  ["M9", 122.500, 425.000],
  ["M9", 122.500, 431.000],
  ["M9", 127.500, 469.000],
  ["M9", 127.500, 475.000],
  ["M9", 127.500, 481.000],
  ["M9", 122.500, 469.000],
  ["M9", 122.500, 475.000],
  ["M9", 122.500, 481.000],
  ["M9", 127.500, 519.000],
  ["M9", 127.500, 525.000],
  ["M9", 127.500, 531.000],
  ["M9", 122.500, 519.000],
  ["M9", 122.500, 525.000],
  ["M9", 122.500, 531.000],
  ["M9", 127.500, 569.000],
  ["M9", 127.500, 575.000],
  ["M9", 127.500, 581.000],
  ["M9", 122.500, 569.000],
  ["M9", 122.500, 575.000],
  ["M9", 122.500, 581.000],
  ["M9", 127.500, 619.000],
  ["M9", 127.500, 625.000],
  ["M9", 127.500, 631.000],
  ["M9", 122.500, 619.000],
  ["M9", 122.500, 625.000],
  ["M9", 122.500, 631.000],
  ["M9", 127.500, 669.000],
  ["M9", 127.500, 675.000],
  ["M9", 127.500, 681.000],
  ["M9", 122.500, 669.000],
  ["M9", 122.500, 675.000],
  ["M9", 122.500, 681.000],
  ["M9", 177.500, 19.000],
  ["M9", 177.500, 25.000],
  ["M9", 177.500, 31.000],
  ["M9", 172.500, 19.000],
  ["M9", 172.500, 25.000],
  ["M9", 172.500, 31.000],
  ["M9", 177.500, 69.000],
  ["M9", 177.500, 75.000],
  ["M9", 177.500, 81.000],
  ["M9", 172.500, 69.000],
  ["M9", 172.500, 75.000],
  ["M9", 172.500, 81.000],
  ["M9", 177.500, 119.000],
  ["M9", 177.500, 125.000],
  ["M9", 177.500, 131.000],
  ["M9", 172.500, 119.000],
  ["M9", 172.500, 125.000],
  ["M9", 172.500, 131.000],
  ["M9", 177.500, 169.000],
  ["M9", 177.500, 175.000],
  ["M9", 177.500, 181.000],
  ["M9", 172.500, 169.000],
  ["M9", 172.500, 175.000],
  ["M9", 172.500, 181.000],
  ["M9", 177.500, 219.000],
  ["M9", 177.500, 225.000],
  ["M9", 177.500, 231.000],
  ["M9", 172.500, 219.000],
  ["M9", 172.500, 225.000],
  ["M9", 172.500, 231.000],
  ["M9", 177.500, 269.000],
  ["M9", 177.500, 275.000],
  ["M9", 177.500, 281.000],
  ["M9", 172.500, 269.000],
  ["M9", 172.500, 275.000],
  ["M9", 172.500, 281.000],
  ["M9", 177.500, 319.000],
  ["M9", 177.500, 325.000],
  ["M9", 177.500, 331.000],
  ["M9", 172.500, 319.000],
  ["M9", 172.500, 325.000],
  ["M9", 172.500, 331.000],
  ["M9", 177.500, 369.000],
  ["M9", 177.500, 375.000],
  ["M9", 177.500, 381.000],
  ["M9", 172.500, 369.000],
  ["M9", 172.500, 375.000],
  ["M9", 172.500, 381.000],
  ["M9", 177.500, 419.000],
  ["M9", 177.500, 425.000],
  ["M9", 177.500, 431.000],
  ["M9", 172.500, 419.000],
  ["M9", 172.500, 425.000],
  ["M9", 172.500, 431.000],
  ["M9", 177.500, 469.000],
  ["M9", 177.500, 475.000],
  ["M9", 177.500, 481.000],
  ["M9", 172.500, 469.000],
  ["M9", 172.500, 475.000],
  ["M9", 172.500, 481.000],
  ["M9", 177.500, 519.000],
  ["M9", 177.500, 525.000],
  ["M9", 177.500, 531.000],
  ["M9", 172.500, 519.000],
  ["M9", 172.500, 525.000],
  ["M9", 172.500, 531.000],
  ["M9", 177.500, 569.000],
  ["M9", 177.500, 575.000],
  ["M9", 177.500, 581.000],
  ["M9", 172.500, 569.000],
  ["M9", 172.500, 575.000],
  ["M9", 172.500, 581.000],
  ["M9", 177.500, 619.000],
  ["M9", 177.500, 625.000],
  ["M9", 177.500, 631.000],
  ["M9", 172.500, 619.000],
  ["M9", 172.500, 625.000],
  ["M9", 172.500, 631.000],
  ["M9", 177.500, 669.000],
  ["M9", 177.500, 675.000],
  ["M9", 177.500, 681.000],
  ["M9", 172.500, 669.000],
  ["M9", 172.500, 675.000],
  ["M9", 172.500, 681.000],
  ["M9", 227.500, 19.000],
  ["M9", 227.500, 25.000],
  ["M9", 227.500, 31.000],
  ["M9", 222.500, 19.000],
  ["M9", 222.500, 25.000],
  ["M9", 222.500, 31.000],
  ["M9", 227.500, 69.000],
  ["M9", 227.500, 75.000],
  ["M9", 227.500, 81.000],
  ["M9", 222.500, 69.000],
  ["M9", 222.500, 75.000],
  ["M9", 222.500, 81.000],
  ["M9", 227.500, 119.000],
  ["M9", 227.500, 125.000],
  ["M9", 227.500, 131.000],
  ["M9", 222.500, 119.000],
  ["M9", 222.500, 125.000],
  ["M9", 222.500, 131.000],
  ["M9", 227.500, 169.000],
  ["M9", 227.500, 175.000],
  ["M9", 227.500, 181.000],
  ["M9", 222.500, 169.000],
  ["M9", 222.500, 175.000],
  ["M9", 222.500, 181.000],
  ["M9", 227.500, 219.000],
  ["M9", 227.500, 225.000],
  ["M9", 227.500, 231.000],
  ["M9", 222.500, 219.000],
  ["M9", 222.500, 225.000],
  ["M9", 222.500, 231.000],
  ["M9", 227.500, 269.000],
  ["M9", 227.500, 275.000],
  ["M9", 227.500, 281.000],
  ["M9", 222.500, 269.000],
  ["M9", 222.500, 275.000],
  ["M9", 222.500, 281.000],
  ["M9", 227.500, 319.000],
  ["M9", 227.500, 325.000],
  ["M9", 227.500, 331.000],
  ["M9", 222.500, 319.000],
  ["M9", 222.500, 325.000],
  ["M9", 222.500, 331.000],
  ["M9", 227.500, 369.000],
  ["M9", 227.500, 375.000],
  ["M9", 227.500, 381.000],
  ["M9", 222.500, 369.000],
  ["M9", 222.500, 375.000],
  ["M9", 222.500, 381.000],
  ["M9", 227.500, 419.000],
  ["M9", 227.500, 425.000],
  ["M9", 227.500, 431.000],
  ["M9", 222.500, 419.000],
  ["M9", 222.500, 425.000],
  ["M9", 222.500, 431.000],
  ["M9", 227.500, 469.000],
  ["M9", 227.500, 475.000],
  ["M9", 227.500, 481.000],
  ["M9", 222.500, 469.000],
  ["M9", 222.500, 475.000],
  ["M9", 222.500, 481.000],
  ["M9", 227.500, 519.000],
  ["M9", 227.500, 525.000],
  ["M9", 227.500, 531.000],
  ["M9", 222.500, 519.000],
  ["M9", 222.500, 525.000],
  ["M9", 222.500, 531.000],
  ["M9", 227.500, 569.000],
  ["M9", 227.500, 575.000],
  ["M9", 227.500, 581.000],
  ["M9", 222.500, 569.000],
  ["M9", 222.500, 575.000],
  ["M9", 222.500, 581.000],
  ["M9", 227.500, 619.000],
  ["M9", 227.500, 625.000],
  ["M9", 227.500, 631.000],
  ["M9", 222.500, 619.000],
  ["M9", 222.500, 625.000],
  ["M9", 222.500, 631.000],
  ["M9", 227.500, 669.000],
  ["M9", 227.500, 675.000],
  ["M9", 227.500, 681.000],
  ["M9", 222.500, 669.000],
  ["M9", 222.500, 675.000],
  ["M9", 222.500, 681.000],
  ["M9", 277.500, 19.000],
  ["M9", 277.500, 25.000],
  ["M9", 277.500, 31.000],
  ["M9", 272.500, 19.000],
  ["M9", 272.500, 25.000],
  ["M9", 272.500, 31.000],
  ["M9", 277.500, 69.000],
  ["M9", 277.500, 75.000],
  ["M9", 277.500, 81.000],
  ["M9", 272.500, 69.000],
  ["M9", 272.500, 75.000],
  ["M9", 272.500, 81.000],
  ["M9", 277.500, 119.000],
  ["M9", 277.500, 125.000],
  ["M9", 277.500, 131.000],
  ["M9", 272.500, 119.000],
  ["M9", 272.500, 125.000],
  ["M9", 272.500, 131.000],
  ["M9", 277.500, 169.000],
  ["M9", 277.500, 175.000],
  ["M9", 277.500, 181.000],
  ["M9", 272.500, 169.000],
  ["M9", 272.500, 175.000],
  ["M9", 272.500, 181.000],
  ["M9", 277.500, 219.000],
  ["M9", 277.500, 225.000],
  ["M9", 277.500, 231.000],
  ["M9", 272.500, 219.000],
  ["M9", 272.500, 225.000],
  ["M9", 272.500, 231.000],
  ["M9", 277.500, 269.000],
  ["M9", 277.500, 275.000],
  ["M9", 277.500, 281.000],
  ["M9", 272.500, 269.000],
  ["M9", 272.500, 275.000],
  ["M9", 272.500, 281.000],
  ["M9", 277.500, 319.000],
  ["M9", 277.500, 325.000],
  ["M9", 277.500, 331.000],
  ["M9", 272.500, 319.000],
  ["M9", 272.500, 325.000],
  ["M9", 272.500, 331.000],
  ["M9", 277.500, 369.000],
  ["M9", 277.500, 375.000],
  ["M9", 277.500, 381.000],
  ["M9", 272.500, 369.000],
  ["M9", 272.500, 375.000],
  ["M9", 272.500, 381.000],
  ["M9", 277.500, 419.000],
  ["M9", 277.500, 425.000],
  ["M9", 277.500, 431.000],
  ["M9", 272.500, 419.000],
  ["M9", 272.500, 425.000],
  ["M9", 272.500, 431.000],
  ["M9", 277.500, 469.000],
  ["M9", 277.500, 475.000],
  ["M9", 277.500, 481.000],
  ["M9", 272.500, 469.000],
  ["M9", 272.500, 475.000],
  ["M9", 272.500, 481.000],
  ["M9", 277.500, 519.000],
  ["M9", 277.500, 525.000],
  ["M9", 277.500, 531.000],
  ["M9", 272.500, 519.000],
  ["M9", 272.500, 525.000],
  ["M9", 272.500, 531.000],
  ["M9", 277.500, 569.000],
  ["M9", 277.500, 575.000],
  ["M9", 277.500, 581.000],
  ["M9", 272.500, 569.000],
  ["M9", 272.500, 575.000],
  ["M9", 272.500, 581.000],
  ["M9", 277.500, 619.000],
  ["M9", 277.500, 625.000],
  ["M9", 277.500, 631.000],
  ["M9", 272.500, 619.000],
  ["M9", 272.500, 625.000],
  ["M9", 272.500, 631.000],
  ["M9", 277.500, 669.000],
  ["M9", 277.500, 675.000],
  ["M9", 277.500, 681.000],
  ["M9", 272.500, 669.000],
  ["M9", 272.500, 675.000],
  ["M9", 272.500, 681.000],
  ["M9", 327.500, 19.000],
  ["M9", 327.500, 25.000],
  ["M9", 327.500, 31.000],
  ["M9", 322.500, 19.000],
  ["M9", 322.500, 25.000],
  ["M9", 322.500, 31.000],
  ["M9", 327.500, 69.000],
  ["M9", 327.500, 75.000],
  ["M9", 327.500, 81.000],
  ["M9", 322.500, 69.000],
  ["M9", 322.500, 75.000],
  ["M9", 322.500, 81.000],
  ["M9", 327.500, 119.000],
  ["M9", 327.500, 125.000],
  ["M9", 327.500, 131.000],
  ["M9", 322.500, 119.000],
  ["M9", 322.500, 125.000],
  ["M9", 322.500, 131.000],
  ["M9", 327.500, 169.000],
  ["M9", 327.500, 175.000],
  ["M9", 327.500, 181.000],
  ["M9", 322.500, 169.000],
  ["M9", 322.500, 175.000],
  ["M9", 322.500, 181.000],
  ["M9", 327.500, 219.000],
  ["M9", 327.500, 225.000],
  ["M9", 327.500, 231.000],
  ["M9", 322.500, 219.000],
  ["M9", 322.500, 225.000],
  ["M9", 322.500, 231.000],
  ["M9", 327.500, 269.000],
  ["M9", 327.500, 275.000],
  ["M9", 327.500, 281.000],
  ["M9", 322.500, 269.000],
  ["M9", 322.500, 275.000],
  ["M9", 322.500, 281.000],
  ["M9", 327.500, 319.000],
  ["M9", 327.500, 325.000],
  ["M9", 327.500, 331.000],
  ["M9", 322.500, 319.000],
  ["M9", 322.500, 325.000],
  ["M9", 322.500, 331.000],
  ["M9", 327.500, 369.000],
  ["M9", 327.500, 375.000],
  ["M9", 327.500, 381.000],
  ["M9", 322.500, 369.000],
  ["M9", 322.500, 375.000],
  ["M9", 322.500, 381.000],
  ["M9", 327.500, 419.000],
  ["M9", 327.500, 425.000],
  ["M9", 327.500, 431.000],
  ["M9", 322.500, 419.000],
  ["M9", 322.500, 425.000],
  ["M9", 322.500, 431.000],
  ["M9", 327.500, 469.000],
  ["M9", 327.500, 475.000],
  ["M9", 327.500, 481.000],
  ["M9", 322.500, 469.000],
  ["M9", 322.500, 475.000],
  ["M9", 322.500, 481.000],
  ["M9", 327.500, 519.000],
  ["M9", 327.500, 525.000],
  ["M9", 327.500, 531.000],
  ["M9", 322.500, 519.000],
  ["M9", 322.500, 525.000],
  ["M9", 322.500, 531.000],
  ["M9", 327.500, 569.000],
  ["M9", 327.500, 575.000],
  ["M9", 327.500, 581.000],
  ["M9", 322.500, 569.000],
  ["M9", 322.500, 575.000],
  ["M9", 322.500, 581.000],
  ["M9", 327.500, 619.000],
  ["M9", 327.500, 625.000],
  ["M9", 327.500, 631.000],
  ["M9", 322.500, 619.000],
  ["M9", 322.500, 625.000],
  ["M9", 322.500, 631.000],
  ["M9", 327.500, 669.000],
  ["M9", 327.500, 675.000],
  ["M9", 327.500, 681.000],
  ["M9", 322.500, 669.000],
  ["M9", 322.500, 675.000],
  ["M9", 322.500, 681.000]
]
# VSS: 91 bumps
sources.VSS = [
  ["M9", 55.000, 44.000],
  ["M9", 55.000, 50.000],
  ["M9", 55.000, 56.000],
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 56.000],
  ["M9", 45.000, 44.000],
  ["M9", 45.000, 50.000],
  ["M9", 45.000, 56.000],
  ["M9", 55.000, 94.000],
  ["M9", 55.000, 100.000],
  ["M9", 55.000, 106.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 106.000],
  ["M9", 45.000, 94.000],
  ["M9", 45.000, 100.000],
  ["M9", 45.000, 106.000],
  ["M9", 55.000, 144.000],
  ["M9", 55.000, 150.000],
  ["M9", 55.000, 156.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 156.000],
  ["M9", 45.000, 144.000],
  ["M9", 45.000, 150.000],
  ["M9", 45.000, 156.000],
  ["M9", 55.000, 194.000],
  ["M9", 55.000, 200.000],
  ["M9", 55.000, 206.000],
  ["M9", 50.000, 194.000],
  ["M9", 50.000, 200.000],
  ["M9", 50.000, 206.000],
  ["M9", 45.000, 194.000],
  ["M9", 45.000, 200.000],
  ["M9", 45.000, 206.000],
  ["M9", 55.000, 244.000],
  ["M9", 55.000, 250.000],
  ["M9", 55.000, 256.000],
  ["M9", 50.000, 244.000],
  ["M9", 50.000, 250.000],
  ["M9", 50.000, 256.000],
  ["M9", 45.000, 244.000],
  ["M9", 45.000, 250.000],
  ["M9", 45.000, 256.000],
  ["M9", 55.000, 294.000],
  ["M9", 55.000, 300.000],
  ["M9", 55.000, 306.000],
  ["M9", 50.000, 294.000],
  ["M9", 50.000, 300.000],
  ["M9", 50.000, 306.000],
  ["M9", 45.000, 294.000],
  ["M9", 45.000, 300.000],
  ["M9", 45.000, 306.000],
  ["M9", 55.000, 344.000],
  ["M9", 55.000, 350.000],
  ["M9", 55.000, 356.000],
  ["M9", 50.000, 344.000],
  ["M9", 50.000, 350.000],
  ["M9", 50.000, 356.000],
  ["M9", 45.000, 344.000],
  ["M9", 45.000, 350.000],
  ["M9", 45.000, 356.000],
  ["M9", 55.000, 394.000],
  ["M9", 55.000, 400.000],
  ["M9", 55.000, 406.000],
  ["M9", 50.000, 394.000],
  ["M9", 50.000, 400.000],
  ["M9", 50.000, 406.000],
  ["M9", 45.000, 394.000],
  ["M9", 45.000, 400.000],
  ["M9", 45.000, 406.000],
  ["M9", 55.000, 444.000],
  ["M9", 55.000, 450.000],
  ["M9", 55.000, 456.000],
  ["M9", 50.000, 444.000],
  ["M9", 50.000, 450.000],
  ["M9", 50.000, 456.000],
  ["M9", 45.000, 444.000],
  ["M9", 45.000, 450.000],
  ["M9", 45.000, 456.000],
  ["M9", 55.000, 494.000],
  ["M9", 55.000, 500.000],
  ["M9", 55.000, 506.000],
  ["M9", 50.000, 494.000],
  ["M9", 50.000, 500.000],
  ["M9", 50.000, 506.000],
  ["M9", 45.000, 494.000],
  ["M9", 45.000, 500.000],
  ["M9", 45.000, 506.000],
  ["M9", 55.000, 544.000],
  ["M9", 55.000, 550.000],
  ["M9", 55.000, 556.000],
  ["M9", 50.000, 544.000],
  ["M9", 50.000, 550.000],
  ["M9", 50.000, 556.000],
  ["M9", 45.000, 544.000],
  ["M9", 45.000, 550.000],
  ["M9", 45.000, 556.000],
  ["M9", 55.000, 594.000],
  ["M9", 55.000, 600.000],
  ["M9", 55.000, 606.000],
  ["M9", 50.000, 594.000],
  ["M9", 50.000, 600.000],
  ["M9", 50.000, 606.000],
  ["M9", 45.000, 594.000],
  ["M9", 45.000, 600.000],
  ["M9", 45.000, 606.000],
  ["M9", 55.000, 644.000],
  ["M9", 55.000, 650.000],
  ["M9", 55.000, 656.000],
  ["M9", 50.000, 644.000],
  ["M9", 50.000, 650.000],
  ["M9", 50.000, 656.000],
  ["M9", 45.000, 644.000],
  ["M9", 45.000, 650.000],
  ["M9", 45.000, 656.000],
  ["M9", 105.000, 44.000],
  ["M9", 105.000, 50.000],
  ["M9", 105.000, 56.000],
  ["M9", 100.000, 44.000],
  ["M9", 100.000, 50.000],
  ["M9", 100.000, 56.000],
  ["M9", 95.000, 44.000],
  ["M9", 95.000, 50.000],
  ["M9", 95.000, 56.000],
  ["M9", 105.000, 94.000],
  ["M9", 105.000, 100.000],
  ["M9", 105.000, 106.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 106.000],
  ["M9", 95.000, 94.000],
  ["M9", 95.000, 100.000],
  ["M9", 95.000, 106.000],
  ["M9", 105.000, 144.000],
  ["M9", 105.000, 150.000],
  ["M9", 105.000, 156.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 156.000],
  ["M9", 95.000, 144.000],
  ["M9", 95.000, 150.000],
  ["M9", 95.000, 156.000],
  ["M9", 105.000, 194.000],
  ["M9", 105.000, 200.000],
  ["M9", 105.000, 206.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 200.000],
  ["M9", 100.000, 206.000],
  ["M9", 95.000, 194.000],
  ["M9", 95.000, 200.000],
  ["M9", 95.000, 206.000],
  ["M9", 105.000, 244.000],
  ["M9", 105.000, 250.000],
  ["M9", 105.000, 256.000],
  ["M9", 100.000, 244.000],
  ["M9", 100.000, 250.000],
  ["M9", 100.000, 256.000],
  ["M9", 95.000, 244.000],
  ["M9", 95.000, 250.000],
  ["M9", 95.000, 256.000],
  ["M9", 105.000, 294.000],
  ["M9", 105.000, 300.000],
  ["M9", 105.000, 306.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 300.000],
  ["M9", 100.000, 306.000],
  ["M9", 95.000, 294.000],
  ["M9", 95.000, 300.000],
  ["M9", 95.000, 306.000],
  ["M9", 105.000, 344.000],
  ["M9", 105.000, 350.000],
  ["M9", 105.000, 356.000],
  ["M9", 100.000, 344.000],
  ["M9", 100.000, 350.000],
  ["M9", 100.000, 356.000],
  ["M9", 95.000, 344.000],
  ["M9", 95.000, 350.000],
  ["M9", 95.000, 356.000],
  ["M9", 105.000, 394.000],
  ["M9", 105.000, 400.000],
  ["M9", 105.000, 406.000],
  ["M9", 100.000, 394.000],
  ["M9", 100.000, 400.000],
  ["M9", 100.000, 406.000],
  ["M9", 95.000, 394.000],
  ["M9", 95.000, 400.000],
  ["M9", 95.000, 406.000],
  ["M9", 105.000, 444.000],
  ["M9", 105.000, 450.000],
  ["M9", 105.000, 456.000],
  ["M9", 100.000, 444.000],
  ["M9", 100.000, 450.000],
  ["M9", 100.000, 456.000],
  ["M9", 95.000, 444.000],
  ["M9", 95.000, 450.000],
  ["M9", 95.000, 456.000],
  ["M9", 105.000, 494.000],
  ["M9", 105.000, 500.000],
  ["M9", 105.000, 506.000],
  ["M9", 100.000, 494.000],
  ["M9", 100.000, 500.000],
  ["M9", 100.000, 506.000],
  ["M9", 95.000, 494.000],
  ["M9", 95.000, 500.000],
  ["M9", 95.000, 506.000],
  ["M9", 105.000, 544.000],
  ["M9", 105.000, 550.000],
  ["M9", 105.000, 556.000],
  ["M9", 100.000, 544.000],
  ["M9", 100.000, 550.000],
  ["M9", 100.000, 556.000],
  ["M9", 95.000, 544.000],
  ["M9", 95.000, 550.000],
  ["M9", 95.000, 556.000],
  ["M9", 105.000, 594.000],
  ["M9", 105.000, 600.000],
  ["M9", 105.000, 606.000],
  ["M9", 100.000, 594.000],
  ["M9", 100.000, 600.000],
  ["M9", 100.000, 606.000],
  ["M9", 95.000, 594.000],
  ["M9", 95.000, 600.000],
  ["M9", 95.000, 606.000],
  ["M9", 105.000, 644.000],
  ["M9", 105.000, 650.000],
  ["M9", 105.000, 656.000],
  ["M9", 100.000, 644.000],
  ["M9", 100.000, 650.000],
  ["M9", 100.000, 656.000],
  ["M9", 95.000, 644.000],
  ["M9", 95.000, 650.000],
  ["M9", 95.000, 656.000],
  ["M9", 155.000, 44.000],
  ["M9", 155.000, 50.000],
  ["M9", 155.000, 56.000],
  ["M9", 150.000, 44.000],
  ["M9", 150.000, 50.000],
  ["M9", 150.000, 56.000],
  ["M9", 145.000, 44.000],
  ["M9", 145.000, 50.000],
  ["M9", 145.000, 56.000],
  ["M9", 155.000, 94.000],
  ["M9", 155.000, 100.000],
  ["M9", 155.000, 106.000],
  ["M9", 150.000, 94.000],
  ["M9", 150.000, 100.000],
  ["M9", 150.000, 106.000],
  ["M9", 145.000, 94.000],
  ["M9", 145.000, 100.000],
  ["M9", 145.000, 106.000],
  ["M9", 155.000, 144.000],
  ["M9", 155.000, 150.000],
  ["M9", 155.000, 156.000],
  ["M9", 150.000, 144.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 156.000],
  ["M9", 145.000, 144.000],
  ["M9", 145.000, 150.000],
  ["M9", 145.000, 156.000],
  ["M9", 155.000, 194.000],
  ["M9", 155.000, 200.000],
  ["M9", 155.000, 206.000],
  ["M9", 150.000, 194.000],
  ["M9", 150.000, 200.000],
  ["M9", 150.000, 206.000],
  ["M9", 145.000, 194.000],
  ["M9", 145.000, 200.000],
  ["M9", 145.000, 206.000],
  ["M9", 155.000, 244.000],
  ["M9", 155.000, 250.000],
  ["M9", 155.000, 256.000],
  ["M9", 150.000, 244.000],
  ["M9", 150.000, 250.000],
  ["M9", 150.000, 256.000],
  ["M9", 145.000, 244.000],
  ["M9", 145.000, 250.000],
  ["M9", 145.000, 256.000],
  ["M9", 155.000, 294.000],
  ["M9", 155.000, 300.000],
  ["M9", 155.000, 306.000],
  ["M9", 150.000, 294.000],
  ["M9", 150.000, 300.000],
  ["M9", 150.000, 306.000],
  ["M9", 145.000, 294.000],
  ["M9", 145.000, 300.000],
  ["M9", 145.000, 306.000],
  ["M9", 155.000, 344.000],
  ["M9", 155.000, 350.000],
  ["M9", 155.000, 356.000],
  ["M9", 150.000, 344.000],
  ["M9", 150.000, 350.000],
  ["M9", 150.000, 356.000],
  ["M9", 145.000, 344.000],
  ["M9", 145.000, 350.000],
  ["M9", 145.000, 356.000],
  ["M9", 155.000, 394.000],
  ["M9", 155.000, 400.000],
  ["M9", 155.000, 406.000],
  ["M9", 150.000, 394.000],
  ["M9", 150.000, 400.000],
  ["M9", 150.000, 406.000],
  ["M9", 145.000, 394.000],
  ["M9", 145.000, 400.000],
  ["M9", 145.000, 406.000],
  ["M9", 155.000, 444.000],
  ["M9", 155.000, 450.000],
  ["M9", 155.000, 456.000],
  ["M9", 150.000, 444.000],
  ["M9", 150.000, 450.000],
  ["M9", 150.000, 456.000],
  ["M9", 145.000, 444.000],
  ["M9", 145.000, 450.000],
  ["M9", 145.000, 456.000],
  ["M9", 155.000, 494.000],
  ["M9", 155.000, 500.000],
  ["M9", 155.000, 506.000],
  ["M9", 150.000, 494.000],
  ["M9", 150.000, 500.000],
  ["M9", 150.000, 506.000],
  ["M9", 145.000, 494.000],
  ["M9", 145.000, 500.000],
  ["M9", 145.000, 506.000],
  ["M9", 155.000, 544.000],
  ["M9", 155.000, 550.000],
  ["M9", 155.000, 556.000],
  ["M9", 150.000, 544.000],
  ["M9", 150.000, 550.000],
  ["M9", 150.000, 556.000],
  ["M9", 145.000, 544.000],
  ["M9", 145.000, 550.000],
  ["M9", 145.000, 556.000],
  ["M9", 155.000, 594.000],
  ["M9", 155.000, 600.000],
  ["M9", 155.000, 606.000],
  ["M9", 150.000, 594.000],
  ["M9", 150.000, 600.000],
  ["M9", 150.000, 606.000],
  ["M9", 145.000, 594.000],
  ["M9", 145.000, 600.000],
  ["M9", 145.000, 606.000],
  ["M9", 155.000, 644.000],
  ["M9", 155.000, 650.000],
  ["M9", 155.000, 656.000],
  ["M9", 150.000, 644.000],
  ["M9", 150.000, 650.000],
  ["M9", 150.000, 656.000],
  ["M9", 145.000, 644.000],
  ["M9", 145.000, 650.000],
  ["M9", 145.000, 656.000],
  ["M9", 205.000, 44.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 56.000],
  ["M9", 200.000, 44.000],
  ["M9", 200.000, 50.000],
  ["M9", 200.000, 56.000],
  ["M9", 195.000, 44.000],
  ["M9", 195.000, 50.000],
  ["M9", 195.000, 56.000],
  ["M9", 205.000, 94.000],
  ["M9", 205.000, 100.000],
  ["M9", 205.000, 106.000],
  ["M9", 200.000, 94.000],
  ["M9", 200.000, 100.000],
  ["M9", 200.000, 106.000],
  ["M9", 195.000, 94.000],
  ["M9", 195.000, 100.000],
  ["M9", 195.000, 106.000],
  ["M9", 205.000, 144.000],
  ["M9", 205.000, 150.000],
  ["M9", 205.000, 156.000],
  ["M9", 200.000, 144.000],
  ["M9", 200.000, 150.000],
  ["M9", 200.000, 156.000],
  ["M9", 195.000, 144.000],
  ["M9", 195.000, 150.000],
  ["M9", 195.000, 156.000],
  ["M9", 205.000, 194.000],
  ["M9", 205.000, 200.000],
  ["M9", 205.000, 206.000],
  ["M9", 200.000, 194.000],
  ["M9", 200.000, 200.000],
  ["M9", 200.000, 206.000],
  ["M9", 195.000, 194.000],
  ["M9", 195.000, 200.000],
  ["M9", 195.000, 206.000],
  ["M9", 205.000, 244.000],
  ["M9", 205.000, 250.000],
  ["M9", 205.000, 256.000],
  ["M9", 200.000, 244.000],
  ["M9", 200.000, 250.000],
  ["M9", 200.000, 256.000],
  ["M9", 195.000, 244.000],
  ["M9", 195.000, 250.000],
  ["M9", 195.000, 256.000],
  ["M9", 205.000, 294.000],
  ["M9", 205.000, 300.000],
  ["M9", 205.000, 306.000],
  ["M9", 200.000, 294.000],
  ["M9", 200.000, 300.000],
  ["M9", 200.000, 306.000],
  ["M9", 195.000, 294.000],
  ["M9", 195.000, 300.000],
  ["M9", 195.000, 306.000],
  ["M9", 205.000, 344.000],
  ["M9", 205.000, 350.000],
  ["M9", 205.000, 356.000],
  ["M9", 200.000, 344.000],
  ["M9", 200.000, 350.000],
  ["M9", 200.000, 356.000],
  ["M9", 195.000, 344.000],
  ["M9", 195.000, 350.000],
  ["M9", 195.000, 356.000],
  ["M9", 205.000, 394.000],
  ["M9", 205.000, 400.000],
  ["M9", 205.000, 406.000],
  ["M9", 200.000, 394.000],
  ["M9", 200.000, 400.000],
  ["M9", 200.000, 406.000],
  ["M9", 195.000, 394.000],
  ["M9", 195.000, 400.000],
  ["M9", 195.000, 406.000],
  ["M9", 205.000, 444.000],
  ["M9", 205.000, 450.000],
  ["M9", 205.000, 456.000],
  ["M9", 200.000, 444.000],
  ["M9", 200.000, 450.000],
  ["M9", 200.000, 456.000],
  ["M9", 195.000, 444.000],
  ["M9", 195.000, 450.000],
  ["M9", 195.000, 456.000],
  ["M9", 205.000, 494.000],
  ["M9", 205.000, 500.000],
  ["M9", 205.000, 506.000],
  ["M9", 200.000, 494.000],
  ["M9", 200.000, 500.000],
  ["M9", 200.000, 506.000],
  ["M9", 195.000, 494.000],
  ["M9", 195.000, 500.000],
  ["M9", 195.000, 506.000],
  ["M9", 205.000, 544.000],
  ["M9", 205.000, 550.000],
  ["M9", 205.000, 556.000],
  ["M9", 200.000, 544.000],
  ["M9", 200.000, 550.000],
  ["M9", 200.000, 556.000],
  ["M9", 195.000, 544.000],
  ["M9", 195.000, 550.000],
  ["M9", 195.000, 556.000],
  ["M9", 205.000, 594.000],
  ["M9", 205.000, 600.000],
  ["M9", 205.000, 606.000],
  ["M9", 200.000, 594.000],
  ["M9", 200.000, 600.000],
  ["M9", 200.000, 606.000],
  ["M9", 195.000, 594.000],
  ["M9", 195.000, 600.000],
  ["M9", 195.000, 606.000],
  ["M9", 205.000, 644.000],
  ["M9", 205.000, 650.000],
  ["M9", 205.000, 656.000],
  ["M9", 200.000, 644.000],
  ["M9", 200.000, 650.000],
  ["M9", 200.000, 656.000],
  ["M9", 195.000, 644.000],
  ["M9", 195.000, 650.000],
  ["M9", 195.000, 656.000],
  ["M9", 255.000, 44.000],
  ["M9", 255.000, 50.000],
  ["M9", 255.000, 56.000],
  ["M9", 250.000, 44.000],
  ["M9", 250.000, 50.000],
  ["M9", 250.000, 56.000],
  ["M9", 245.000, 44.000],
  ["M9", 245.000, 50.000],
  ["M9", 245.000, 56.000],
  ["M9", 255.000, 94.000],
  ["M9", 255.000, 100.000],
  ["M9", 255.000, 106.000],
  ["M9", 250.000, 94.000],
  ["M9", 250.000, 100.000],
  ["M9", 250.000, 106.000],
  ["M9", 245.000, 94.000],
  ["M9", 245.000, 100.000],
  ["M9", 245.000, 106.000],
  ["M9", 255.000, 144.000],
  ["M9", 255.000, 150.000],
  ["M9", 255.000, 156.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 150.000],
  ["M9", 250.000, 156.000],
  ["M9", 245.000, 144.000],
  ["M9", 245.000, 150.000],
  ["M9", 245.000, 156.000],
  ["M9", 255.000, 194.000],
  ["M9", 255.000, 200.000],
  ["M9", 255.000, 206.000],
  ["M9", 250.000, 194.000],
  ["M9", 250.000, 200.000],
  ["M9", 250.000, 206.000],
  ["M9", 245.000, 194.000],
  ["M9", 245.000, 200.000],
  ["M9", 245.000, 206.000],
  ["M9", 255.000, 244.000],
  ["M9", 255.000, 250.000],
  ["M9", 255.000, 256.000],
  ["M9", 250.000, 244.000],
  ["M9", 250.000, 250.000],
  ["M9", 250.000, 256.000],
  ["M9", 245.000, 244.000],
  ["M9", 245.000, 250.000],
  ["M9", 245.000, 256.000],
  ["M9", 255.000, 294.000],
  ["M9", 255.000, 300.000],
  ["M9", 255.000, 306.000],
  ["M9", 250.000, 294.000],
  ["M9", 250.000, 300.000],
  ["M9", 250.000, 306.000],
  ["M9", 245.000, 294.000],
  ["M9", 245.000, 300.000],
  ["M9", 245.000, 306.000],
  ["M9", 255.000, 344.000],
  ["M9", 255.000, 350.000],
  ["M9", 255.000, 356.000],
  ["M9", 250.000, 344.000],
  ["M9", 250.000, 350.000],
  ["M9", 250.000, 356.000],
  ["M9", 245.000, 344.000],
  ["M9", 245.000, 350.000],
  ["M9", 245.000, 356.000],
  ["M9", 255.000, 394.000],
  ["M9", 255.000, 400.000],
  ["M9", 255.000, 406.000],
  ["M9", 250.000, 394.000],
  ["M9", 250.000, 400.000],
  ["M9", 250.000, 406.000],
  ["M9", 245.000, 394.000],
  ["M9", 245.000, 400.000],
  ["M9", 245.000, 406.000],
  ["M9", 255.000, 444.000],
  ["M9", 255.000, 450.000],
  ["M9", 255.000, 456.000],
  ["M9", 250.000, 444.000],
  ["M9", 250.000, 450.000],
  ["M9", 250.000, 456.000],
  ["M9", 245.000, 444.000],
  ["M9", 245.000, 450.000],
  ["M9", 245.000, 456.000],
  ["M9", 255.000, 494.000],
  ["M9", 255.000, 500.000],
  ["M9", 255.000, 506.000],
  ["M9", 250.000, 494.000],
  ["M9", 250.000, 500.000],
  ["M9", 250.000, 506.000],
  ["M9", 245.000, 494.000],
  ["M9", 245.000, 500.000],
  ["M9", 245.000, 506.000],
  ["M9", 255.000, 544.000],
  ["M9", 255.000, 550.000],
  ["M9", 255.000, 556.000],
  ["M9", 250.000, 544.000],
  ["M9", 250.000, 550.000],
  ["M9", 250.000, 556.000],
  ["M9", 245.000, 544.000],
  ["M9", 245.000, 550.000],
  ["M9", 245.000, 556.000],
  ["M9", 255.000, 594.000],
  ["M9", 255.000, 600.000],
  ["M9", 255.000, 606.000],
  ["M9", 250.000, 594.000],
  ["M9", 250.000, 600.000],
  ["M9", 250.000, 606.000],
  ["M9", 245.000, 594.000],
  ["M9", 245.000, 600.000],
  ["M9", 245.000, 606.000],
  ["M9", 255.000, 644.000],
  ["M9", 255.000, 650.000],
  ["M9", 255.000, 656.000],
  ["M9", 250.000, 644.000],
  ["M9", 250.000, 650.000],
  ["M9", 250.000, 656.000],
  ["M9", 245.000, 644.000],
  ["M9", 245.000, 650.000],
  ["M9", 245.000, 656.000],
  ["M9", 305.000, 44.000],
  ["M9", 305.000, 50.000],
  ["M9", 305.000, 56.000],
  ["M9", 300.000, 44.000],
  ["M9", 300.000, 50.000],
  ["M9", 300.000, 56.000],
  ["M9", 295.000, 44.000],
  ["M9", 295.000, 50.000],
  ["M9", 295.000, 56.000],
  ["M9", 305.000, 94.000],
  ["M9", 305.000, 100.000],
  ["M9", 305.000, 106.000],
  ["M9", 300.000, 94.000],
  ["M9", 300.000, 100.000],
  ["M9", 300.000, 106.000],
  ["M9", 295.000, 94.000],
  ["M9", 295.000, 100.000],
  ["M9", 295.000, 106.000],
  ["M9", 305.000, 144.000],
  ["M9", 305.000, 150.000],
  ["M9", 305.000, 156.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 150.000],
  ["M9", 300.000, 156.000],
  ["M9", 295.000, 144.000],
  ["M9", 295.000, 150.000],
  ["M9", 295.000, 156.000],
  ["M9", 305.000, 194.000],
  ["M9", 305.000, 200.000],
  ["M9", 305.000, 206.000],
  ["M9", 300.000, 194.000],
  ["M9", 300.000, 200.000],
  ["M9", 300.000, 206.000],
  ["M9", 295.000, 194.000],
  ["M9", 295.000, 200.000],
  ["M9", 295.000, 206.000],
  ["M9", 305.000, 244.000],
  ["M9", 305.000, 250.000],
  ["M9", 305.000, 256.000],
  ["M9", 300.000, 244.000],
  ["M9", 300.000, 250.000],
  ["M9", 300.000, 256.000],
  ["M9", 295.000, 244.000],
  ["M9", 295.000, 250.000],
  ["M9", 295.000, 256.000],
  ["M9", 305.000, 294.000],
  ["M9", 305.000, 300.000],
  ["M9", 305.000, 306.000],
  ["M9", 300.000, 294.000],
  ["M9", 300.000, 300.000],
  ["M9", 300.000, 306.000],
  ["M9", 295.000, 294.000],
  ["M9", 295.000, 300.000],
  ["M9", 295.000, 306.000],
  ["M9", 305.000, 344.000],
  ["M9", 305.000, 350.000],
  ["M9", 305.000, 356.000],
  ["M9", 300.000, 344.000],
  ["M9", 300.000, 350.000],
  ["M9", 300.000, 356.000],
  ["M9", 295.000, 344.000],
  ["M9", 295.000, 350.000],
  ["M9", 295.000, 356.000],
  ["M9", 305.000, 394.000],
  ["M9", 305.000, 400.000],
  ["M9", 305.000, 406.000],
  ["M9", 300.000, 394.000],
  ["M9", 300.000, 400.000],
  ["M9", 300.000, 406.000],
  ["M9", 295.000, 394.000],
  ["M9", 295.000, 400.000],
  ["M9", 295.000, 406.000],
  ["M9", 305.000, 444.000],
  ["M9", 305.000, 450.000],
  ["M9", 305.000, 456.000],
  ["M9", 300.000, 444.000],
  ["M9", 300.000, 450.000],
  ["M9", 300.000, 456.000],
  ["M9", 295.000, 444.000],
  ["M9", 295.000, 450.000],
  ["M9", 295.000, 456.000],
  ["M9", 305.000, 494.000],
  ["M9", 305.000, 500.000],
  ["M9", 305.000, 506.000],
  ["M9", 300.000, 494.000],
  ["M9", 300.000, 500.000],
  ["M9", 300.000, 506.000],
  ["M9", 295.000, 494.000],
  ["M9", 295.000, 500.000],
  ["M9", 295.000, 506.000],
  ["M9", 305.000, 544.000],
  ["M9", 305.000, 550.000],
  ["M9", 305.000, 556.000],
  ["M9", 300.000, 544.000],
  ["M9", 300.000, 550.000],
  ["M9", 300.000, 556.000],
  ["M9", 295.000, 544.000],
  ["M9", 295.000, 550.000],
  ["M9", 295.000, 556.000],
  ["M9", 305.000, 594.000],
  ["M9", 305.000, 600.000],
  ["M9", 305.000, 606.000],
  ["M9", 300.000, 594.000],
  ["M9", 300.000, 600.000],
  ["M9", 300.000, 606.000],
  ["M9", 295.000, 594.000],
  ["M9", 295.000, 600.000],
  ["M9", 295.000, 606.000],
  ["M9", 305.000, 644.000],
  ["M9", 305.000, 650.000],
  ["M9", 305.000, 656.000],
  ["M9", 300.000, 644.000],
  ["M9", 300.000, 650.000],
  ["M9", 300.000, 656.000],
  ["M9", 295.000, 644.000],
  ["M9", 295.000, 650.000],
  ["M9", 295.000, 656.000],
  ["M9", 355.000, 44.000],
  ["M9", 355.000, 50.000],
  ["M9", 355.000, 56.000],
  ["M9", 350.000, 44.000],
  ["M9", 350.000, 50.000],
  ["M9", 350.000, 56.000],
  ["M9", 345.000, 44.000],
  ["M9", 345.000, 50.000],
  ["M9", 345.000, 56.000],
  ["M9", 355.000, 94.000],
  ["M9", 355.000, 100.000],
  ["M9", 355.000, 106.000],
  ["M9", 350.000, 94.000],
  ["M9", 350.000, 100.000],
  ["M9", 350.000, 106.000],
  ["M9", 345.000, 94.000],
  ["M9", 345.000, 100.000],
  ["M9", 345.000, 106.000],
  ["M9", 355.000, 144.000],
  ["M9", 355.000, 150.000],
  ["M9", 355.000, 156.000],
  ["M9", 350.000, 144.000],
  ["M9", 350.000, 150.000],
  ["M9", 350.000, 156.000],
  ["M9", 345.000, 144.000],
  ["M9", 345.000, 150.000],
  ["M9", 345.000, 156.000],
  ["M9", 355.000, 194.000],
  ["M9", 355.000, 200.000],
  ["M9", 355.000, 206.000],
  ["M9", 350.000, 194.000],
  ["M9", 350.000, 200.000],
  ["M9", 350.000, 206.000],
  ["M9", 345.000, 194.000],
  ["M9", 345.000, 200.000],
  ["M9", 345.000, 206.000],
  ["M9", 355.000, 244.000],
  ["M9", 355.000, 250.000],
  ["M9", 355.000, 256.000],
  ["M9", 350.000, 244.000],
  ["M9", 350.000, 250.000],
  ["M9", 350.000, 256.000],
  ["M9", 345.000, 244.000],
  ["M9", 345.000, 250.000],
  ["M9", 345.000, 256.000],
  ["M9", 355.000, 294.000],
  ["M9", 355.000, 300.000],
  ["M9", 355.000, 306.000],
  ["M9", 350.000, 294.000],
  ["M9", 350.000, 300.000],
  ["M9", 350.000, 306.000],
  ["M9", 345.000, 294.000],
  ["M9", 345.000, 300.000],
  ["M9", 345.000, 306.000],
  ["M9", 355.000, 344.000],
  ["M9", 355.000, 350.000],
  ["M9", 355.000, 356.000],
  ["M9", 350.000, 344.000],
  ["M9", 350.000, 350.000],
  ["M9", 350.000, 356.000],
  ["M9", 345.000, 344.000],
  ["M9", 345.000, 350.000],
  ["M9", 345.000, 356.000],
  ["M9", 355.000, 394.000],
  ["M9", 355.000, 400.000],
  ["M9", 355.000, 406.000],
  ["M9", 350.000, 394.000],
  ["M9", 350.000, 400.000],
  ["M9", 350.000, 406.000],
  ["M9", 345.000, 394.000],
  ["M9", 345.000, 400.000],
  ["M9", 345.000, 406.000],
  ["M9", 355.000, 444.000],
  ["M9", 355.000, 450.000],
  ["M9", 355.000, 456.000],
  ["M9", 350.000, 444.000],
  ["M9", 350.000, 450.000],
  ["M9", 350.000, 456.000],
  ["M9", 345.000, 444.000],
  ["M9", 345.000, 450.000],
  ["M9", 345.000, 456.000],
  ["M9", 355.000, 494.000],
  ["M9", 355.000, 500.000],
  ["M9", 355.000, 506.000],
  ["M9", 350.000, 494.000],
  ["M9", 350.000, 500.000],
  ["M9", 350.000, 506.000],
  ["M9", 345.000, 494.000],
  ["M9", 345.000, 500.000],
  ["M9", 345.000, 506.000],
  ["M9", 355.000, 544.000],
  ["M9", 355.000, 550.000],
  ["M9", 355.000, 556.000],
  ["M9", 350.000, 544.000],
  ["M9", 350.000, 550.000],
  ["M9", 350.000, 556.000],
  ["M9", 345.000, 544.000],
  ["M9", 345.000, 550.000],
  ["M9", 345.000, 556.000],
  ["M9", 355.000, 594.000],
  ["M9", 355.000, 600.000],
  ["M9", 355.000, 606.000],
  ["M9", 350.000, 594.000],
  ["M9", 350.000, 600.000],
  ["M9", 350.000, 606.000],
  ["M9", 345.000, 594.000],
  ["M9", 345.000, 600.000],
  ["M9", 345.000, 606.000],
  ["M9", 355.000, 644.000],
  ["M9", 355.000, 650.000],
  ["M9", 355.000, 656.000],
  ["M9", 350.000, 644.000],
  ["M9", 350.000, 650.000],
  ["M9", 350.000, 656.000],
  ["M9", 345.000, 644.000],
  ["M9", 345.000, 650.000],
  ["M9", 345.000, 656.000]
]

# Structure
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]", "m_axis_tkeep[4]", "m_axis_tkeep[5]", "m_axis_tkeep[6]", "m_axis_tkeep[7]"]
reason = "the first record of a beat is always present, so the low half of tkeep is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two low address bits are not decoded"

# Coverage: branches that no input reaches
[[coverage.exclude]]
module = "hit_scanner"
text = ["request_count[m] <= (SLOT_BITS+1)'(BUFFER_DEPTH - 2)"]
reason = "extraction stops while either request queue holds more than 28, and a queue with requests issues one every cycle, so a queue never holds more than 30 and the write of its next places is never skipped"

[[coverage.exclude]]
module = "slice_ingress"
text = ["end else if (issued.count != '0) begin"]
reason = "the skid buffer takes only shards with a first byte or an end bit, so an issued shard without bytes always ends its stream and takes the branch above"
