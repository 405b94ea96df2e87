# fcu, functional mode, ECO revision (made by eco/constraints/derive.py from constraints/fcu.func.sdc)

set core_period 1000
set fabric_period 2500

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 31.25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Core and fabric crossings
# hclk is asynchronous to clk. Every crossing is a two-flop synchronizer or a handshake
# with held data, so we bound the wire and logic between the domains to one core period,
# which keeps held data ahead of the request that announces it, and drop hold, which has
# no meaning between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Scan off
# Functional mode holds scan_en low, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# Port budgets
# Budgets count from the mean clock arrival at the registers, so insertion delay cancels.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Fragment port
set frag_budget [expr {0.40 * $core_period}]
set frag_inputs [get_ports {frag_valid frag_color[*] frag_coverage[*] frag_quad[*] frag_additive frag_tile_end}]
set_input_delay {*}$core_outside -max $frag_budget $frag_inputs
set_input_delay {*}$core_outside -min 0 $frag_inputs
set_output_delay {*}$core_outside -max $frag_budget [get_ports frag_ready]
set_output_delay {*}$core_outside -min 0 [get_ports frag_ready]

# Writeback port
set wb_budget [expr {0.50 * $core_period}]
set wb_outputs [get_ports {wb_valid wb_color[*] wb_quad[*] wb_last}]
set_output_delay {*}$core_outside -max $wb_budget $wb_outputs
set_output_delay {*}$core_outside -min 0 $wb_outputs
set_input_delay {*}$core_outside -max $wb_budget [get_ports wb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wb_ready]

# Scan ports
# The chains are idle here, but a stitched chain still runs from scan_in to scan_out
# through its flops, so each port gets half the period of the clock that its chain
# shifts on. Chain 19 holds the fabric's flops and shifts on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set core_scan_budget [expr {0.50 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set fabric_scan_budget [expr {0.50 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# AHB-Lite slave
set ahb_budget 1250
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Fabric reset
# hresetn is released in step with hclk and is a synchronous reset of the fabric
# domain, so it is timed like an AHB input.
set_input_delay {*}$fabric_outside -max $ahb_budget [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]
