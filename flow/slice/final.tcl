# Slice final views: database, DEF, netlist and parasitics, after the layout checks

source flow/common.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(PNR_THREADS)

read_corner_views {slow fast}
read_db $build/eco.odb

# Layout checks
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring]
set routed [design_is_routed]
check_placement
source flow/slice/port_buffers.tcl

set units_report $reports/final_units.rpt
source flow/slice/units.tcl
set summary [open $reports/final_layout.rpt w]
puts $summary "router violations: $violations"
puts $summary "wiring faults: $faults"
puts $summary "routed: $routed"
with_output_to_variable area report_design_area
puts $summary $area
close $summary
puts "final: $violations router violations, $faults wiring faults, routed $routed"
if {$violations > 0 || $faults > 0 || !$routed} {
  error "final: the routed layout is not clean, see $reports/final_layout.rpt"
}

# Views
# The database and the DEF are written before the extraction, which drops
# the patches that the router added. The netlist leaves out the cells that
# have no function: taps, fillers and decaps.
write_db $build/final.odb
write_def $build/final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

with_output_to_variable wire_length {report_wire_length -summary -detailed_route}
set channel [open $reports/final_wire_length.rpt w]
puts $channel $wire_length
close $channel

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast corner
# take the same parasitics. Each corner still gets a file of its own name,
# which flat timing at the top reads per corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {slow fast} {
  file copy -force $build/final.spef $build/final_$corner.spef
}
