set constraints [file dirname [info script]]

# MODE
# The flow times every mode at once. test_mode and scan_en stay free, so that the
# shift paths on sclk get their hold repair beside the functional ones.
source $constraints/environment.sdc

# CLOCKS
source $constraints/clock_rclk.sdc
source $constraints/clock_cclk.sdc
source $constraints/clock_regclk.sdc
source $constraints/clock_sclk.sdc

# sclk and a functional clock meet only behind a controller's output or the register
# test mux, whose select is static in every mode, so they never clock a register together.
set_clock_groups -physically_exclusive -group [get_clocks rclk] -group [get_clocks sclk]
set_clock_groups -physically_exclusive -group [get_clocks cclk] -group [get_clocks sclk]
set_clock_groups -physically_exclusive -group [get_clocks regclk] -group [get_clocks sclk]

# A fast clock reaches its domain both straight through the controller's mux and
# through the pulse gate. Stopping it at the pulse gate leaves one branch, so that
# the two are not timed against each other. Capture pulses take the same tree below the mux.
set_sense -type clock -stop_propagation -clocks [get_clocks rclk] [get_pins u_occ_rclk.u_pulse_gate.u_icg/GCLK]
set_sense -type clock -stop_propagation -clocks [get_clocks cclk] [get_pins u_occ_cclk.u_pulse_gate.u_icg/GCLK]

# test_mode is static in every mode, but left free here the timer checks it as the
# enable of a clock gate on the output cell's sclk input, against a 5 ns input delay.
# The mode SDCs hold it by case analysis instead.
set_false_path -through [get_pins {u_occ_rclk.u_mux.u_ao/A2 u_occ_cclk.u_mux.u_ao/A2}]

# INTERFACES
source /opt/signoff/sdc.tcl
set register_clock regclk
source $constraints/samples.sdc
source $constraints/bytes.sdc
source $constraints/register.sdc
source $constraints/test.sdc

# test_mode is static in every mode, and the flow times it on sclk with the other test pins.
set_input_delay {*}$test_clock -max 5000 [get_ports test_mode]
set_input_delay {*}$test_clock -min 0 [get_ports test_mode]

# CROSSINGS AND RESETS
source $constraints/crossings.sdc
source $constraints/resets.sdc

# Each controller synchronizes scan_en into its raw fast clock, which the clock groups
# keep apart from sclk. The level settles long before a capture starts, so the
# synchronizer input is cut here rather than left unconstrained.
set_false_path -to [get_pins {u_occ_rclk.u_scan_en_sync.sync_q1*/D u_occ_cclk.u_scan_en_sync.sync_q1*/D}]

# FLOW MARGINS
# The flow repairs on placement and global-route estimates with both corners in one
# session; sign-off reads the extracted layout one corner at a time. In run flow3 the
# request-word bound lost 12.6 ps of setup and the scan inputs 12.7 ps of hold at FF
# between the two (runs/signoff.rst). The flow holds both tighter than the
# specification; the mode SDCs, which sign-off reads, keep the specification's figures.
set_max_delay -ignore_clock_latency 1027.6 -from $request_words -to [get_clocks rclk]
set_input_delay {*}$test_clock -min -20 [get_ports {scan_in[*]}]

# In capture sclk reaches the register domain alone, so sign-off counts that chain's
# scan_in[31] from the domain's own mean arrival. Here sclk also reaches every flop
# through the controllers, and its mean over the block came later, which hid 15 ps of
# hold at FF in run flow6. Once the tree is built the port counts from a register of
# that domain, as in capture, with the same flow margin.
set register_reference [lindex [at_mean_arrival regclk] 3]
if {$register_reference ne ""} {
  set_input_delay -clock sclk -reference_pin $register_reference -max 5000 [get_ports {scan_in[31]}]
  set_input_delay -clock sclk -reference_pin $register_reference -min -20 [get_ports {scan_in[31]}]
}

# The SRAM inputs need 50 ps of hold, and the global-route estimate read their hold
# up to 7 ps better than extraction at FF in run flow5 (runs/flow_margins.rst). Their
# clock pins take 8 ps more hold uncertainty here. A pin's own uncertainty replaces the
# clock's, so its setup figure is given too, the larger of rclk's and cclk's.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] \
  -filter "direction == input && is_clock"]
set_clock_uncertainty -hold 16 $sram_clock_pins
set_clock_uncertainty -setup 38 $sram_clock_pins
