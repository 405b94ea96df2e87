# Test mapping of the metal fix checks: eco/metal/tests/run.sh wires a copy of the 1.0 GHz
# top this way and then checks the copy against it. No chip carries it.

[[spare]]
instance = "spare_g05_nand2_0"
function = "test gate, NAND of a register's data input with itself"
pins = { A = "_03627_", B = "_03627_", Y = "fix_test_nand" }

[[spare]]
instance = "spare_g05_inv_0"
function = "test gate, inverts the NAND"
pins = { A = "fix_test_nand", Y = "fix_test_out" }

[[spare]]
instance = "spare_g05_flop_0"
function = "test register, samples the inverter"
pins = { D = "fix_test_out" }

[[pin]]
instance = "port_buffer_ahb_rdata_3"
pin = "A"
net = "fix_test_out"
reason = "test read path, the port buffer takes the inverter"
