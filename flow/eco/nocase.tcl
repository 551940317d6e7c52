# Case-insensitive compare: ECO on the frozen slice's final database
#
# Each byte of each bank's compare gets a letter test on its history byte
# and one gate after its bit-5 compare gate. The letter test gives select =
# nocase & (history byte is a letter). Where the bit-5 gate gives 1 for equal
# bits, an OR with select forces equal; where it gives 1 for differing bits,
# an AND with the inverted select clears the difference. The gates are found
# by flow/eco/nocase_sites.py in the frozen netlist. Nothing else is edited:
# existing cells stay where they are, and only the nets that gain or lose
# pins are routed again.

source flow/common.tcl

set frozen $::env(FROZEN_BUILD)
set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(PNR_THREADS)

set corners {slow fast}
read_corner_views $corners
read_db $frozen/final.odb
source $rc_tcl
set_dont_use $dont_use_cells

# The constraints take the port budgets' reference from the tree, so its
# wires are estimated first, as in the slice's routing stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "nocase: no master $name"
  }
  return $found
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "nocase: no net $name"
  }
  return $found
}

# New cell, placed at a point, with its pins on the given nets
proc add_cell {name type x y connections} {
  set inst [odb::dbInst_create $::block [master $type] $name]
  if {$inst eq "NULL"} {
    error "nocase: cannot create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin target} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "nocase: $type has no pin $pin"
    }
    $iterm connect $target
  }
  lappend ::added $inst
  return $inst
}

# A net is named after the cell that drives it, with _y for its output pin,
# since a net and a cell may not share a name in the netlist.
proc new_net {name} {
  set created [odb::dbNet_create $::block ${name}_y]
  if {$created eq "NULL"} {
    error "nocase: cannot create net $name"
  }
  lappend ::touched $created
  return $created
}

# Cells of the patch
# Low-threshold cells of the sizes that synthesis uses elsewhere in the
# banks; the gate after the bit-5 compare sits on the needle's path.
set vt L
set or3 OR3x1_ASAP7_75t_$vt
set ao21 AO21x1_ASAP7_75t_$vt
set nand3 NAND3x1_ASAP7_75t_$vt
set nor2 NOR2x1_ASAP7_75t_$vt
set and4 AND4x1_ASAP7_75t_$vt
set inv INVx1_ASAP7_75t_$vt
set or2 OR2x2_ASAP7_75t_$vt
set and2 AND2x2_ASAP7_75t_$vt

# Layers as in the slice's routing stage
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M6 0.05

# Fillers go out first, so that the new cells find room beside their gates
remove_fillers
global_route -start_incremental

