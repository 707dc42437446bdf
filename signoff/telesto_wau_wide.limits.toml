# The wide-memory derivative of the unit at 1.125 GHz: the limits of the unit, with its banks on
# two fakeram7_256x256 each (the bank's own limits) and the query partition as it is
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
period_ns = 0.889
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

# unit power on the workload run, release 1.6 and later
[[goal]]
figure = "power_mw"
max = 115
