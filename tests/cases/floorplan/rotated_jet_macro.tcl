# Jet map turned to face away from its channel
# Writes a copy of the placed design with the jet map u_jetmap_l1_a mirrored, which the floorplan check must reject.
set platform $::env(FLOW_PLATFORM)
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $design(vt_suffixes) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macros(masters) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_CHECK_SOURCE)
foreach candidate [[ord::get_db_block] getInsts] {
  if {[[$candidate getMaster] isBlock] && [string match *u_jetmap_l1_a* [$candidate getName]]} {
    set inst $candidate
  }
}
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setPlacementStatus FIRM
write_def $::env(FLOW_CHECK_DEF)
