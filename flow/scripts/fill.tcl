# Fill

source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(BUILD_DIR)/5_3_eco.odb

# Plain fillers close every row after routing. They carry only the supply rails, so they
# cannot break spacing to the signal wires the way decap cells can. The placer fills each
# gap with the flavour of the implant around it, so every flavour in use is offered.
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/5_route.odb
