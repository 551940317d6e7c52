# Top final views: database, DEF, netlist and parasitics, after the layout checks

source flow/common.tcl

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(PNR_THREADS)

set corners {slow fast}
source flow/top/views.tcl
read_db $build/eco.odb

# Layout checks
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring]
set routed [design_is_routed]
check_placement

# Die, core and the channels between the slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lme_slice"} {
    lappend slices $inst
  }
}

set summary [open $reports/final_layout.rpt w]
puts $summary "router violations: $violations"
puts $summary "wiring faults: $faults"
puts $summary "routed: $routed"
puts $summary [format "die: %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "core: %.3f x %.3f um from %.3f %.3f" [microns [$core dx]] [microns [$core dy]] \
  [microns [$core xMin]] [microns [$core yMin]]]
foreach inst $slices {
  set box [$inst getBBox]
  puts $summary [format "%s: %s at %.3f %.3f, %.3f x %.3f um" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box dx]] [microns [$box dy]]]
}

# A channel is the gap between two slices that face each other across it,
# north and south or east and west.
foreach first $slices {
  foreach second $slices {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a yMax] <= [$b yMin] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      puts $summary [format "channel between %s and %s: %.3f um, north to south" \
        [$first getName] [$second getName] [microns [expr {[$b yMin] - [$a yMax]}]]]
    }
    if {[$a xMax] <= [$b xMin] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $summary [format "spine between %s and %s: %.3f um, west to east" \
        [$first getName] [$second getName] [microns [expr {[$b xMin] - [$a xMax]}]]]
    }
  }
}

# Cells by threshold flavour, without taps, fillers and decaps
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    continue
  }
  dict incr flavours $flavour
  incr cells
}
dict for {flavour count} $flavours {
  puts $summary [format "%-3s cells: %6d, %5.2f %%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}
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
# The kit has one set of extraction rules, so one file serves the slow and
# the fast corner, and the timing reads it for each.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
