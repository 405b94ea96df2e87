# fcu_bank flow settings

# Design
DESIGN = fcu_bank
RTL_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv)
MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram_256x128

# Constraints
SDC_FUNC = constraints/fcu_bank.func.sdc
SDC_SHIFT = constraints/fcu_bank.shift.sdc

# Synthesis
# The first flavour gives the flops. All three are open to mapping and repair, and the
# place stage reports the SLVT share against its 35% limit.
VT_LIST = LVT RVT SLVT
SYNTH_PERIOD = 1041.666

# Floorplan
CORE_UTILIZATION = 52
# Fixed at RTL freeze from the synthesized netlist at 52% (width and height, um)
CORE_SIZE = 125.28 97.20
CORE_ASPECT = 0.75
CORE_MARGIN = 2.16
MACRO_HALO = 2.16
MACRO_CHANNEL = 6.48
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Placement
# SRAM clocks lead their registers by about 20 ps, and the ICGx5 before each SRAM clock pin
# adds its own delay at SS (69 to 86 ps at the bank's tree stage). Placement reads the enable
# paths with both taken off the gate's clock (ps).
MACRO_CLOCK_LEAD = 20
MACRO_GATE_DELAY = 85
PLACE_DENSITY = 0.70
# Spare groups on a grid over the registers (x and y pitch, um), flops on clk
SPARE_PITCH = 22 22
SPARE_CLOCKS = clk
# Farthest register from a group on its clock (um, Manhattan)
SPARE_REACH = 25
