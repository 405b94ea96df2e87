# Test mapping for the spare check: eco/mfix/tests/run.sh wires a copy of the 1.0 GHz top
# this way and then checks the copy against it. It is no part of the metal fix.

[[spare]]
instance = "spare_g05_nand2_0"
function = "test gate, NAND of a register's data input and the low tie"
pins = { A = "_03627_", Y = "mfix_test_nand" }

[[spare]]
instance = "spare_g05_inv_0"
function = "test gate, inverts the NAND"
pins = { A = "mfix_test_nand", Y = "mfix_test_out" }

[[spare]]
instance = "spare_g05_flop_0"
function = "test register, samples the inverter"
pins = { D = "mfix_test_out" }

[[pin]]
instance = "port_buffer_ahb_rdata_2"
pin = "A"
net = "mfix_test_out"
reason = "test read path, the port buffer takes the inverter"
