source flow/load.tcl
source flow/views_sdc.tcl
source flow/views_arcs.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set load $::env(VIEWS_CHECK_LOAD)
file mkdir $work

proc view {name} {
  set path $::views/$name
  if {![file isfile $path] || [file size $path] == 0} {
    error "VIEWS CHECK $::load: $path is missing or empty"
  }
  return $path
}

proc pass {message} {
  puts "VIEWS CHECK $::load PASS: $message"
}

proc read_spef_file {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# ABSTRACT
if {$load eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef [view $top.lef]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "VIEWS CHECK $load: no macro $top in [view $top.lef]"
  }
  set signal 0
  set supply {}
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
      error "VIEWS CHECK $load: pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply [$mterm getName]
      continue
    }
    incr signal
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5 M6 M7}} {
          error "VIEWS CHECK $load: pin [$mterm getName] on $layer, outside M4 to M7"
        }
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  if {[lsort $supply] ne {VDD VSS}} {
    error "VIEWS CHECK $load: supply pins are {$supply}, not VDD and VSS"
  }
  set units [[ord::get_db] getDbuPerMicron]
  pass [format "%s %s, %.3f x %.3f um, %d signal pins on %s, supplies %s, %d obstructions" \
    [$master getType] $top [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    $signal [join [lsort $layers] ,] [join [lsort $supply] ,] [llength [$master getObstructions]]]
}

