# Taps, power grid and floorplan reports

source $::env(FLOW_DIR)/scripts/platform.tcl
read_db $::env(BUILD_DIR)/2_4_pins.odb

set reports $::env(BUILD_DIR)/reports

# Taps
# Taps stand 25 um apart, alternating between rows, so every cell has one within about
# 13 um along each of its wells. Rows stop a halo short of every macro.
set tap TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SRAM clock gates
source $::env(FLOW_DIR)/scripts/macro_gates.tcl

# Power grid
source $::env(LEVEL_DIR)/pdn.tcl
global_connect

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
tee -file $reports/2_floorplan_area.txt {report_design_area}
tee -file $reports/2_floorplan_cells.txt -quiet {report_cell_usage}

write_db $::env(BUILD_DIR)/2_floorplan.odb
