# MODEL CONSTRAINTS
# A driving cell on a clock port would put its delay into every arc of a timing
# model, and the integrator times the real driver outside, so it is left out.
# The commands named in skip are not applied at all.
proc read_model_sdc {sdc clock_ports {skip {}}} {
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
  foreach command $skip {
    rename $command sdc_$command
    proc ::$command {args} {}
  }

  set ::clock_tree_built 1
  set failed [catch {read_sdc $sdc} message]

  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  foreach command $skip {
    rename $command {}
    rename sdc_$command $command
  }
  if {$failed} {
    error $message
  }
}
