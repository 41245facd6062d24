# ROUTED REPAIR
# The router's own repair on extracted parasitics: each round repairs setup and hold at
# both corners, routes the changed nets again and extracts, and a round that loses is
# undone. flow/scripts/eco.tcl sources this with the database, corners and SDC loaded.
repair_routed_timing -rounds 4 -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
