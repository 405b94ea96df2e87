# fcu settings after placement

# Every release run repaired the top's hold at 15 ps, the bank's margin, which reached the
# top's make through the environment. The top now sets it itself.
HOLD_MARGIN = 15

# M7 is the top's own layer over the banks and is nearly empty at placement, so it keeps
# the same small reserve as M5 and M6.
ROUTE_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15

# The router's checker runs on the routed level (flow/backend.mk).
ROUTE_CHECK = 1

# The tree adjustments in flow/fcu/cts.tcl find the port and boundary registers with these procs.
$(STAMPS)/4_cts: $(FLOW_DIR)/scripts/register_groups.tcl
