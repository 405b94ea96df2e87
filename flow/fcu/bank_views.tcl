# Abstract and timing views of the bank, one corner a session

set corner $::env(VIEW_CORNER)
set views $::env(BUILD_DIR)/views
file mkdir $views

# Kit views at this corner
# The views are written one corner a session, because with several corners loaded every
# view gets the slow corner's clock to output, which hides hold misses at the top.
# The kit ships a second, later SIMPLE RVT view at FF only, so we name each group's release.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_$release
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Database
set stage $::env(VIEW_STAGE)
set source $::env(BUILD_DIR)/$stage.odb
puts "bank_views: $corner views from $source"
read_db $source

# Constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps),
# which the top would then read as clock to output, so we leave set_driving_cell out.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set views_sdc $views/$::env(DESIGN).views.sdc
set sdc_out [open $views_sdc w]
puts $sdc_out [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] "\n"]
close $sdc_out
read_sdc $views_sdc

# Clock tree
# A placed bank has one unbuffered clock net, which the model would show as a 1.5 pF
# clock pin and about 1.9 ns of insertion. We build a tree in this session only, so the
# top sees a load and an insertion delay close to those of the finished bank.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "3_place"} {
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
}
set_propagated_clock [all_clocks]

# Parasitics
set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]

# Timing view
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib

# Input slew limit
# The timing model gives the inputs no slew limit, so the top's repair never saw the port
# buffer behind each bank pin. In R20 flat timing found 348.7 ps at u_bank2's scan_in[2] port
# buffer against the kit's 320 ps, with 326.9 ps at the bank's pin. Every input takes 250 ps,
# which leaves the bank's own wire to its port buffer room to add as much again.
set view_path $views/$::env(DESIGN)_$corner.lib
set view_in [open $view_path]
set view_text [read $view_in]
close $view_in
set limited [regsub -all {(\n *)direction : input;} $view_text "\\1direction : input;\\1max_transition : 250;" view_text]
if {$limited == 0} {
  error "bank_views: no input pin in $view_path"
}
set view_out [open $view_path w]
puts -nonewline $view_out $view_text
close $view_out
puts "bank_views: $limited inputs limited to 250 ps of slew"

# Abstract
# One session writes it; the outline, pins and blockages are the same at every corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
