# Spare cells of the 1.0 GHz top that carry STATUS bit 2, and their new connections
#
# Nets that exist are named as in the start database; mfix_* nets are new. The flops are
# SDFHx1 with only QN, so each stores the RTL register's value and an inverter restores
# the polarity behind it, as the synthesized status synchronizers do. Unnamed pins keep
# their nets, so the flops stay on their clocks and in their scan chains.

# Core side, beside the fragment port's logic
[[spare]]
instance = "spare_g01_nand2_0"
function = "held-back condition, low while frag_valid is 1 and ready_q is 0"
pins = { A = "port_net_frag_valid", B = "_02542_", Y = "mfix_held_n" }

[[spare]]
instance = "spare_g01_nor2_0"
function = "reset term, the condition cleared while core_rst_n is 0 (net2621 is its inverse)"
pins = { A = "net2621", B = "mfix_held_n", Y = "mfix_stall_nor" }

# The register's D follows frag_valid from a port budget of 0 at FF, so both spare buffers
# of the group delay it for hold (1.4 ps with the gates alone, timed on the start database).
[[spare]]
instance = "spare_g01_buf_0"
function = "hold delay of the condition, first stage"
pins = { A = "mfix_stall_nor", Y = "mfix_stall_buf" }

[[spare]]
instance = "spare_g01_buf_1"
function = "hold delay of the condition, second stage"
pins = { A = "mfix_stall_buf", Y = "mfix_stall_next" }

[[spare]]
instance = "spare_g01_flop_0"
function = "u_control.core_stall, the core domain's register of the condition"
pins = { D = "mfix_stall_next" }

[[spare]]
instance = "spare_g01_inv_0"
function = "core_stall from the register's QN, into the synchronizer"
pins = { A = "spare_g01_flop_0_scan", Y = "mfix_core_stall" }

# Fabric side, beside the register slave's read data
[[spare]]
instance = "spare_g12_flop_0"
function = "u_control.u_stall_sync.sync_stage1, first synchronizer stage on hclk"
pins = { D = "mfix_core_stall" }

[[spare]]
instance = "spare_g12_inv_0"
function = "first stage's value from its QN, into the second stage"
pins = { A = "spare_g12_flop_0_scan", Y = "mfix_stall_sync1" }

[[spare]]
instance = "spare_g12_flop_1"
function = "u_control.u_stall_sync.sync_stage2 (fabric_stall), second synchronizer stage on hclk"
pins = { D = "mfix_stall_sync1" }

[[spare]]
instance = "spare_g12_inv_1"
function = "ahb_rdata[2] of release 1.1 inverted"
pins = { A = "port_net_ahb_rdata_2", Y = "mfix_rdata2_n" }

[[spare]]
instance = "spare_g12_oai21"
function = "ahb_rdata[2] = old bit 2 | (phase_select[STATUS] & fabric_stall), from the QN of both registers"
pins = { A1 = "_00072_", A2 = "spare_g12_flop_1_scan", B = "mfix_rdata2_n", Y = "mfix_rdata2" }

[[pin]]
instance = "wire3820"
pin = "A"
net = "mfix_rdata2"
reason = "the first repeater towards the ahb_rdata[2] port takes the new read data"
