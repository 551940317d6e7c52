# Slice ECO on the routed database: supply vias beside the macros' signal pins
#
# The macro grid joins the M5 straps to the macros' M4 supply bars wherever a
# strap crosses a bar. Where a strap crosses a bar at the macros' pin edge,
# the via's M4 landing comes within 33 to 52 nm of a signal pin on that edge,
# on which the router's wire ends, and M4.S.2 asks for 40 nm. Such a via is
# removed; the bar keeps the vias of the other straps that cross it. Signal
# routing is not touched, so the timing does not change.

source flow/common.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(PNR_THREADS)

read_db $build/route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Spacing that a via's landing keeps from a signal pin: the M4 rule's 40 nm
# and 20 nm for the end of the router's wire beyond the pin.
set keep [expr {round(0.060 * $dbu)}]
set pin_layer M4

# Signal pin shapes of each macro on the landing layer, and the box around them
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    set on_layer 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $pin_layer} {
          set on_layer 1
        }
      }
    }
    if {!$on_layer} {
      error "eco: pin [$mterm getName] of [$inst getName] has no shape on $pin_layer"
    }
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $pins] == 0} {
    error "eco: macro [$inst getName] has no signal pins"
  }
  set xs {}; set ys {}; set xe {}; set ye {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend xs $x0; lappend ys $y0; lappend xe $x1; lappend ye $y1
  }
  set around [list [expr {[tcl::mathfunc::min {*}$xs] - $keep}] [expr {[tcl::mathfunc::min {*}$ys] - $keep}] \
    [expr {[tcl::mathfunc::max {*}$xe] + $keep}] [expr {[tcl::mathfunc::max {*}$ye] + $keep}]]
  lappend macros [list [$inst getName] $around $pins]
}
if {[llength $macros] == 0} {
  error "eco: no macros in the slice"
}

# Distance between two boxes, zero where they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The landing of each supply via on the pin layer, checked against the pins
set report [open $reports/eco_vias.rpt w]
puts $report "# supply vias removed: net, via, x, y (um), macro, gap to the nearest signal pin (nm)"
set checked 0
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {$via eq "NULL"} {
        error "eco: a via of [$net getName] has neither a block nor a technology via"
      }
      lassign [$sbox getViaXY] vx vy
      set landing {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $pin_layer && [$layer getType] eq "ROUTING"} {
          set landing [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
        }
      }
      if {$landing eq {}} {
        continue
      }
      incr checked
      foreach macro $macros {
        lassign $macro name around pins
        if {![overlaps $landing $around]} {
          continue
        }
        set nearest {}
        foreach pin $pins {
          set gap [box_gap $landing $pin]
          if {$nearest eq {} || $gap < $nearest} {
            set nearest $gap
          }
        }
        if {$nearest < $keep} {
          puts $report [format "%s %s %.3f %.3f %s %.0f" [$net getName] [$via getName] \
            [expr {double($vx) / $dbu}] [expr {double($vy) / $dbu}] $name [expr {1000.0 * $nearest / $dbu}]]
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts $report "checked $checked supply vias on $pin_layer, removed $removed"
close $report
puts "eco: checked $checked supply vias on $pin_layer, removed $removed"
if {$checked == 0} {
  error "eco: no supply via lands on $pin_layer"
}

write_db $build/eco.odb
write_def $build/eco.def
