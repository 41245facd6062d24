export DESIGN_NAME = cfr_lane

# Wrong on purpose: the lane may not route above M6, and a 4 um halo is wider than the
# placed lane keeps clear around its SRAMs.
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 4.0
export MAX_ROUTING_LAYER = M7
