set input $::env(RESULTS_DIR)/2_2_scan.odb
source $::env(FLOW_DIR)/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1, upright met4 stripes wherever there are rows (channels, spine, hub, gaps and strips), and met5
# straps across the whole block. The straps run to the die edges, where the chip grid meets them on the outer
# edges and on both edges of the notch.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAM's supply ring has upright met4 sides at its east and west edges, which the met5 straps above cross.
# The core's met4 stripes stop 5 um short of a macro, because a stripe that ended 0.6 um below a data pin on met4
# left the router no legal way in.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary -halo 5
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
