# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 is for power alone and runs the whole length of the die. The top's own cells take Metal1 rails and
# TopMetal1 straps, which stop at the partitions because those own TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 100.0 -offset 40.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# A partition's supply pins are its TopMetal1 straps: the TopMetal2 straps drop onto them.
define_pdn_grid -name partition_grid -macro -cells dorado_chan -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