# TIMING MODEL PER CORNER
# A small top instantiates the block from its abstract and the corner's late and
# early models alone, read as the max and min libraries of one corner.
if {[regexp {^model_(\w+)$} $load -> corner]} {
  read_lef $::env(TECH_LEF)
  read_lef [view $top.lef]
  set libraries {}
  foreach {side bound} {max max min min} {
    set library ${top}_${corner}_$bound
    read_liberty -$side [view $library.lib]
    if {[lindex [get_libs -quiet $library] 0] eq ""} {
      error "VIEWS CHECK $load: $library.lib holds no library $library"
    }
    lappend libraries $library
  }

  set master [[ord::get_db] findMaster $top]
  set ports {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    lappend lef_pins $name
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set high $bit
      if {[dict exists $ports $base]} {
        set high [expr {max($bit, [lindex [dict get $ports $base] 1])}]
      }
      dict set ports $base [list $direction $high]
    } else {
      dict set ports $name [list $direction -1]
    }
  }
  set top_file $work/${top}_top.v
  set file [open $top_file w]
  puts $file "module ${top}_top ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {name spec} $ports {
    lassign $spec direction high
    if {$high >= 0} {
      puts $file "  $direction \[$high:0\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $file "  $top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top_file
  link_design ${top}_top

  # Every abstract pin has a model pin and back. The model also lists the
  # supplies, as plain inputs, which the count reports.
  foreach library $libraries {
    set model_pins {}
    foreach lib_pin [get_lib_pins $library/$top/*] {
      set name [get_name $lib_pin]
      if {[regexp {^(\w+)$} $name] && [dict exists $ports $name] && [lindex [dict get $ports $name] 1] >= 0} {
        continue
      }
      lappend model_pins $name
    }
    set missing {}
    foreach name $lef_pins {
      if {$name ni $model_pins} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name $model_pins {
      if {$name ni $lef_pins} {
        lappend extra $name
      }
    }
    if {[llength $missing]} {
      error "VIEWS CHECK $load: abstract pins without a model pin in $library: $missing"
    }
    if {[lsort $extra] ni {{} {VDD VSS}}} {
      error "VIEWS CHECK $load: model pins without an abstract pin in $library: $extra"
    }
  }

  create_clock -name rclk -period 1052.6 [get_ports rclk]
  create_clock -name cclk -period 1250 [get_ports cclk]
  create_clock -name regclk -period 5000 [get_ports regclk]
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]
  set arcs [write_port_arcs $work/ports_model_$corner.tsv model]
  set second $::env(VIEWS_COMPARE_LOAD)
  set_load $second [all_outputs]
  set output_arcs [write_port_arcs $work/ports_model_${corner}_$second.tsv model outputs]
  pass "[join $libraries { and }] linked in ${top}_top, [llength $lef_pins] pins as in the abstract\
    (the models add [join [lsort $extra] ,] as inputs), $arcs port arcs timed at 4 fF, $output_arcs output arcs at $second fF"
}

# NETLISTS
# The kit's SRAM Liberty views have no supply pins, and the netlist reader drops
# a connection to a pin that the Liberty cell lacks. The power-aware netlist is
# therefore linked with the SRAMs from their LEF alone, which keeps their supplies.
if {[regexp {^netlist_(logical|power)$} $load -> kind]} {
  read_lefs
  if {$kind eq "logical"} {
    read_libs
  } else {
    foreach lib [concat $::env(STD_LIBS) $::env(CLOCK_LIBS)] {
      read_liberty $lib
    }
  }
  set netlist [view [expr {$kind eq "logical" ? "$top.v" : "${top}_pg.v"}]]
  read_verilog $netlist
  link_design $top
  set block [ord::get_db_block]

  set instances [llength [$block getInsts]]
  set untimed 0
  set unpowered 0
  set supplies {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      incr untimed
    }
    if {$kind eq "power"} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          continue
        }
        if {[$iterm getNet] eq "NULL"} {
          incr unpowered
          break
        }
        dict set supplies [[$iterm getNet] getName] 1
      }
    }
  }
  if {$kind eq "logical" && $untimed} {
    error "VIEWS CHECK $load: $untimed instances have no Liberty cell"
  }
  if {$unpowered} {
    error "VIEWS CHECK $load: $unpowered instances with a supply pin left open"
  }
  set macros [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^fake}]]
  if {$kind eq "logical"} {
    pass "[file tail $netlist] linked, $instances instances ($macros SRAMs), every one with its Liberty cell"
  } else {
    pass "[file tail $netlist] linked, $instances instances ($macros SRAMs, $untimed without Liberty\
      read), every supply pin on [join [lsort [dict keys $supplies]] { or }]"
  }
}

# MODE CONSTRAINTS
if {[regexp {^sdc_(\w+)$} $load -> mode]} {
  read_libs
  read_lefs
  read_verilog [view $top.v]
  link_design $top
  read_sdc [view sdc/$mode.sdc]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  pass "sdc/$mode.sdc on $top.v, clocks [join $clocks ,]"
}

# PARASITICS
if {[regexp {^spef_(\w+)$} $load -> corner]} {
  read_libs
  read_lefs
  read_verilog [view $top.v]
  link_design $top
  read_spef_file [view spef/$corner.spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  puts $report

  # A driver may go without parasitics only where its net has no load.
  set unannotated 0
  set loaded {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {![regexp {Found 0 partially unannotated} $report]} {
    error "VIEWS CHECK $load: partially annotated drivers in spef/$corner.spef"
  }
  if {[llength $loaded]} {
    error "VIEWS CHECK $load: drivers with loads and no parasitics: [lrange $loaded 0 9]"
  }
  pass "spef/$corner.spef on $top.v, every loaded driver annotated, $unannotated drivers without a load left out"
}

# FLAT TIMING OF THE PORTS
# The same layout and extraction as the models of this corner, with the SDC
# read as for the models. A second load on every output (flat_SS_20) gets a
# session of its own and times the outputs alone.
if {[regexp {^flat_([A-Za-z]+)(?:_([0-9.]+))?$} $load -> corner second]} {
  load_db $::env(VIEWS_DB)
  read_spef_file [view spef/$corner.spef]
  read_model_sdc $::env(VIEWS_MODEL_SDC) $::env(VIEWS_CLOCK_PORTS)
  set_propagated_clock [all_clocks]
  if {$second eq ""} {
    set arcs [write_port_arcs $work/ports_flat_$corner.tsv flat]
    pass "$::env(VIEWS_DB) with spef/$corner.spef, $arcs port arcs timed"
  } else {
    set_load $second [all_outputs]
    set arcs [write_port_arcs $work/ports_flat_${corner}_$second.tsv flat outputs]
    pass "$::env(VIEWS_DB) with spef/$corner.spef, $arcs output arcs timed at $second fF"
  }
}
