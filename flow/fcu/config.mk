# fcu flow settings

# Design
DESIGN = fcu
# The wrappers of the bank's own SRAMs belong to the bank's RTL alone.
BANK_SRAM_WRAPPERS = rtl/common/fcu_ram_256x32.sv rtl/common/fcu_regfile_128x64.sv
RTL_FILES = $(filter-out $(BANK_SRAM_WRAPPERS), $(wildcard rtl/common/*.sv)) $(wildcard rtl/control/*.sv) $(wildcard rtl/top/*.sv)
MACROS = fakeregfile_64x64 fakeram_256x128

# Hardened banks
# Synthesis reads the bank's RTL for its ports only; the floorplan and later stages read
# the views that the bank's own flow writes.
BLOCKS = fcu_bank
BLOCK_INSTANCES = u_bank0 u_bank1 u_bank2 u_bank3
BLOCK_RTL_FILES = rtl/common/fcu_clock_gate.sv rtl/common/fcu_macro_clock_gate.sv $(BANK_SRAM_WRAPPERS) rtl/common/fcu_ram_256x128.sv $(wildcard rtl/bank/*.sv)
BLOCK_MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram_256x128
BLOCK_VIEWS = build/fcu_bank/views

# Constraints
SDC_FUNC = constraints/fcu.func.sdc
SDC_SHIFT = constraints/fcu.shift.sdc

# Synthesis
VT_LIST = LVT RVT SLVT
SYNTH_PERIOD = 1041.666
BOUNDARY_REGISTERS = bank_rst_n bank_frag_valid bank_frag_quad bank_frag_additive bank_frag_tile_end \
  bank_clear_color bank_occlusion_enable bank_drain_start bank_drain_credit

# Floorplan
# CORE_UTILIZATION is the highest start utilization of the top's own region, the T between
# the banks, and MACRO_CHANNEL is the channel around each bank.
CORE_UTILIZATION = 50
# Fixed at RTL freeze from the bank's outline, the column's macros and the 1.6:1 aspect
# (width and height, um)
DIE_SIZE = 369.792 231.120
CORE_ASPECT = 0.625
CORE_MARGIN = 2.16
MACRO_HALO = 2.16
MACRO_CHANNEL = 10
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Placement
# SRAM clocks lead their registers by about 20 ps, and the ICGx5 before each SRAM clock pin
# adds its own delay at SS (69 to 86 ps at the bank's tree stage). Placement reads the enable
# paths with both taken off the gate's clock (ps).
MACRO_CLOCK_LEAD = 20
MACRO_GATE_DELAY = 85
PLACE_DENSITY = 0.60
# Spare groups on a grid over each clock's registers (x and y pitch, um)
SPARE_PITCH = 62 45
SPARE_CLOCKS = clk hclk
# Farthest register from a group on its clock (um, Manhattan)
SPARE_REACH = 65
