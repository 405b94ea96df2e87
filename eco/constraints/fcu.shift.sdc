# fcu, scan shift mode, ECO revision (made by eco/constraints/derive.py from constraints/fcu.shift.sdc)

set period 10000

# Scan clocks
# The tester shifts both domains at 100 MHz on their own clock ports.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Core and fabric crossings
# No chain mixes the two clocks, so a path between the domains is a functional crossing
# that shift never uses. The two trees are not balanced against each other, so we keep
# the functional bound of one core period and drop hold, as in functional mode.
set crossing_bound 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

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
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Core reset
# rst_n is asynchronous and only enters the two-flop reset synchronizer, which absorbs
# its timing. We bound its wire to one core period and drop hold. The zero input delay
# only tells the timer which clock the synchronizer samples it with.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $crossing_bound
set_false_path -hold -from [get_ports rst_n]

# Port budgets
# Every port keeps half the scan period on each side, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set budget [expr {0.5 * $period}]

# Scan ports
# Chain 19 holds the fabric's flops and shifts on hclk, the others on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max $budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$fabric_outside -max $budget [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max $budget [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# Fragment and writeback ports
set core_inputs [get_ports {frag_valid frag_color[*] frag_coverage[*] frag_quad[*] frag_additive frag_tile_end wb_ready}]
set core_outputs [get_ports {frag_ready wb_valid wb_color[*] wb_quad[*] wb_last}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite slave and fabric reset
set fabric_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric_outside -max $budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