set added {}
set touched {}
set sites [open $::env(NOCASE_SITES) r]
set count 0
while {[gets $sites line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line bank byte gate_name output_name meaning b0 b1 b2 b3 b4 b5 b6 b7
  set prefix "bank\[$bank\].u_bank"
  set tag "nocase_${bank}_${byte}"

  # The bank's nocase register holds its flag inverted on QN
  set flag [$block findInst "$prefix.u_compare.nocase\$_DFF_P_"]
  if {$flag eq "NULL"} {
    error "nocase: no nocase register in bank $bank"
  }
  set flag_n [[$flag findITerm QN] getNet]
  if {$flag_n eq "NULL"} {
    error "nocase: the nocase register of bank $bank has no QN net"
  }
  lappend touched $flag_n

  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "nocase: no gate $gate_name"
  }
  set equal [net $output_name]
  if {[[$gate findITerm Y] getNet] ne $equal} {
    error "nocase: $gate_name does not drive $output_name"
  }
  lassign [$gate getLocation] x y
  set s {}
  foreach bit [list $b0 $b1 $b2 $b3 $b4 $b5 $b6 $b7] {
    set history [net $bit]
    lappend s $history
    lappend touched $history
  }

  # Letter test: bits 7 and 6 are 0 and 1, bits 4 to 0 lie in 1 to 26
  set low [new_net ${tag}_low]
  set nonzero [new_net ${tag}_nonzero]
  set carry [new_net ${tag}_carry]
  set below [new_net ${tag}_below]
  set upper [new_net ${tag}_upper]
  set select [new_net ${tag}_select]
  add_cell ${tag}_low $or3 $x $y [list A [lindex $s 0] B [lindex $s 1] C [lindex $s 2] Y $low]
  add_cell ${tag}_nonzero $or3 $x $y [list A [lindex $s 3] B [lindex $s 4] C $low Y $nonzero]
  add_cell ${tag}_carry $ao21 $x $y [list A1 [lindex $s 0] A2 [lindex $s 1] B [lindex $s 2] Y $carry]
  add_cell ${tag}_below $nand3 $x $y [list A [lindex $s 3] B [lindex $s 4] C $carry Y $below]
  add_cell ${tag}_upper $nor2 $x $y [list A $flag_n B [lindex $s 7] Y $upper]
  lappend flag_loads($bank) ${tag}_upper/A
  lappend flag_places($bank) [list $x $y]
  add_cell ${tag}_select $and4 $x $y [list A $upper B [lindex $s 6] C $nonzero D $below Y $select]

  # The loads of the bit-5 gate move to the new gate after it
  set folded [new_net ${tag}_folded]
  set loads {}
  foreach iterm [$equal getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "nocase: $output_name has no loads"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $folded
  }
  lappend touched $equal
  if {$meaning eq "equal"} {
    add_cell ${tag}_fold $or2 $x $y [list A $equal B $select Y $folded]
  } elseif {$meaning eq "differ"} {
    set keep [new_net ${tag}_keep]
    add_cell ${tag}_keep $inv $x $y [list A $select Y $keep]
    add_cell ${tag}_fold $and2 $x $y [list A $equal B $keep Y $folded]
  } else {
    error "nocase: unknown meaning $meaning for $gate_name"
  }
  incr count
}
close $sites
if {$count != 64} {
  error "nocase: $count bytes in the site list, 64 expected"
}

# Flag buffers
# The flag reaches the eight bytes of its bank from one register, whose QN
# also feeds the scan chain. A buffer amid the bytes takes the eight letter
# tests, so that the register drives one short load more than before.
set dbu [$block getDbUnitsPerMicron]
foreach bank [lsort [array names flag_loads]] {
  set xs 0
  set ys 0
  foreach place $flag_places($bank) {
    lassign $place x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set places [llength $flag_places($bank)]
  set location [list [expr {double($xs) / $places / $dbu}] [expr {double($ys) / $places / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -load_pins $flag_loads($bank) \
    -location $location -buffer_name nocase_${bank}_flag -net_name nocase_${bank}_flag_y]
  lappend added [$block findInst [get_full_name $buffer]]
}
puts "nocase: [llength $added] cells added for $count bytes"
global_connect

# Placement of the new cells only
# The frozen cells are locked while the new ones are legalised next to their
# gates, and set back to placed afterwards.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen_cells $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $frozen_cells {
  $inst setPlacementStatus PLACED
}
check_placement

# Routing of the touched nets
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "nocase: $rerouted nets routed again"

# Fillers go back before the detailed route, as in the slice's routing stage
filler_placement $fill_cells
global_connect
check_placement

set route_layers {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route -output_drc $reports/nocase_drc.rpt {*}$route_layers -verbose 1
set violations [detailed_route_num_drvs]
puts "nocase: $violations violations after detailed routing"

# Repair on extracted parasitics
# Only the paths that the patch made late or short are repaired, by sizing
# and buffering. Logic is not rebuilt, so that every frozen gate keeps its
# function. Hold is held 12 ps clear as in the slice's routing stage.
repair_routed_timing -setup_margin 2 -hold_margin 12 -hold_args {-hold_missed_only} \
  -repair_args {-skip_remap -skip_pin_swap -skip_gate_cloning} \
  -extract_args [list -ext_model_file $rcx_rules] -route_args $route_layers
set violations [detailed_route_num_drvs]
puts "nocase: $violations violations after repair"

set summary [open $reports/nocase_layout.rpt w]
puts $summary "bytes patched: $count"
puts $summary "cells added: [llength $added]"
puts $summary "nets routed again: $rerouted"
puts $summary "router violations: $violations"
close $summary

write_db $build/eco.odb
write_def $build/eco.def

if {$violations > 0} {
  error "nocase: $violations design rule violations after detailed routing, listed in $reports/nocase_drc.rpt"
}
