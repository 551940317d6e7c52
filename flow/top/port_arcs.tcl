# Interface paths of the engine at each corner, for the hand-off check
#
# For each interface port, the worst path through it at each corner loaded,
# with the clock paths expanded: the hand-off check derives from them the
# arcs that the engine's timing views must state (setup at the ingress, match
# and APB inputs, clock to output at their outputs). Set beforehand: reports,
# the folder, and corners, the corners loaded in the session.

set arc_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set arc_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid
  apb_prdata[*] apb_pready apb_pslverr}]

foreach corner $corners {
  set channel [open $reports/final_func_port_arcs_$corner.rpt w]
  foreach {kind ports} [list setup $arc_inputs output $arc_outputs] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$kind eq "setup"} {
        set direction -from
      } else {
        set direction -to
      }
      with_output_to_variable text {report_checks -path_delay max -scenes $corner $direction $port \
        -format full_clock_expanded -fields {slew cap} -digits 3}
      puts $channel "### $kind $name $corner"
      puts $channel $text
    }
  }
  close $channel
}
