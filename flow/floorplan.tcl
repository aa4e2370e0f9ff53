source flow/load.tcl

read_lefs
read_liberty_views
read_verilog $::env(BUILD)/synth.v
link_design vrt

# core size
# the core is sized from the synthesised cells and the macros' own outlines
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($cell_area + $macro_area) / $floorplan_utilisation }]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# whole rows tall and whole sites wide, with the width kept at twice the height
set core_height [expr { $row_height * round(sqrt($core_area / $floorplan_aspect) / $row_height) }]
set core_width [expr { $site_width * round($floorplan_aspect * $core_height / $site_width) }]
set margin $floorplan_core_margin
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# tracks
source $platform_dir/openRoad/make_tracks.tcl

save_stage $::env(BUILD)/2_1_floorplan.odb
