# Slow and fast corners for the stages after placement

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# A report session may load another set, such as the typical corner alone.
if {![info exists corner_set]} {
  set corner_set {ss SS ff FF}
}
define_corners {*}[dict keys $corner_set]

# The kit ships a second, later SIMPLE RVT view at FF only, so we name each group's release.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

foreach {corner suffix} $corner_set {
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    dict for {group release} $releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_$release
    }
  }

  # The SRAMs have a typical view only; the SDC derates it at both corners.
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  if {[info exists ::env(BLOCKS)]} {
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$suffix.lib
    }
  }
}

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the kit's *xp* cells are hard to reach on M1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
