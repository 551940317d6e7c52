# Worst paths of one view at one corner by class, and the bank compare paths (PATHS_VIEW, PATHS_CORNER)

set view $::env(PATHS_VIEW)
set corner $::env(PATHS_CORNER)
set reports $::env(PATHS_OUT)

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL paths: $text"
  exit 1
}

if {$view ni {slice top flat}} {
  fail "no view $view, only slice, top and flat"
}
if {$corner ni {slow fast}} {
  fail "no corner $corner, only slow for setup and fast for hold"
}
set build [setting PATHS_BUILD build]
set slice_dir $build/[setting PATHS_SLICE lme_slice]
set top_dir $build/[setting PATHS_TOP monviso_lme]
file mkdir $reports

proc need {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      fail "$file is missing or empty"
    }
  }
}

# Design, views and parasitics
# The slice and the top are read as the flow's final timing reads them,
# the top with the slice's abstract and timing view. Flat timing links the
# final netlists of both levels as the flat timing check does.
if {$view eq "flat"} {
  set level monviso_lme
  set ::env(CHECK_SLICE_NETLIST) $slice_dir/final.v
  set ::env(CHECK_SLICE_SPEF) $slice_dir/final.spef
  set ::env(CHECK_TOP_NETLIST) $top_dir/final.v
  set ::env(CHECK_TOP_SPEF) $top_dir/final.spef
  source scripts/flat_design.tcl

  read_constraints sdc/monviso_lme.func.sdc
  set_operating_conditions -analysis_type on_chip_variation

  # The SRAMs inside the slices have only a typical view, so their cells
  # take 10% in place of the 5% of the top's constraints, as in the slice's.
  set sram_cells [get_lib_cells [lmap name $macro_names {string cat */ $name}]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells

  read_parasitics
  check_parasitics
  foreach entry $results {
    lassign $entry item passed text
    if {!$passed} {
      fail "$item: $text"
    }
  }
} else {
  source flow/common.tcl
  set_thread_count $::env(PNR_THREADS)
  set corners [list $corner]
  if {$view eq "slice"} {
    set design_dir $slice_dir
    set sdc sdc/lme_slice.func.sdc
    need [list $design_dir/final.odb $design_dir/final.spef]
    read_corner_views $corners
  } else {
    set design_dir $top_dir
    set sdc sdc/monviso_lme.func.sdc
    set ::env(SLICE_VIEWS) $slice_dir/abstract
    set ::env(SLICE_LEF) $slice_dir/abstract/lme_slice.lef
    need [list $design_dir/final.odb $design_dir/final.spef $::env(SLICE_LEF) $slice_dir/abstract/lme_slice_$corner.lib]
    source flow/top/views.tcl
  }
  read_db $design_dir/final.odb

  # The parasitics go in before the constraints, which take the port
  # budgets from the extracted tree, and again after them, since a load set
  # later is timed wrongly until they are read again.
  read_spef -corner $corner $design_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef -corner $corner $design_dir/final.spef
}

# Units
# Each name is given the unit that holds it, and a path's class is that of
# the first rule below whose start and end patterns match, else the two
# units. Ports are written port:NAME, and inside a slice of the flat design
# the slice's own rules apply.
set slice_units {
  {^bank\[}                  bank
  {^u_ingress\.}             ingress
  {^u_filter\.}              filter
  {^u_scanner\.}             {hit scanner}
  {^u_table\.}               {candidate table}
  {^u_queue\.}               queue
  {^u_records\.}             {record out}
  {^u_loader\.}              {table loader}
  {^u_tags\.}                {history tags}
  {^hist_row}                {history row}
  {^load_(valid|addr|data)_q} {load registers}
  {^(stat_|slice_idle)}      status
  {^rst}                     reset
}
set top_units {
  {^u_slice[0-3](/|$)}       {slice view}
  {^u_ingress\.}             {spine ingress}
  {^g_shard_path}            {shard relay}
  {^g_slice_path}            {slice port registers}
  {^u_merge\.}               merge
  {^u_counters\.}            counters
  {^u_regs\.}                {APB registers}
  {^u_regs_core\.}           {core registers}
  {^u_load_(bus|valid)_}     {load bus}
  {^u_enable_pipe\.}         {enable pipe}
  {^u_reset\.}               reset
}

set slice_rules {
  {scan port}                  {^port:scan_in}                             {}
  {scan port}                  {}                                          {^port:scan_out}
  {scan hop}                   {}                                          {/SI$}
  {port in}                    {^port:}                                    {}
  {port out}                   {}                                          {^port:}
  {reset}                      {^rst}                                      {}
  {status}                     {}                                          {^(stat_|slice_idle)}
  {SRAM read to compare}       {^bank\[\d\]\.u_bank\.u_(needle|history)\.u_macro$} {^bank\[\d\]\.u_bank\.done_(valid|match)}
  {needle read to turn register} {^bank\[\d\]\.u_bank\.u_needle\.u_macro$} {^bank\[\d\]\.u_bank\.needle_before}
  {table load}                 {^u_loader\.}                               {\.u_macro/}
  {history write}              {^(u_ingress|hist_row)}                     {^bank\[\d\]\.u_bank\.u_history\.u_macro/}
  {bank SRAM address}          {}                                          {^bank\[\d\]\.u_bank\.u_(needle|history)\.u_macro/}
  {table read}                 {^u_table\.u_cand\d\.u_macro$}              {}
  {hash to table}              {}                                          {^u_table\.u_cand\d\.u_macro/}
  {mask read}                  {^u_filter\.u_lane\d\.u_macro$}             {}
  {mask address}               {}                                          {^u_filter\.u_lane\d\.u_macro/}
  {queue dispatch}             {}                                          {^u_queue\.g_dispatch}
  {dispatch to bank}           {^u_queue\.}                                {^bank\[}
  {completion}                 {^bank\[}                                   {^u_queue\.}
}
set top_rules {
  {scan port}                  {^port:scan_in}                             {}
  {scan port}                  {}                                          {^port:scan_out}
  {scan hop}                   {}                                          {/SI$}
  {ingress port}               {^port:s_axis}                              {}
  {ingress port}               {}                                          {^port:s_axis}
  {match port}                 {^port:m_axis}                              {}
  {match port}                 {}                                          {^port:m_axis}
  {APB port}                   {^port:apb_}                                {}
  {APB port}                   {}                                          {^port:apb_}
  {reset pin}                  {^port:core_rst_n}                          {}
  {crossing}                   {}                                          {\.sync_first}
  {crossing}                   {^u_regs\.}                                 {^u_regs_core\.}
  {crossing}                   {^u_regs_core\.}                            {^u_regs\.}
  {reset}                      {^u_reset\.}                                {}
}

proc unit_of {name units} {
  foreach {pattern unit} $units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[regexp {^port:} $name]} {
    return port
  }
  fail "no unit holds $name"
}

proc apply_rules {start end rules units} {
  foreach {class start_pattern end_pattern} $rules {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $class
    }
  }
  set from [unit_of $start $units]
  set to [unit_of $end $units]
  return [expr {$from eq $to ? $from : "$from to $to"}]
}

# start is an instance or port:NAME, end the endpoint pin or port:NAME
proc class_of {start end} {
  if {$::view eq "slice"} {
    return [apply_rules $start $end $::slice_rules $::slice_units]
  }
  if {$::view eq "top"} {
    return [apply_rules $start $end $::top_rules $::top_units]
  }
  set start_inside [regexp {^u_slice[0-3]/(.*)$} $start -> start_local]
  set end_inside [regexp {^u_slice[0-3]/(.*)$} $end -> end_local]
  if {$start_inside && $end_inside} {
    return [apply_rules $start_local $end_local $::slice_rules $::slice_units]
  }
  if {!$start_inside && !$end_inside} {
    return [apply_rules $start $end $::top_rules $::top_units]
  }
  if {[regexp {/SI$} $end] && ![regexp {^port:} $start]} {
    return "scan hop"
  }
  set from [expr {$start_inside ? "slice [unit_of $start_local $::slice_units]" : [unit_of $start $::top_units]}]
  set to [expr {$end_inside ? "slice [unit_of $end_local $::slice_units]" : [unit_of $end $::top_units]}]
  return "$from to $to"
}

# Path reports
# A report of full paths is read back path by path: its start, its end
# instance, the endpoint pin (the last pin before the data arrival time),
# and its slack. A path without one of them, or a report with fewer paths
# than asked for, fails.
proc read_paths {text count what} {
  set paths {}
  set path {}
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
      if {[dict size $path] > 0} {
        fail "$what: a path from [dict get $path start] has no slack"
      }
      set path [dict create start [expr {[string match "*input port*" $rest] ? "port:$name" : $name}]]
    } elseif {[dict size $path] == 0} {
      continue
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {![dict exists $path pin] && [regexp {^\s.*[\^v] (\S+) \(([^)]+)\)\s*$} $line -> pin cell]} {
      dict set path last [expr {$cell in {in out} ? "port:$pin" : $pin}]
    } elseif {![dict exists $path pin] && [regexp {^\s+[-0-9.]+\s+data arrival time$} $line]} {
      if {![dict exists $path last]} {
        fail "$what: no endpoint pin in the path from [dict get $path start]"
      }
      dict set path pin [dict get $path last]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      foreach key {end pin} {
        if {![dict exists $path $key]} {
          fail "$what: the path from [dict get $path start] has no $key"
        }
      }
      dict set path slack $slack
      dict set path class [class_of [dict get $path start] [dict get $path pin]]
      lappend paths $path
      set path {}
    }
  }
  if {[dict size $path] > 0} {
    fail "$what: the last path, from [dict get $path start], has no slack"
  }
  if {[llength $paths] < $count} {
    fail "$what: [llength $paths] paths in the report, $count asked for"
  }
  return $paths
}

