# Threshold flavour share and clock-path slew limit of a final level (CHECK_LEVEL, CHECK_BUILD, CHECK_DEF)

source flow/common.tcl

set level $::env(CHECK_LEVEL)
if {$level ni {lme_slice monviso_lme}} {
  puts "FAIL setup: no targets for level $level"
  exit 1
}
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$level/final.def"}]

set results {}
proc result {item passed text} {
  lappend ::results [list $item $passed $text]
}

# Layout
set lefs [concat [list $tech_lef] $cell_lefs]
if {$level eq "lme_slice"} {
  set lefs [concat $lefs $macro_lefs]
} else {
  lappend lefs [expr {[info exists ::env(CHECK_SLICE_LEF)] ? $::env(CHECK_SLICE_LEF) : "$build/lme_slice/abstract/lme_slice.lef"}]
}
foreach file [concat $lefs [list $def_file]] {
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
if {![design_is_routed]} {
  puts "FAIL setup: $def_file is not routed, so it is no final layout"
  exit 1
}

# SLVT share
# Cells of the level itself by threshold flavour, without taps, fillers and
# decaps, which have no function, and without the slices at the top, which
# are counted at their own level.
set limit 28.0
set flavours {R 0 L 0 SL 0}
set cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr flavours $flavour
  incr cells
}
set share [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]
result slvt_share [expr {$cells > 0 && [llength $unknown] == 0 && $share <= $limit}] \
  [format "%.1f%% of %d cells are SLVT, limit %.0f%% (RVT %d, LVT %d, SLVT %d, %d cells of no flavour %s)" \
    $share $cells $limit [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
    [llength $unknown] [lrange [lsort -unique $unknown] 0 2]]

# Clock-path slew
# A set_max_transition with -clock_path in the level's constraints would
# limit the slew on clock paths. Without one there is nothing to measure.
# With one this check fails, because it does not read the slew at every pin
# of the trees.
set constraint_files [lsort [glob -nocomplain sdc/$level.*.sdc]]
if {[llength $constraint_files] == 0} {
  puts "FAIL setup: no constraint files sdc/$level.*.sdc"
  exit 1
}
set limits {}
foreach file $constraint_files {
  set channel [open $file r]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend limits "[file tail $file]: [string trim $line]"
    }
  }
}
if {[llength $limits] == 0} {
  result clock_slew 1 "no clock-path slew limit in [join $constraint_files {, }], so none is measured"
} else {
  result clock_slew 0 "[llength $limits] clock-path slew limits set but not measured by this check: [lrange $limits 0 1]"
}

# Verdict
set failed 0
foreach entry $results {
  lassign $entry item passed text
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    set failed 1
  }
}
puts [expr {$failed ? "TARGETS FAIL $level" : "TARGETS PASS $level"}]
exit $failed
