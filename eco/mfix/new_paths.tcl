# Timing of the paths that the fix made, at one corner, on its final database

set corner $::env(MFIX_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $::env(VT_LIST) {
  set flavor [string map {VT ""} $vt]
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(BLOCK_VIEWS)/fcu_bank_$corner.lib
read_db $::env(MFIX_DB)
read_spef $::env(MFIX_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Paths
# Setup at SS and hold at FF. The crossing has no hold check, since the SDC cuts hold
# between the clocks, so it is listed at SS only.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set failures 0
proc path_slack {label args} {
  set paths [find_timing_paths {*}$args -path_delay $::delay]
  if {![llength $paths]} {
    puts "FAIL $::corner $label: no path"
    incr ::failures
    return
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  if {$slack < 0} {
    incr ::failures
  }
  puts [format "%s %s %-4s %-34s %8.1f ps  from %s" $verdict $::corner $::delay $label $slack \
    [get_full_name [get_property $path startpoint]]]
}

path_slack "frag_valid to core_stall" -from [get_ports frag_valid] -to spare_g01_flop_0/D
path_slack "core reset to core_stall" -from core_rst_n_reg/CLK -to spare_g01_flop_0/D
if {$delay eq "max"} {
  path_slack "core_stall to sync_stage1" -from spare_g01_flop_0/CLK -to spare_g12_flop_0/D
}
path_slack "sync_stage1 to sync_stage2" -from spare_g12_flop_0/CLK -to spare_g12_flop_1/D
path_slack "sync_stage2 to ahb_rdata\[2\]" -from spare_g12_flop_1/CLK -to [get_ports {ahb_rdata[2]}]
path_slack "phase_select\[5\] to ahb_rdata\[2\]" -from {u_control.u_slave.phase_select[5]_reg/CLK} \
  -to [get_ports {ahb_rdata[2]}]
path_slack "old bit 2 to ahb_rdata\[2\]" -through spare_g12_inv_1/A -to [get_ports {ahb_rdata[2]}]
if {$failures} {
  exit 1
}
