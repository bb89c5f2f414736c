yosys -import

set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set unit_report [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]

# LIBRARIES
# Kit cells and SRAMs stay black boxes, so that cells instantiated in the RTL
# (clock gates, reset flops, clock muxes, macros) are kept as they are.
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $::env(STD_LIBS) {
  lappend liberty_args -liberty $lib
}

# READ RTL
set rtl_dir $::env(RTL_DIR)
set sources [list $rtl_dir/rcd_pkg.sv]
foreach file [lsort [glob $rtl_dir/*_pkg.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
read_slang -j $::env(FLOW_THREADS) -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  -I $rtl_dir --top $top {*}$sources
setattr -unset init
hierarchy -check -top $top

# Copy registers share out the load of one register, so opt_merge must not fold them.
setattr -set keep 1 w:*_copy_q %ci1 {t:$*dff*} %i

# COARSE SYNTHESIS
# The unit report keeps each instance of the top as its own module, so that
# cells can be counted by unit. The netlist itself is flattened at once.
if {$unit_report} {
  synth -top $top -run :fine -extra-map $::env(SYNTH_ADDER_MAP)
  foreach unit [tee -q -s result.string select -list-mod $top %M] {
    setattr -mod -set keep_hierarchy 1 $unit
  }
  flatten
} else {
  synth -top $top -flatten -run :fine -extra-map $::env(SYNTH_ADDER_MAP)
}
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# REGISTER NAMES
# Each flop takes the name of the register bit it drives, which the
# equivalence check and the scan scripts match on.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# COPY REGISTERS
set copy_flops [llength [split [string trim [tee -q -s result.string select -list c:*_copy_q*_reg]] "\n"]]
if {$copy_flops != $::env(SYNTH_COPY_FLOPS)} {
  error "SYNTH $copy_flops copy flops in the netlist, $::env(SYNTH_COPY_FLOPS) expected"
}
puts "SYNTH $copy_flops copy flops"

# FLOPS
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# LOGIC
set constr [file join $build abc.constr]
set fh [open $constr w]
puts $fh "set_driving_cell $::env(ABC_DRIVER)"
puts $fh "set_load $::env(ABC_LOAD_FF)"
close $fh
setundef -zero
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constr \
  -D $::env(SYNTH_PERIOD_PS)

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUF)
check -assert -mapped

# REPORTS AND NETLIST
set stat_args {}
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
if {$unit_report} {
  tee -o [file join $build 1_synth_units.rpt] stat {*}$stat_args
} else {
  tee -o [file join $build 1_synth_check.rpt] check
  tee -o [file join $build 1_synth_stat.rpt] stat {*}$stat_args
  write_verilog -noexpr -noattr -nohex -nodec [file join $build 1_synth.v]
}
