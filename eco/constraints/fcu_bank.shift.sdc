# fcu_bank, scan shift mode, ECO revision (made by eco/constraints/derive.py from constraints/fcu_bank.shift.sdc)

set period 10000

# Scan clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan on
# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAM masters have a typical view only, so their arcs carry 10% each way in place of
# the 5%, and their setup and hold times both grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The functional split holds in shift too: half the scan period on each side of the boundary.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

set data_inputs [get_ports {rst_n scan_en frag_valid frag_quad[*] frag_color[*] frag_coverage[*] frag_additive frag_tile_end drain_start drain_credit clear_color[*] occlusion_enable scan_in[*]}]
set data_outputs [get_ports {frag_credit frag_stall drain_valid drain_color[*] drain_last event_empty event_occluded[*] event_evict scan_out[*]}]

# Scan and functional inputs
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Scan and functional outputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
