# Formatter port budgets (ps)
#
# Every port of the formatter is a flop next to its pin, so each link to the
# top is one flop in the formatter, the top's wire across the channel and one
# flop in the top. Of the 1066.667 ps period, 32 ps go to setup uncertainty
# and the remaining 1034.667 ps are split between the two sides of the pin.
#
#   formatter side, at SS  flop clock to output 49 ps and a BUFx4 port buffer
#                          into 10 fF 47 ps (inputs: buffer 20 ps, setup
#                          16 ps), up to 30 ps of skew to the mean arrival:
#                          about 130 ps
#   top side, at SS        the spine or dma_ stage flop, about 100 ps, the OR
#                          that merges the four slices' lines, two gates or
#                          about 40 ps, and the channel wire. Even a wire
#                          across the whole 386 um die on M7 (12.5 ohm and
#                          0.147 fF per um) adds only about 140 ps by Elmore,
#                          before any buffer.
#
# We give the top 600 ps, because its wires are only known once the top is
# placed, and the formatter keeps 434.667 ps, over three times what its side
# needs. Both sides then close without relying on each other's slack.
set budget 600
set outside [at_mean_arrival core_clk]

set budget_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $budget_inputs
# Every input comes from a flop of the top, whose clock the top balances
# to this partition's mean arrival, so data cannot change before that
# flop's clock to output: at FF at least 20 ps (SDFHx1 in LVT gives 27 ps
# into its smallest load). The hold margin up to that is the top's.
set min_input 20
set_input_delay {*}$outside -min $min_input $budget_inputs

set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
