source flow/load.tcl

read_lefs
read_liberty_views
read_verilog $::env(BUILD)/synth.v
link_design vrt

# core outline
# frozen at RTL freeze, when 52% of the first netlist's cells and macros gave
# this core; the figure printed here is what the current netlist fills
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

set core_width $floorplan_core_width
set core_height $floorplan_core_height
set margin $floorplan_core_margin
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilisation %.1f %%, die %.1f um2" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }] [expr { $die_width * $die_height }]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# tracks
source $platform_dir/openRoad/make_tracks.tcl

save_stage $::env(BUILD)/2_1_floorplan.odb
