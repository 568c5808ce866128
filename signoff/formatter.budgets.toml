# Port budgets of this partition, counted from the mean clock arrival.
# Every partition port is a flop next to its pin; the budget leaves the
# other side of the boundary the rest of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
