# PORT ARCS
# Each port is timed against each clock at its pin, one clock at a time, with
# input and output delays of 0 and no uncertainty, so that the slacks give the
# arcs of a timing model directly: the setup and hold requirement at an input,
# the latest and earliest clock-to-output at an output, in ps from the clock
# edge at the pin, per transition at the port. A port that reaches no register
# of a clock has no arc with it. An output's line also gives its load in fF.
# With ports set to outputs, the inputs are left out.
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

proc write_port_arcs {path label {ports all}} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set timed_inputs $inputs
  if {$ports eq "outputs"} {
    set timed_inputs {}
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set loads {}
  foreach port $outputs {
    dict set loads [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }

  set out [open $path w]
  set arcs 0
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $timed_inputs {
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
      set load [dict get $loads $name]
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

# OUTPUT LOAD TABLES
# write_timing_model tables an output against its load with the driver's own
# slope and no derates. The late and the early frame get tables timed flat
# instead, at every load point of the frame's table and at the SDC load, so
# that both models follow flat timing off the SDC load too. The table's index
# is the model pin's capacitance plus the load outside, so each point is timed
# with the pin's capacitance taken off the port's load. A point below the pin's
# capacitance cannot be reached, and the pin's table starts at the capacitance
# (no load outside) instead.
proc read_port_arcs {path} {
  set arcs {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] label port clock kind rf load value
    dict set arcs [list $port $clock $kind $rf] [list $load $value]
  }
  close $file
  return $arcs
}

# Between two points a model interpolates linearly, and flat timing can bend
# to the unsafe side of that line (above it for the late model, below it for
# the early). Flat delay against load is not smooth: it stays level up to a
# load that differs by port and then rises, and the cell tables add kinks of
# their own. Each segment is therefore also timed at its middle, and both of
# its points move out by the larger of twice the bend seen there and
# h*A*B/(A+B), the most that a curve whose slope turns one way can bend (h the
# segment's width, A and B the slope changes at its ends). The SDC point keeps
# its flat value, so next to it the other point moves by four times the bend
# or by h times the slope change at the SDC point, whichever is larger.
proc bound_table {points values middles fixed side} {
  set count [llength $points]
  set slopes {}
  for {set i 0} {$i < $count - 1} {incr i} {
    lappend slopes [expr {([lindex $values $i+1] - [lindex $values $i]) / ([lindex $points $i+1] - [lindex $points $i])}]
  }
  set moves [lrepeat $count 0.0]
  for {set i 0} {$i < $count - 1} {incr i} {
    set width [expr {[lindex $points $i+1] - [lindex $points $i]}]
    set before [expr {$i > 0 ? max(0.0, $side * ([lindex $slopes $i-1] - [lindex $slopes $i])) : ""}]
    set after [expr {$i < $count - 2 ? max(0.0, $side * ([lindex $slopes $i] - [lindex $slopes $i+1])) : ""}]
    set bend [expr {max(0.0, $side * ([lindex $middles $i] - ([lindex $values $i] + [lindex $values $i+1]) / 2))}]
    if {[lindex $points $i] == $fixed} {
      set move [list {} [expr {max($width * $before, 4 * $bend)}]]
    } elseif {[lindex $points $i+1] == $fixed} {
      set move [list [expr {max($width * $after, 4 * $bend)}] {}]
    } else {
      if {$before eq ""} {
        set turn [expr {$width * $after}]
      } elseif {$after eq ""} {
        set turn [expr {$width * $before}]
      } elseif {$before + $after > 0} {
        set turn [expr {$width * $before * $after / ($before + $after)}]
      } else {
        set turn 0.0
      }
      set move [lrepeat 2 [expr {max($turn, 2 * $bend)}]]
    }
    foreach index [list $i [expr {$i + 1}]] value $move {
      if {$value ne "" && $value > [lindex $moves $index]} {
        lset moves $index $value
      }
    }
  }
  return [lmap value $values move $moves {expr {$value + $side * $move}}]
}

# Times every output at its own list of loads, one list entry per pass, and
# returns the values of each arc in list order.
proc time_output_loads {loads caps path} {
  set passes 0
  dict for {pin list} $loads {
    set passes [expr {max($passes, [llength $list])}]
  }
  set timed {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach port [all_outputs] {
      set name [get_full_name $port]
      if {[dict exists $loads $name] && $pass < [llength [dict get $loads $name]]} {
        set_load [expr {max(0.0, [lindex [dict get $loads $name] $pass] - [dict get $caps $name])}] $port
      }
    }
    write_port_arcs ${path}_$pass.tsv flat outputs
    dict for {key arc} [read_port_arcs ${path}_$pass.tsv] {
      set pin [lindex $key 0]
      if {[dict exists $loads $pin] && $pass < [llength [dict get $loads $pin]]} {
        dict lappend timed $key [lindex $arc 1]
      }
    }
  }
  return $timed
}

# Writes the late and the early frame and returns the number of tables.
# scripts/model_bounds.py keeps a table that already holds the SDC point, and
# writes its template model_load with the frame's points and the SDC load.
proc write_load_frames {frame sdc_table late early} {
  set file [open $frame]
  set lines [split [read -nonewline $file] \n]
  close $file

  # Output pins, their capacitance and the lines of their delay tables
  set caps {}
  set sites {}
  set axes {}
  set pin ""
  set delay ""
  set number -1
  foreach line $lines {
    incr number
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> cap] && $pin ne ""} {
      dict set caps $pin $cap
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> rf] && $type eq "rising_edge"} {
      set delay [list $number $pin $related $rf]
    } elseif {$delay ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> numbers]} {
      set axis [lmap value [split $numbers ,] {expr {double([string trim $value])}}]
      if {$axis ni $axes} {
        lappend axes $axis
      }
      lappend delay $number
    } elseif {$delay ne "" && [regexp {^\s*values\s*\(} $line]} {
      if {[llength $delay] != 5} {
        error "VIEWS [lrange $delay 1 3]: delay table without a load index in $frame"
      }
      lappend sites [linsert $delay end $number]
      set delay ""
    }
  }
  if {[llength $axes] != 1} {
    error "VIEWS $frame: [llength $axes] load indexes among the output delay tables, one expected"
  }
  set axis [lindex $axes 0]

  # Points of each pin, the SDC point among them
  set sdc_arcs [read_port_arcs $sdc_table]
  set points {}
  set fixed {}
  foreach site $sites {
    set pin [lindex $site 1]
    if {[dict exists $points $pin]} {
      continue
    }
    set key [list $pin [lindex $site 2] latest [lindex $site 3]]
    if {![dict exists $sdc_arcs $key]} {
      error "VIEWS $key is in the frame but was not timed flat"
    }
    set cap [dict get $caps $pin]
    dict set fixed $pin [expr {[lindex [dict get $sdc_arcs $key] 0] + $cap}]
    set list [list [dict get $fixed $pin]]
    foreach point $axis {
      if {abs($point - [dict get $fixed $pin]) < 1e-3} {
        error "VIEWS $pin: the SDC load falls on the load point $point"
      }
      lappend list [expr {max($point, $cap)}]
    }
    dict set points $pin [lsort -real -unique $list]
  }
  set middles {}
  dict for {pin list} $points {
    dict set middles $pin [lmap left [lrange $list 0 end-1] right [lrange $list 1 end] {expr {($left + $right) / 2}}]
  }

  # Flat timing at each point and at the middle of each segment
  set base [file rootname $sdc_table]
  set at_points [time_output_loads $points $caps ${base}_point]
  set at_middles [time_output_loads $middles $caps ${base}_middle]

  foreach {kind side path} [list latest 1 $late earliest -1 $early] {
    set written $lines
    foreach site $sites {
      lassign $site group pin related rf index values
      set key [list $pin $related $kind $rf]
      set list [dict get $points $pin]
      foreach table [list $at_points $at_middles] count [list [llength $list] [expr {[llength $list] - 1}]] {
        if {![dict exists $sdc_arcs $key] || ![dict exists $table $key] || [llength [dict get $table $key]] != $count} {
          error "VIEWS $key is in the frame but was not timed flat at every load"
        }
      }
      set timed [dict get $at_points $key]
      lset timed [lsearch -exact -real $list [dict get $fixed $pin]] [lindex [dict get $sdc_arcs $key] 1]
      set bounded [bound_table $list $timed [dict get $at_middles $key] [dict get $fixed $pin] $side]

      set indent [string range [lindex $lines $index] 0 [string first index_1 [lindex $lines $index]]-1]
      lset written $group [regsub {\(\s*\w+\s*\)} [lindex $lines $group] (model_load)]
      lset written $index "${indent}index_1(\"[join [lmap value $list {format %.17g $value}] {, }]\");"
      lset written $values "${indent}values(\"[join [lmap value $bounded {format %.4f $value}] {, }]\");"
    }
    set file [open $path w]
    puts $file [join $written \n]
    close $file
  }
  return [llength $sites]
}
