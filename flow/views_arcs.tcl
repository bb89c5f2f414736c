# PORT ARCS
# Each port is timed against each clock at its pin, one clock at a time, with
# input and output delays of 0 and no uncertainty, so that the slacks give the
# arcs of a timing model directly: the setup and hold requirement at an input,
# the latest and earliest clock-to-output at an output, in ps from the clock
# edge at the pin, per transition at the port. A port that reaches no register
# of a clock has no arc with it. An output's line also gives its SDC load in fF.
proc port_arc_slack {args} {
  set slack ""
  foreach path [find_timing_paths {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc write_port_arcs {path label} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set sdc_loads {}
  foreach port $outputs {
    dict set sdc_loads [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }

  set out [open $path w]
  set arcs 0
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $inputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set setup [port_arc_slack -path_delay max -${rf}_from $port -to [get_clocks $clock]]
        if {$setup ne ""} {
          puts $out [format "%s\t%s\t%s\tsetup\t%s\t-\t%.4f" $label $name $clock $rf [expr {$period - $setup}]]
          incr arcs
        }
        set hold [port_arc_slack -path_delay min -${rf}_from $port -to [get_clocks $clock]]
        if {$hold ne ""} {
          puts $out [format "%s\t%s\t%s\thold\t%s\t-\t%.4f" $label $name $clock $rf [expr {-$hold}]]
          incr arcs
        }
      }
    }

    foreach port $outputs {
      set name [get_full_name $port]
      set load [dict get $sdc_loads $name]
      foreach rf {rise fall} {
        set latest [port_arc_slack -path_delay max -from [get_clocks $clock] -${rf}_to $port]
        if {$latest ne ""} {
          puts $out [format "%s\t%s\t%s\tlatest\t%s\t%s\t%.4f" $label $name $clock $rf $load [expr {$period - $latest}]]
          incr arcs
        }
        set earliest [port_arc_slack -path_delay min -from [get_clocks $clock] -${rf}_to $port]
        if {$earliest ne ""} {
          puts $out [format "%s\t%s\t%s\tearliest\t%s\t%s\t%.4f" $label $name $clock $rf $load $earliest]
          incr arcs
        }
      }
    }
  }
  close $out
  unset_input_delay $inputs
  unset_output_delay $outputs
  return $arcs
}
