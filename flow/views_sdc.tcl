# MODEL CONSTRAINTS
# A driving cell on a clock port would put its delay into every arc of a timing
# model, and the integrator times the real driver outside, so it is left out.
# Port delays and the exceptions that name a port (the reset bounds and the
# scan cuts) belong to the chip's constraints and are not applied: each port is
# then timed against the clocks at its pin alone.
proc read_model_sdc {sdc clock_ports} {
  set ::model_clock_ports $clock_ports
  rename set_driving_cell sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set objects [lindex $args end]
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ni $::model_clock_ports} {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      uplevel 1 [list sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept]
    }
  }

  set delays {set_input_delay set_output_delay}
  set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
  foreach command $delays {
    rename $command sdc_$command
    proc ::$command {args} {}
  }
  # OpenSTA reads the calling frames' commands as lists to name the SDC line of
  # an exception, so the wrapper passes its arguments on without {*}.
  foreach command $exceptions {
    rename $command sdc_$command
    proc ::$command {args} [format {
      foreach arg $args {
        foreach object $arg {
          if {![catch {sta::object_type $object} type] && $type eq "Port"} {
            return
          }
        }
      }
      uplevel 1 [linsert $args 0 sdc_%s]
    } $command]
  }

  set ::clock_tree_built 1
  set failed [catch {read_sdc $sdc} message]

  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  foreach command [concat $delays $exceptions] {
    rename $command {}
    rename sdc_$command $command
  }
  if {$failed} {
    error $message
  }
}
