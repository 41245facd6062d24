# SPARE CELLS AND REGIONS OF THE TOP
# Global placement runs free, as in release 1.0, and each unit is then held to its region
# of the bus plan, which the detailed placer brings it into. With the regions set from the
# floorplan, global placement spread each unit evenly over its region and put the output
# FIFO's read control at the far end of the channel, 80 um from the antenna ports.
set ::g4_hooks [file dirname [info script]]
source $::g4_hooks/spare_cells.tcl
source $::g4_hooks/top_regions.tcl
