# Die one site wider than the frozen outline
# Writes a copy of the placed design whose die reaches one site further east, which the floorplan check must reject.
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

# Widen the die by one site
set block [ord::get_db_block]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
write_def $::env(FLOW_CHECK_DEF)
