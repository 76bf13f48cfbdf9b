# Snowdon-MCS multicast cell scheduler, from its requirements
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times full-load power, held at the workload's power

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.2

[timing]
max_delay_ns = 1.111           # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_bp*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_slot_cycles"   # one complete matching per slot
max = 12

[[goal]]
figure = "bench_first_grant_cycles"   # descriptor arrival to first grant, idle block
max = 30

[[goal]]
figure = "die_area_um2"        # frozen outline, 311.850 x 124.740 um: 2.5:1 at 52% starting utilization
min = 38900.1
max = 38900.2
