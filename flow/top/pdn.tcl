# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 straps run over the whole die and are the top's supply pins. They are 10 um wide, so a pair keeps
# 20 um between its straps, well above the 5 um that wide TopMetal2 lines need where they run side by side.
# The TopMetal1 straps stop at the partitions, whose abstracts block TopMetal1, and so cover the spine, the bus
# strips and the channels between partitions.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps. The top's TopMetal2 straps cross them and are joined by
# vias alone.
define_pdn_grid -name lookup -macro -cells pcl_lookup -voltage_domains CORE
add_pdn_connect -grid lookup -layers {TopMetal1 TopMetal2}

# SHARED TABLES
# The SRAM supplies are upright Metal4 pins. Metal5 straps cross them and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
