# Floorplan and scan targets of a placed or final level (FLOORPLAN_LEVEL, FLOORPLAN_DEF, FLOORPLAN_BUILD,
# FLOORPLAN_SLICE_LEF, FLOORPLAN_FROZEN_DEF)

source flow/common.tcl

set level $::env(FLOORPLAN_LEVEL)
if {$level ni {lme_slice monviso_lme}} {
  puts "FAIL setup: no floorplan targets for level $level"
  exit 1
}
set build build
if {[info exists ::env(FLOORPLAN_BUILD)]} {
  set build $::env(FLOORPLAN_BUILD)
}
set def_file $build/$level/place.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set def_file $::env(FLOORPLAN_DEF)
}
set frozen_def ""
if {[info exists ::env(FLOORPLAN_FROZEN_DEF)]} {
  set frozen_def $::env(FLOORPLAN_FROZEN_DEF)
}

set results {}
proc result {item passed text} {
  lappend ::results [list $item $passed $text]
}

# Names as written in the netlist, without the escapes of the DEF
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "$name is not a metal layer"
  }
  return $number
}

# Views and layout
set slice_lef $build/lme_slice/abstract/lme_slice.lef
if {[info exists ::env(FLOORPLAN_SLICE_LEF)]} {
  set slice_lef $::env(FLOORPLAN_SLICE_LEF)
}
set lefs [concat [list $tech_lef] $cell_lefs]
if {$level eq "lme_slice"} {
  set lefs [concat $lefs $macro_lefs]
} else {
  lappend lefs $slice_lef
}
set inputs [concat $lefs [list $def_file]]
if {$frozen_def ne ""} {
  lappend inputs $frozen_def
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL setup: $file is missing"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} {
    puts "FAIL setup: [$inst getName] is not placed, so $def_file is no placed layout"
    exit 1
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] == 0 || [llength $cells] == 0} {
  puts "FAIL setup: $def_file has [llength $macros] macros and [llength $cells] cells"
  exit 1
}

