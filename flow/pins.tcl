source flow/load.tcl
source flow/interface.tcl

load_stage $::env(BUILD)/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# pin shape of the minimum width and long enough for the layer's minimum area
proc pin_size {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr { max(4 * $width, [$layer getArea] / $width) }]
  set length [expr { ceil($length / 0.002) * 0.002 }]
  return [list $width $length]
}

proc track_grid {layer_name direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if { $direction == "x" } {
    set origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
    set pitch [ord::dbu_to_microns [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]]
  } else {
    set origin [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
    set pitch [ord::dbu_to_microns [expr { [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0] }]]
  }
  return [list $origin $pitch]
}

proc on_track {value grid} {
  lassign $grid origin pitch
  return [expr { $origin + $pitch * round(($value - $origin) / $pitch) }]
}

proc check_ports {pins} {
  foreach pin $pins {
    if { [$::block findBTerm $pin] == "NULL" } {
      error "pin $pin of the interface is not a port of the netlist"
    }
  }
}

# north edge
# the vector memory engine's port order, west to east, from the column of
# macros to the east end of the core
set north_pins [port_table_pins [read_port_table $pins_interface $pins_north_table]]
check_ports $north_pins
set north_layer $tech_pin_layer_horizontal_edge
set north_grid [track_grid $north_layer x]
set north_start [expr { $core_x0 + $floorplan_west_column }]
set north_pitch [expr { ($core_x1 - $north_start) / [llength $north_pins] }]
set north_size [pin_size $north_layer]
set index 0
foreach pin $north_pins {
  set x [on_track [expr { $north_start + ($index + 0.5) * $north_pitch }] $north_grid]
  set y [expr { $die_y1 - [lindex $north_size 1] / 2 }]
  place_pin -pin_name $pin -layer $north_layer -location [list $x $y] -pin_size $north_size -force_to_die_boundary
  incr index
}

# west edge
# clocks and resets at the middle of the logic band between the macro rows,
# the ahb slave north of them and the scan ports south
set west_pins [port_table_pins [read_port_table $pins_interface $pins_west_table]]
check_ports $west_pins
set clock_pins {}
set ahb_pins {}
set scan_pins {}
foreach pin $west_pins {
  switch -glob -- $pin {
    clk - rst_n - hclk - hresetn { lappend clock_pins $pin }
    h* { lappend ahb_pins $pin }
    default { lappend scan_pins $pin }
  }
}
set west_layer $tech_pin_layer_vertical_edge
set west_grid [track_grid $west_layer y]
set west_size [pin_size $west_layer]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $macros_master] getHeight]]
set band_bottom [expr { $core_y0 + $macro_height }]
set band_top [expr { $core_y1 - $macros_north_strip - $macro_height }]
set band_middle [expr { ($band_bottom + $band_top) / 2 }]
set clock_half [expr { [llength $clock_pins] / 2.0 }]
set west_pitch [expr { min(1.0, \
  ($core_y1 - $band_middle) / ([llength $ahb_pins] + $clock_half + 1), \
  ($band_middle - $core_y0) / ([llength $scan_pins] + $clock_half + 1)) }]
set first_y [expr { $band_middle + $west_pitch * ([llength $ahb_pins] + $clock_half - 0.5) }]
set west_order [concat $ahb_pins $clock_pins $scan_pins]
set index 0
foreach pin $west_order {
  set y [on_track [expr { $first_y - $index * $west_pitch }] $west_grid]
  if { $y < $core_y0 } {
    error "west pins do not fit on the west edge"
  }
  set x [expr { $die_x0 + [lindex $west_size 1] / 2 }]
  place_pin -pin_name $pin -layer $west_layer -location [list $x $y] -pin_size [list [lindex $west_size 1] [lindex $west_size 0]] -force_to_die_boundary
  incr index
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports not placed by the interface tables: $unplaced"
}

save_stage $::env(BUILD)/2_2_pins.odb
