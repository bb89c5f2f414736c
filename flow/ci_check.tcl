source flow/load.tcl
load_db $build/3_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
utl::redirectStringBegin
read_flow_sdc
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-[0-9]+.*(not found|no valid objects|matches nothing)} $line]} {
    lappend faults "flow SDC: [string trim $line]"
  }
}

# CONSTRAINED ENDPOINTS
estimate_parasitics -placement
set file $build/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $file

# Spare flops keep their clock tied low until an ECO uses one, so they alone may be
# unclocked.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq "" && ![string match $::env(SPARE_PREFIX)_* [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {$unclocked ne {}} {
  lappend faults "[llength $unclocked] unclocked register pins, [lindex $unclocked 0] first"
}
puts "CI_CHECK [llength [all_registers -clock_pins]] register clock pins, [llength $unclocked] unclocked outside the spares"
set fh [open $file]
set text [read $fh]
close $fh
if {[string trim $text] ne ""} {
  puts $text
  lappend faults "check_setup reports problems (see $file)"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 20 > $build/ci_unconstrained.txt
set fh [open $build/ci_unconstrained.txt]
set unconstrained 0
foreach line [split [read $fh] \n] {
  if {[regexp {^\S+\s+\(?unconstrained\)?} $line] || [string match "*unconstrained*" $line]} {
    incr unconstrained
  }
}
close $fh
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained paths (see $build/ci_unconstrained.txt)"
}

# MACROS
# Every SRAM is fixed inside the core, upright (no 90 degree turn), clear of
# the keep-out and of every other macro.
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    lappend faults "$name enters the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
puts "CI_CHECK [llength $macros] macros checked"

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is
# judged alone here and the cells by their supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

if {$faults ne {}} {
  foreach fault [lrange $faults 0 49] {
    puts "CI_CHECK FAIL $fault"
  }
  error "ci check: [llength $faults] faults"
}
puts "CI_CHECK clean"
