# Paths that the test mapping makes, which the start does not have
# The test NAND takes the data net on both inputs: with one input on the low tie, the
# timer's constant propagation would leave no path through it even when connected.
path_slack "test NAND to test register" -through spare_g05_nand2_0/A -to spare_g05_flop_0/D
path_slack "test inverter to ahb_rdata\[3\]" -through spare_g05_inv_0/A -to [get_ports {ahb_rdata[3]}]
