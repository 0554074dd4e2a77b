# SETUP REPAIR
# The filter bank's partial sums miss the clock by up to 0.9 ns once placed, mostly in the fan-out of the lane
# select, so the top repairs setup here instead of waiting for the clock tree. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# Cells added since the grid join the supply nets.
global_connect
