# Hron-RSQ slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 0.8                  # 1.0% share of the 3% budget, divided by the 1.25 load factor

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_slice_gbps"        # FIGURE slice_gbps: egress Gb/s of one slice, sustained
min = 271

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: first beat in to first beat out, in-order cell
max = 12

[[goal]]
figure = "die_area_um2"            # the 3:2 outline at 52% utilization of the frozen netlist, within 2%
min = 24850
max = 25350
