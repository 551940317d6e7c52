# Abstract and timing view of the routed engine at one corner, for chip integration

source flow/common.tcl

set build $::env(TOP_BUILD)
set out $build/abstract
file mkdir $out
set_thread_count $::env(PNR_THREADS)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses above the engine.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/top/views.tcl
read_db $build/final.odb

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/monviso_lme.lef

  # Chip integration places the engine twice and may mirror a copy, which
  # the abstract must allow
  set channel [open $out/monviso_lme.lef r]
  set text [read $channel]
  close $channel
  if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    error "abstract: no CLASS BLOCK line in $out/monviso_lme.lef"
  }
  set channel [open $out/monviso_lme.lef w]
  puts -nonewline $channel $text
  close $channel

  # Supply pins
  # The writer takes a supply pin's shapes from the DEF pin, which holds
  # the M9 straps but only the ends of the M8 straps at the die's edge (and
  # rail ends on M1, M2 and M6). The chip joins the engine's grid from above,
  # so each supply pin is written as every M8 and M9 strap of its rail, as
  # the grid has them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {supply use} [list $power_net POWER $ground_net GROUND] {
    set port "    PORT\n"
    foreach layer {M8 M9} {
      set rects {}
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
      if {[llength $rects] == 0} {
        error "abstract: the grid has no $layer strap of $supply"
      }
      append port "      LAYER $layer ;\n[join [lsort -unique $rects] \n]\n"
      puts "abstract: $supply pin with [llength [lsort -unique $rects]] $layer straps"
    }
    append port "    END\n"
    set pin "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n$port  END $supply\n"
    if {[regsub "\n  PIN $supply\n.*?\n  END $supply\n" $text "\n$pin" text] != 1} {
      error "abstract: no supply pin $supply in $out/monviso_lme.lef"
    }
  }
  set channel [open $out/monviso_lme.lef w]
  puts -nonewline $channel $text
  close $channel

  # An obstruction on every routing layer that the engine or its slices
  # use (M1 to M9)
  if {![regexp {\n\s*OBS\n(.*?)\n\s*END\n} $text -> obstructions]} {
    error "abstract: no obstruction in $out/monviso_lme.lef"
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      error "abstract: no $layer obstruction in $out/monviso_lme.lef"
    }
  }
}

# Timing view
# Written, as the slice's, from a copy of the constraints without
# set_driving_cell, because the model would otherwise count the clock port's
# driver into every arc. The parasitics are read before the constraints,
# which take the port budgets' reference from the extracted tree, and again
# after them, since a load set later is timed wrongly until they are read
# again.
set source [open $::env(TOP_SDC) r]
set copy [open $out/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

read_spef -corner $corner $build/final.spef
set ::clock_tree_built 1
read_sdc $out/view_$corner.sdc
read_spef -corner $corner $build/final.spef
write_timing_model -library_name monviso_lme_$corner $out/monviso_lme_$corner.lib

# Clock insertion of each clock pin, as the view states it
set channel [open $out/monviso_lme_$corner.lib r]
set text [read $channel]
close $channel
set lines {}
foreach clock {core_clk apb_clk} {
  if {![regexp "pin\\(\"?$clock\"?\\) \\{(.*?)\n    \\}" $text -> body]} {
    error "abstract: no pin $clock in $out/monviso_lme_$corner.lib"
  }
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\);}]
    if {![regexp $pattern $body -> template values]} {
      error "abstract: no $kind clock tree path of $clock in $out/monviso_lme_$corner.lib"
    }
    set values [split $values ,]
    if {[lindex $values 0] <= 0.0} {
      error "abstract: the $corner view states no insertion of $clock, so the tree was not propagated"
    }
    lappend lines [format "%s %s clock tree path, rising: %s ps" $clock $kind [join $values ", "]]
  }
}
set channel [open $out/monviso_lme_${corner}_clock.rpt w]
foreach line $lines {
  puts $channel $line
  puts "abstract: $corner $line"
}
close $channel