proc write_file {name text} {
  set channel [open $::reports/$name w]
  puts $channel $text
  close $channel
}

set header "view $view, corner $corner, func mode, slice $slice_dir, top $top_dir"
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set count [expr {$corner eq "slow" ? 10 : 5}]
set worst [worst_slack -$side]

# Worst paths
# Each endpoint once, sorted over every path group.
with_output_to_variable text {report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
write_file $check.rpt $text
set listed [lrange [read_paths $text $count "$check report"] 0 [expr {$count - 1}]]

# The report rounds to 0.1 ps
set first [dict get [lindex $listed 0] slack]
if {abs($first - $worst) > 0.051} {
  fail [format "the report's worst $check path has %.1f ps, the timer's worst slack is %.3f ps" $first $worst]
}

set lines [list $header [format "%4s %8s  %-36s %s" rank slack class "start -> end"]]
set rank 0
foreach path $listed {
  incr rank
  lappend lines [format "%4d %8.1f  %-36s %s -> %s" $rank [dict get $path slack] [dict get $path class] \
    [dict get $path start] [dict get $path pin]]
}
write_file ${check}_worst.rpt [join $lines "\n"]
puts [join $lines "\n"]

# Worst slack by class over every endpoint
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  fail "the timer finds no $check path"
}
set worst_of [dict create]
set endpoints [dict create]
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  # A pin's name holds its instance before the last slash, a port's has none
  set start [expr {[regexp {^(.*)/[^/]+$} $start_pin -> instance] ? $instance : "port:$start_pin"}]
  set end [expr {[string first / $end_pin] >= 0 ? $end_pin : "port:$end_pin"}]
  set class [class_of $start $end]
  dict incr endpoints $class
  if {![dict exists $worst_of $class] || $slack < [lindex [dict get $worst_of $class] 0]} {
    dict set worst_of $class [list $slack $start $end]
  }
}
set rows {}
dict for {class entry} $worst_of {
  lappend rows [list $class {*}$entry [dict get $endpoints $class]]
}
set lines [list $header [format "%-36s %8s %9s  %s" class worst endpoints "worst path"]]
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack start end count
  lappend lines [format "%-36s %8.1f %9d  %s -> %s" $class $slack $count $start $end]
}
write_file ${check}_classes.rpt [join $lines "\n"]
puts [join $lines "\n"]

