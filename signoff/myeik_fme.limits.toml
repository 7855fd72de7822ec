# myeik_fme, one flat level: limits of the specification
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 80,000
cells = 160000

# static drop is linear in current, so 3% at 1.25 times the peak workload's power is 2.4% at that power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak workload window, printed by the workload run
# the 256x128 view gives 4.2 mW at one access per cycle, so 1.8 mW more reaches the specified 6 mW
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x128 = 1.8

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.0192]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["tck"]
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# scan shift at 125 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

# shift: every data pin gets 40% of the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# event bus: 65% of the core period
[[timing.port]]
name = ["evt_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

# egress: 50% of the core period
[[timing.port]]
name = ["eg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# flow-table memory: 45% of the core period
[[timing.port]]
name = ["ftm_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]

# register port: 40% of reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# TAP: 40% of tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every pin, clocks included: neighbouring block's drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate on cache hits, from the workload run
[[goal]]
figure = "bench_events_per_cycle"
min = 0.99

[[goal]]
figure = "bench_entries_per_slice_cycle"
min = 0.99

# the same rate in the workload run's stop-phase replay, which reads its log
[[goal]]
figure = "bench_replay_entries_per_slice_cycle"
min = 0.99

# memory BIST through the TAP, in core cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# outline fixed at RTL freeze: 63% starting utilization at 1.6:1 gives a die of 329.184 x 207.360 um
[[goal]]
figure = "die_area_um2"
min = 68259
max = 68260
