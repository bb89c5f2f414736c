create_clock -name rclk -period 1052.6 [get_ports rclk]
set_clock_uncertainty -setup 31.6 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]
