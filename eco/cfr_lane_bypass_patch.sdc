# A virtual clock only: the patch is timed in place on the routed lane.
create_clock -name clk -period 1000
