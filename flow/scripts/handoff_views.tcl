# Hand-off views of a finished level, one step a session

set step $::env(HANDOFF_STEP)
set corners $::env(HANDOFF_CORNERS)
set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

# Kit views
# A timing view is written in a session with its corner alone, because with several
# corners loaded every view gets the slow corner's clock to output, which hides hold
# misses at the next level. Only the mode constraints load the slow and fast corners
# together. The kit ships a second, later SIMPLE RVT view at FF only, so we name each
# group's release.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set scopes {}
foreach corner $corners {
  dict set scopes $corner {}
}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    dict set scopes $corner [list -corner [string tolower $corner]]
  }
}
dict for {corner scope} $scopes {
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    dict for {group release} $releases {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_$release
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }

  # Hardened blocks, from this revision's own hand-off
  if {[info exists ::env(BLOCKS)]} {
    foreach block $::env(BLOCKS) {
      read_liberty {*}$scope $::env(HANDOFF_BLOCKS)/$block/${block}_$corner.lib
    }
  }
}

set database $::env(HANDOFF_DATABASE)
puts "handoff: $step at $corners from $database"
read_db $database

# Netlist and parasitics
# The kit has one set of extraction rules, so one extraction serves every corner, and we
# copy it under each corner's name.
if {$step eq "extract"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $out/$design.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/${design}_SS.spef
  file copy -force $out/${design}_SS.spef $out/${design}_TT.spef
  file copy -force $out/${design}_SS.spef $out/${design}_FF.spef
  exit
}

# Abstract
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

dict for {corner scope} $scopes {
  read_spef {*}$scope $out/${design}_$corner.spef
}

# Mode constraints
# The project's SDC takes its port budgets from the mean clock arrival of this layout, so
# we write it out as the timer resolved it, with plain values and reference pins. With
# both corners loaded, each reference is the register nearest the mean at both.
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$design.$::env(HANDOFF_MODE).sdc
  exit
}

# Constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps),
# which the next level would read as clock to output, so we leave set_driving_cell out.
set sdc_in [open $::env(HANDOFF_SDC_FILE)]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set views_sdc $work/$design.views.sdc
set sdc_out [open $views_sdc w]
puts $sdc_out [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] "\n"]
close $sdc_out
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]

# Timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