# Keep-outs
# No standard cell may come nearer to a macro than its keep-out, which leaves
# the macro's pins and the supply straps over its edge free.
set keepout [expr {$level eq "lme_slice" ? 1.0 : 2.0}]
set margin [expr {round($keepout * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 4]"

# Routing layers of the flow
# Every set_routing_layers of the level's flow stays within the level's
# signal layers, and so does every signal pin and wire already in the layout.
# Supply pins may reach the supply layers (M6 in the slice, M9 at the top).
set top_layer [expr {$level eq "lme_slice" ? 6 : 7}]
set supply_layer [expr {$level eq "lme_slice" ? 6 : 9}]
set flow_folder [expr {$level eq "lme_slice" ? "flow/slice" : "flow/top"}]
set settings {}
set bad_settings {}
foreach script [lsort [glob -nocomplain $flow_folder/*.tcl]] {
  set channel [open $script r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_routing_layers\s} $line]} {
      continue
    }
    lappend settings $line
    foreach {option range} [lrange [regexp -inline -all {\S+} $line] 1 end] {
      if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high] || $low < 1 || $high > $top_layer} {
        lappend bad_settings "[file tail $script]: $option $range"
      }
    }
  }
  close $channel
}
if {[llength $settings] == 0} {
  result routing_layers 0 "no set_routing_layers in $flow_folder, so the flow's routing layers are unknown"
} else {
  result routing_layers [expr {[llength $bad_settings] == 0}] \
    "[llength $settings] settings in $flow_folder, [llength $bad_settings] beyond M1 to M$top_layer $bad_settings"
}

set high_pins {}
set high_wires {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
# A routed wire is read step by step: each path or branch starts on a
# layer, and each via leads up to its top layer.
set routed_nets 0
set decoder [odb::dbWireDecoder]
set path_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set highest 0
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer NULL
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTechVia] getTopLayer]
    } elseif {$step in $path_steps} {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set highest [expr {max($highest, [layer_number [$layer getName]])}]
    }
  }
  if {$highest > $top_layer} {
    lappend high_wires [$net getName]
  }
}
result layout_layers [expr {[llength $high_pins] + [llength $high_wires] == 0}] \
  "[llength $high_pins] pin shapes above their layers and [llength $high_wires] of $routed_nets routed nets above M$top_layer [lrange [lsort -unique $high_pins] 0 4] [lrange $high_wires 0 4]"

# Scan chains
# A chain is traced from scan_in[k] through buffers and inverters to the SI
# pin of the next scan flop, or through a slice from its scan_in to its
# scan_out, until it reaches scan_out[k]. Each chain keeps to one clock.
proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7} [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)[A-Za-z0-9]*_ASAP7} [$master getName]]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every scan step reachable from a net: {flop INST}, {slice INST BIT} or {port NAME}
proc next_steps {net} {
  set steps {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend steps [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend steps [list slice $inst $bit]
      } elseif {[is_repeater $master]} {
        lappend pending [repeater_output $inst]
      }
    }
  }
  return $steps
}

# The port that a clock pin's net comes from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set master [$driver getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [repeater_input $driver]
    } else {
      return "cell [$driver getName]"
    }
  }
  return "no port"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set scan_flops [dict create]
set plain_flops {}
foreach cell $cells {
  set master [$cell getMaster]
  if {[is_scan_flop $master]} {
    dict set scan_flops [$cell getName] 0
  } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
    lappend plain_flops [$cell getName]
  }
}

# Only the first stage of a reset synchronizer stays out of the chains
set stray {}
foreach name $plain_flops {
  if {![regexp {u_(core|apb)_sync\.sync_first} $name]} {
    lappend stray $name
  }
}
result scan_flops [expr {[llength $stray] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $stray] of them not a reset synchronizer's first stage [lrange $stray 0 4]"

if {$level eq "lme_slice"} {
  set chain_clocks {core_clk core_clk core_clk core_clk}
} else {
  set chain_clocks [concat [lrepeat 19 core_clk] apb_clk]
}

set chain_faults {}
set lengths {}
set chain 0
foreach wanted_clock $chain_clocks {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_faults "chain $chain: scan_in\[$chain\] is missing or open"
    lappend lengths 0
    incr chain
    continue
  }
  set net [$start getNet]
  set length 0
  set clocks {}
  set slices {}
  set end ""
  while {$end eq ""} {
    set steps [next_steps $net]
    if {[llength $steps] != 1} {
      set end "fault: [llength $steps] next steps after [$net getName]"
      break
    }
    lassign [lindex $steps 0] kind object bit
    switch $kind {
      port {
        set end $object
      }
      flop {
        set name [$object getName]
        if {[dict get $scan_flops $name] != 0} {
          set end "fault: $name is reached twice"
          break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        incr length
        dict set clocks [clock_root [output_net $object CLK]] 1
        set net [output_net $object QN]
      }
      slice {
        lappend slices "[$object getName]:$bit"
        dict set clocks [clock_root [output_net $object core_clk]] 1
        set net [output_net $object "scan_out\[$bit\]"]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain: ends at $end"
  }
  if {[dict keys $clocks] ne [list $wanted_clock]} {
    lappend chain_faults "chain $chain: clocks [dict keys $clocks], not $wanted_clock alone"
  }
  if {$level eq "monviso_lme"} {
    set wanted_slices {}
    if {$chain < 16} {
      set wanted_slices [list "u_slice[expr {$chain / 4}]:[expr {$chain % 4}]"]
    }
    if {$slices ne $wanted_slices} {
      lappend chain_faults "chain $chain: passes slices {$slices}, not {$wanted_slices}"
    }
  }
  lappend lengths $length
  incr chain
}
set unchained {}
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  lappend chain_faults "[llength $unchained] scan flops on no chain, such as [lrange $unchained 0 2]"
}
result chains [expr {[llength $chain_faults] == 0}] \
  "[llength $chain_clocks] chains of $lengths flops, [llength $chain_faults] faults [lrange $chain_faults 0 5]"

# Slice level
if {$level eq "lme_slice"} {

  # Utilization
  # Cells, taps, endcaps and macros over the core. Clock tree and timing
  # repair after placement add a few points, hence the tolerance.
  set target 62.0
  set tolerance 3.0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $core_area $target $tolerance]

  # Outline
  # Twice as tall as wide, so that the long west edge faces the spine
  set ratio [expr {$die_height / $die_width}]
  result outline [expr {abs($ratio - 2.0) <= 0.01}] \
    [format "%.3f x %.3f um, height %.3f times the width" $die_width $die_height $ratio]

  # Pins
  # Every signal pin on the west edge, in the middle third, on M4 or M6,
  # grouped from south to north in the spine's bit order, each bus lowest bit
  # first.
  set group_order {in load stat scan clock reset match}
  set pins {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$bterm getName]]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend misplaced "$name has [llength $bpins] pins"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] != [$die xMin]} {
      lappend misplaced "$name is not on the west edge"
    }
    if {$y < $die_height / 3 || $y > 2 * $die_height / 3} {
      lappend misplaced [format "%s at y = %.2f is outside the middle third" $name $y]
    }
    if {$layer ni {M4 M6}} {
      lappend misplaced "$name is on $layer"
    }
    switch -glob $name {
      core_clk { set group clock }
      core_rst_n { set group reset }
      in_* { set group in }
      load_* { set group load }
      stat_* { set group stat }
      scan_* { set group scan }
      match_* { set group match }
      default { set group other }
    }
    lappend pins [list $name $group $y]
  }
  result pin_sides [expr {[llength $misplaced] == 0 && [llength $pins] > 0}] \
    "[llength $pins] signal pins, [llength $misplaced] off the west edge's middle third or off M4 and M6 [lrange $misplaced 0 4]"

  set sequence {}
  set order_faults {}
  set last_bit [dict create]
  foreach pin [lsort -real -index 2 $pins] {
    lassign $pin name group y
    if {[lindex $sequence end] ne $group} {
      lappend sequence $group
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      if {[dict exists $last_bit $bus] && $bit <= [dict get $last_bit $bus]} {
        lappend order_faults "$name stands south of a lower bit"
      }
      dict set last_bit $bus $bit
    }
  }
  if {$sequence ne $group_order} {
    lappend order_faults "groups run {$sequence} from south to north, not {$group_order}"
  }
  result pin_order [expr {[llength $order_faults] == 0}] \
    "[llength $order_faults] faults [lrange $order_faults 0 4]"

  # Macro orientations
  # The south rows stand as drawn: needle MY and history R0 facing each
  # other, mask lanes in pairs MY then R0 from west to east. The north rows
  # are the south rows flipped top to bottom (R180 and MX), which keeps the
  # pin sides.
  set rows {south {needle MY history R0 lane {MY R0 MY R0} candidate R0} north {needle R180 history MX lane {R180 MX R180 MX} candidate MX}}
  set orientation_faults {}
  set lanes {south {} north {}}
  set candidates {south {} north {}}
  set bank_rows [dict create]
  foreach macro $macros {
    set name [plain [$macro getName]]
    set box [$macro getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    set master [[$macro getMaster] getName]
    set orientation [$macro getOrient]
    if {$master eq "fakeram_256x128"} {
      dict lappend lanes $row [list [$box xMin] $orientation $name]
    } elseif {$master eq "fakeram_256x64" && [regexp {u_cand} $name]} {
      dict lappend candidates $row [list [$box xMax] $orientation $name]
    } elseif {($master eq "fakeram_256x64" && [regexp {u_needle} $name]) || $master eq "fakeregfile_128x64"} {
      set part [expr {$master eq "fakeregfile_128x64" ? "history" : "needle"}]
      set wanted [dict get $rows $row $part]
      if {$orientation ne $wanted} {
        lappend orientation_faults "$name is $orientation, not $wanted"
      }
      if {[regexp {bank\[([0-9]+)\]} $name -> bank]} {
        dict set bank_rows $bank $part $box
      } else {
        lappend orientation_faults "$name belongs to no bank"
      }
    }
  }
  foreach row {south north} {
    set placed [lsort -integer -index 0 [dict get $lanes $row]]
    set found [lmap lane $placed {lindex $lane 1}]
    set wanted [dict get $rows $row lane]
    if {$found ne $wanted} {
      lappend orientation_faults "$row mask row runs {$found} from west to east, not {$wanted}"
    }

    # The candidate macro stands at the row's west end, pins toward the scanner
    set row_candidates [dict get $candidates $row]
    if {[llength $row_candidates] != 1} {
      lappend orientation_faults "$row mask row has [llength $row_candidates] candidate macros, not 1"
      continue
    }
    lassign [lindex $row_candidates 0] candidate_east candidate_orientation candidate_name
    if {$candidate_orientation ne [dict get $rows $row candidate]} {
      lappend orientation_faults "$candidate_name is $candidate_orientation, not [dict get $rows $row candidate]"
    }
    if {[llength $placed] > 0 && $candidate_east > [lindex $placed 0 0]} {
      lappend orientation_faults "$candidate_name does not stand west of the $row mask lanes"
    }
  }
  dict for {bank parts} $bank_rows {
    if {![dict exists $parts needle] || ![dict exists $parts history]} {
      lappend orientation_faults "bank $bank lacks its needle or history macro"
    } elseif {[[dict get $parts needle] xMax] > [[dict get $parts history] xMin]} {
      lappend orientation_faults "bank $bank: the needle macro does not stand west of its history macro"
    }
  }
  result orientation [expr {[llength $orientation_faults] == 0 && [dict size $bank_rows] >= 4}] \
    "[llength $macros] macros, [dict size $bank_rows] banks, [llength $orientation_faults] faults [lrange $orientation_faults 0 4]"

  # Chain lengths within 10% of each other
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result chain_balance [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] \
    "chains of $shortest to $longest flops"
}

# Top level
if {$level eq "monviso_lme"} {

  # Slices
  # West pair MY, east pair R0, south pair first, each with its pin edge on
  # the spine.
  set places {u_slice0 {MY west south} u_slice1 {R0 east south} u_slice2 {MY west north} u_slice3 {R0 east north}}
  set slice_faults {}
  set boxes [dict create]
  dict for {name place} $places {
    lassign $place wanted side row
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lme_slice"} {
      lappend slice_faults "no slice $name"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name $box
    if {[$inst getOrient] ne $wanted} {
      lappend slice_faults "$name is [$inst getOrient], not $wanted"
    }
    set found_side [expr {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    set found_row [expr {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    if {$found_side ne $side || $found_row ne $row} {
      lappend slice_faults "$name stands $found_row $found_side, not $row $side"
    }

    # The pins of the abstract, which are drawn on its west edge, face the spine
    set master [$inst getMaster]
    set pin_edge ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_x [[$mterm getBBox] xMin]
      if {$pin_x != 0} {
        set pin_edge "off"
      }
    }
    if {$pin_edge eq "off"} {
      lappend slice_faults "the slice abstract has signal pins off its west edge"
    }
  }
  if {[dict size $boxes] == 4} {
    set spine_west [[dict get $boxes u_slice0] xMax]
    set spine_east [[dict get $boxes u_slice1] xMin]
    set spine_width [um [expr {$spine_east - $spine_west}]]
    if {[[dict get $boxes u_slice2] xMax] != $spine_west || [[dict get $boxes u_slice3] xMin] != $spine_east} {
      lappend slice_faults "the north and south slices do not line up on the spine"
    }
    if {$spine_width < 28.0 || $spine_width > 32.0} {
      lappend slice_faults [format "the spine is %.2f um wide, not about 30" $spine_width]
    }
  }
  result slices [expr {[llength $slice_faults] == 0}] \
    "[dict size $boxes] slices, [llength $slice_faults] faults [lrange $slice_faults 0 4]"

  # Channels between the north and south slices, no wider than 10 um
  set channel_faults {}
  if {[dict size $boxes] == 4} {
    foreach {south north} {u_slice0 u_slice2 u_slice1 u_slice3} {
      set gap [um [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]]
      if {$gap < 0.0 || $gap > 10.0} {
        lappend channel_faults [format "%s to %s: %.2f um" $south $north $gap]
      }
    }
  } else {
    lappend channel_faults "not every slice is placed"
  }
  result channels [expr {[llength $channel_faults] == 0}] \
    "[llength $channel_faults] channels wider than 10 um [lrange $channel_faults 0 4]"

  # Top pins
  # Ingress, core clock and reset on the south edge; matches, APB and scan on
  # the north edge.
  set edge_faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted [expr {[string match s_axis_* $name] || $name in {core_clk core_rst_n} ? "south" : "north"}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set found ""
    if {[$box yMin] == [$die yMin]} {
      set found south
    } elseif {[$box yMax] == [$die yMax]} {
      set found north
    }
    if {$found ne $wanted} {
      lappend edge_faults "$name is not on the $wanted edge"
    }
    incr count
  }
  result pin_sides [expr {[llength $edge_faults] == 0 && $count > 0}] \
    "$count signal pins, [llength $edge_faults] on the wrong edge [lrange $edge_faults 0 4]"
}

# Frozen database
# An ECO keeps the frozen die, pins and macros. Every macro (the SRAMs in
# the slice, the four slices at the top) must stand at the place and in the
# orientation that the frozen DEF gives it, and each one that does not is a
# line of its own. The frozen DEF is read into a database of its own with
# the same views.
if {$frozen_def ne ""} {
  set frozen_db [odb::dbDatabase_create]
  odb::read_lef $frozen_db $tech_lef
  foreach lef [lrange $lefs 1 end] {
    odb::read_lef $frozen_db $lef
  }
  set frozen_chip [odb::read_def [$frozen_db getTech] $frozen_def]
  if {$frozen_chip eq "NULL"} {
    puts "FAIL setup: $frozen_def cannot be read"
    exit 1
  }
  set frozen_block [$frozen_chip getBlock]
  if {[$frozen_block getDbUnitsPerMicron] != $dbu} {
    puts "FAIL setup: $frozen_def has [$frozen_block getDbUnitsPerMicron] units a micron, $def_file has $dbu"
    exit 1
  }

  proc box_text {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  proc place_text {inst} {
    lassign [$inst getLocation] x y
    return [format "%s at (%.3f %.3f) %s" [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }

  # Die
  set frozen_die [box_text [$frozen_block getDieArea]]
  result frozen_die [expr {[box_text $die] eq $frozen_die}] "die [box_text $die], frozen $frozen_die"

  # Macros
  set frozen_macros [dict create]
  foreach inst [$frozen_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set frozen_macros [$inst getName] [place_text $inst]
    }
  }
  set macro_faults 0
  foreach macro $macros {
    set name [$macro getName]
    set found [place_text $macro]
    if {![dict exists $frozen_macros $name]} {
      result frozen_macros 0 "[plain $name] ($found) is no macro of the frozen database"
      incr macro_faults
      continue
    }
    set wanted [dict get $frozen_macros $name]
    dict unset frozen_macros $name
    if {$found ne $wanted} {
      result frozen_macros 0 "[plain $name] is $found, frozen $wanted"
      incr macro_faults
    }
  }
  dict for {name wanted} $frozen_macros {
    result frozen_macros 0 "[plain $name] ($wanted) is missing"
    incr macro_faults
  }
  if {$macro_faults == 0} {
    result frozen_macros 1 "[llength $macros] macros at their frozen place and orientation"
  }

  # Pins
  # Each port's shapes, layer by layer, and its placement status
  proc pin_shapes {bterm} {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box] [$pin getPlacementStatus]"
      }
    }
    return [lsort $shapes]
  }
  set frozen_pins [dict create]
  foreach bterm [$frozen_block getBTerms] {
    dict set frozen_pins [$bterm getName] [pin_shapes $bterm]
  }
  set pin_faults 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr pin_count
    if {![dict exists $frozen_pins $name]} {
      result frozen_pins 0 "[plain $name] is no pin of the frozen database"
      incr pin_faults
      continue
    }
    set found [pin_shapes $bterm]
    set wanted [dict get $frozen_pins $name]
    dict unset frozen_pins $name
    if {$found ne $wanted} {
      result frozen_pins 0 "[plain $name] is {$found}, frozen {$wanted}"
      incr pin_faults
    }
  }
  dict for {name wanted} $frozen_pins {
    result frozen_pins 0 "[plain $name] is missing"
    incr pin_faults
  }
  if {$pin_faults == 0} {
    result frozen_pins 1 "$pin_count pins with their frozen shapes"
  }
}

# Verdict
# A miss listed in signoff/pending is open, unless FLOORPLAN_PENDING is
# "fail", as for the final layout at sign-off, where every miss fails. A
# listed item that passes fails, so that the list is kept up to date.
set listed_fail [expr {[info exists ::env(FLOORPLAN_PENDING)] && $::env(FLOORPLAN_PENDING) eq "fail"}]
set pending {}
if {![file readable signoff/pending]} {
  puts "FAIL setup: signoff/pending is missing"
  exit 1
}
set channel [open signoff/pending r]
foreach line [split [read $channel] "\n"] {
  set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
  if {[string match "floorplan/$level/*" $key]} {
    lappend pending [lindex [split $key /] 2]
  }
}
close $channel

set failed 0
foreach entry $results {
  lassign $entry item passed text
  set listed [expr {$item in $pending}]
  if {$passed && !$listed} {
    puts "PASS $item: $text"
  } elseif {$passed} {
    puts "FAIL $item: passes, but floorplan/$level/$item still stands in signoff/pending"
    set failed 1
  } elseif {$listed && !$listed_fail} {
    puts "OPEN $item: $text"
  } elseif {$listed} {
    puts "FAIL $item: $text (listed in signoff/pending as floorplan/$level/$item)"
    set failed 1
  } else {
    puts "FAIL $item: $text"
    set failed 1
  }
}
set checked [lmap entry $results {lindex $entry 0}]
foreach item $pending {
  if {$item ni $checked} {
    puts "FAIL $item: floorplan/$level/$item stands in signoff/pending, but no such item is checked"
    set failed 1
  }
}
puts [expr {$failed ? "FLOORPLAN FAIL $level" : "FLOORPLAN PASS $level"}]
exit $failed
