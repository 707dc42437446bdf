# The 1.25 GHz speed grade: the limits of the 1.125 GHz grade with an 800 ps core clock
kind = "block"
kit = "asap7"
cells = 18400

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_row_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_frame_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_result_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "cycles_per_result"
value = "bench_workload_cycles / bench_workload_results"
# one result per 2.5 cycles at 12 in-flight contexts
max = 2.5

[[goal]]
figure = "bench_round_trip_cycles"
max = 13

# outline fixed at RTL freeze, 460 x 184 um
[[goal]]
figure = "die_area_um2"
max = 84640

# unit power on the workload run at 1.25 GHz: the 1.125 GHz grade's 115 mW, whose 49 mW above
# the 66 mW charged to the memories scales with the clock
[[goal]]
figure = "power_mw"
max = 120
