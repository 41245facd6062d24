# ROUTED REPAIR IN MODE FUNC
# As tools/eco_repair.tcl, with scan_en held at 0 as sign-off holds it in mode func. With
# scan_en free, the flow times the scan enable's tree into every scan flip-flop at the full
# clock rate, and on the derivative's top those paths alone decided whether a round was kept.
# Hold of the shift paths was repaired after the tree and after global routing, and sign-off
# checks it in mode shift.
set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -rounds 4 -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
unset_case_analysis [get_ports scan_en]
