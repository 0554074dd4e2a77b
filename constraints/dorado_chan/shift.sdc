set core_period 40.0
source constraints/dorado_chan/clocks.sdc

# MODE
# Scan shift at the tester clock. scan_en is left free, so that the tester's switch into capture and back, at
# most 40% of the period into a cycle (tester_ports.sdc), is timed to the enable of every scan flop, for setup at
# the next edge and hold at the edge it follows.
set_case_analysis 1 [get_ports test_mode]

source constraints/dorado_chan/tester_ports.sdc
