# RESETS
# Each reset asserts asynchronously and is released by its own synchronizer, so the
# port has no clock. The bound keeps the assertion within one period of the fastest
# clock that the reset clears (crst_n also clears the FIFO write side on rclk).
set_max_delay -ignore_clock_latency 1052.6 -from [get_ports {rrst_n crst_n}]
set_max_delay -ignore_clock_latency 5000 -from [get_ports regrst_n]
