# Top ECO on the routed database: setup repair on extracted wires
#
# The route stage repairs setup on the global route's wires, and where it
# falls short of its margin the extracted wires of the finished route can
# miss. One round of repair on the extracted wires sizes the cells of the
# paths that keep less than the margin, and the router then mends only the
# nets of the changed cells.

source flow/common.tcl

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(PNR_THREADS)

set corners {slow fast}
source flow/top/views.tcl
read_db $build/route.odb
source $rc_tcl
set_dont_use $dont_use_cells

# Parasitics
# Extracted as the final stage extracts them, and read before and after the
# constraints as in the final timing.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_route.spef
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/eco_route.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_parasitics

set stage eco_before
set scan_enable_value 0
source flow/top/timing_report.tcl

# Layers as in the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# Repair
# The repair aims at 12 ps of setup slack, well above the 2 ps by which
# sign-off's extraction has read the match port paths slower than this one.
# Hold is repaired only if a size change took an end below the route
# stage's hold margin, so that ends that meet it keep their cells.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 12 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set hold_margin 10
foreach corner $corners {
  if {[worst_slack -min -scene $corner] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    break
  }
}
detailed_placement
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Timing on the wires extracted again
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_route.spef
read_parasitics
set stage eco_after
source flow/top/timing_report.tcl

write_db $build/eco.odb
write_def $build/eco.def

if {$violations > 0} {
  error "eco: $violations design rule violations after detailed routing, listed in $reports/eco_drc.rpt"
}
if {$antennas > 0} {
  error "eco: $antennas antenna violations, listed in $reports/eco_antenna.rpt"
}
