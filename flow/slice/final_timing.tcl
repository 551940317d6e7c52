# Timing of the final slice on extracted parasitics, one mode a session

source flow/common.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(PNR_THREADS)

set corners {slow fast}
read_corner_views $corners
read_db $build/final.odb

# Parasitics
# The kit has one set of extraction rules, so both corners read the same
# file. Each corner reads it on its own, since a file read once for all
# corners left the fast corner's hold a few picoseconds off. The file is
# read before the constraints, which take the port budgets' reference from
# the extracted tree, and again after them, since a load set later is timed
# wrongly until the parasitics are read again.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_parasitics

# The constraints as this session reads them, with the port budgets'
# reference pins and values resolved, for chip integration
file mkdir $build/sdc
write_sdc -no_timestamp $build/sdc/lme_slice.$::env(TIMING_MODE).sdc

# Every loaded net has its parasitics
# A driver whose net has no load, such as a full adder's unused output, has
# no wire and no entry in the file.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $reports/final_$::env(TIMING_MODE)_annotation.rpt w]
puts $channel $annotation
close $channel

set block [ord::get_db_block]
set counted 0
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr counted $count
  } elseif {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> name pin]} {
    incr listed
    # The report escapes brackets in names, the database does not
    set name [string map {\\ ""} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "final: no instance $name from the annotation report"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name/$pin
    }
  } elseif {[string trim $line] ne ""} {
    error "final: cannot read the annotation report line '$line'"
  }
}
if {$listed != $counted} {
  error "final: the annotation report counts $counted drivers without parasitics but lists $listed"
}
if {[llength $loaded] > 0} {
  error "final: [llength $loaded] loaded nets have no parasitics, the first [lindex $loaded 0]"
}
puts "final: $listed drivers without parasitics, none of them loaded"

set stage final_$::env(TIMING_MODE)
source flow/slice/timing_report.tcl
set clock_report $reports/final_$::env(TIMING_MODE)_clock.rpt
source flow/slice/clock_report.tcl