# Bank compare paths
# The needle and history macros of each bank into the compare, which ends
# at the bank's done_valid and done_match registers. In flat timing each
# slice copy is reported.
if {$corner eq "slow" && $view ne "top"} {
  set copies [list {}]
  if {$view eq "flat"} {
    set copies {u_slice0/ u_slice1/ u_slice2/ u_slice3/}
  }
  set full_text {}
  set lines [list $header [format "%-10s %4s %-8s %8s" copy bank macro slack]]
  foreach copy $copies {
    set banks [llength [get_cells -quiet "${copy}bank\\\[*\\\].u_bank.u_needle.u_macro"]]
    if {$banks == 0} {
      fail "no bank in '$copy'"
    }
    for {set bank 0} {$bank < $banks} {incr bank} {
      set bank_name "${copy}bank\\\[$bank\\\].u_bank"
      set ends [get_pins "$bank_name.done_valid*/D $bank_name.done_match*/D"]
      if {[llength $ends] != 2} {
        fail "bank $bank of '$copy' has [llength $ends] done registers, not 2"
      }
      foreach macro {needle history} {
        set source [get_cells -quiet $bank_name.u_$macro.u_macro]
        if {[llength $source] != 1} {
          fail "bank $bank of '$copy' has no $macro macro"
        }
        with_output_to_variable text {report_checks -path_delay max -from $source -to $ends \
          -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
        append full_text $text
        set path [lindex [read_paths $text 1 "${copy}bank $bank $macro compare"] 0]
        set name [expr {$copy eq "" ? "slice" : [string trimright $copy /]}]
        lappend lines [format "%-10s %4d %-8s %8.1f" $name $bank $macro [dict get $path slack]]
      }
    }
  }
  write_file compare.rpt [join $lines "\n"]
  write_file compare_paths.rpt $full_text
  puts [join $lines "\n"]
}

puts [format "PASS paths %s %s: worst %s %.1f ps, %d classes" $view $corner $check $worst [dict size $worst_of]]
exit 0
