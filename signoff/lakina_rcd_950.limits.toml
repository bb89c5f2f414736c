kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = ["rclk"]
modes = ["func", "capture"]
period_ns = 1.0526
uncertainty_ns = [0.008, 0.0316]

[[timing.clock]]
name = ["cclk"]
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["regclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["sclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["rs_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["cb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram7_256x34 = 1.2, fakeram7_64x28 = 0.5, fakeregfile_32x46 = 0.8 }

[[goal]]
figure = "bench_bits_per_kcycle"
min = 2000

[[goal]]
figure = "die_area_um2"
max = 21918
