# acl_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 24000                      # twice the estimate of 12,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.941               # crossings and asynchronous inputs within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west: key in, credit out
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# east: result out
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 5.0

# north: register ring, 4 ns of its 10 ns period in both modes
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# south: scan chains in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every other port and mode, as shares of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_keys_per_cycle"
min = 0.6

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 16

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_2048x39 = 6.0

# Top outline of release 1.1, which chip integration places 32 times:
# 297.810 x 304.020 um die
[[goal]]
figure = "die_area_um2"
min = 90535.0
max = 90545.0
