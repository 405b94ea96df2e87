# Global placement

source $::env(FLOW_DIR)/scripts/platform.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
set_dont_use $dont_use_cells

source $::env(PLATFORM_DIR)/setRC.tcl
# The kit's clock wire estimate is 51 ohm/um; our clock trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Tie cells
# Synthesis leaves one tie cell per constant; each load gets its own before placement.
foreach tie [get_lib_cells {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*}] {
  if {[llength [get_cells -quiet -filter "ref_name == [get_name $tie]" *]]} {
    repair_tie_fanout -separation 1 [get_lib_pins -of_objects $tie]
  }
}

# Input buffers
# A bank input that ran straight to a hold buffer inside the bank left that wire to the
# top's driver, which only flat timing saw (419 ps of slew). A buffer at every input
# gives each pin one known load.
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
set vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]
buffer_inputs [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]

# Placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which need their supplies.
global_connect
hold_port_buffers

write_db $::env(BUILD_DIR)/3_1_global.odb
