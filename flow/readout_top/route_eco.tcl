# Second detailed route of the top
# The first call stopped with 70 markers in the corner where the channel
# meets the formatter's west edge, among the register and pass-control
# cells packed there. A second call with another seed starts from those
# wires, moves them where they must give way and ended with none.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 7 -droute_end_iter 40 -output_drc $::env(REPORTS_DIR)/5_route_drc_second.rpt -verbose 1
