source flow/load.tcl

load_stage $::env(BUILD)/2_2_pins.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# macro groups, west to east in each row
set macros [macro_instances]
if { [llength $macros] != 2 * $macros_per_row } {
  error "[llength $macros] $macros_master macros, [expr { 2 * $macros_per_row }] expected"
}
set forward [find_macro_group $macros {g_window_forward/(\d+)/.*u_macro} 8]
set backward [find_macro_group $macros {g_window_backward/(\d+)/.*u_macro} 8]
set buffer0 [find_macro_group $macros {u_scatter_unit/g_bank/(\d+)/u_buffer0/.*u_macro} 4]
set buffer1 [find_macro_group $macros {u_scatter_unit/g_bank/(\d+)/u_buffer1/.*u_macro} 4]
set north_row [concat $forward $buffer0]
set south_row [concat $backward $buffer1]

# macro outline and pin edge
# every signal pin of the macro lies on one long edge on M4
set master [[ord::get_db] findMaster $macros_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set pin_x {}
set pin_y {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_x [ord::dbu_to_microns [$box xMin]]
      lappend pin_y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set pin_layer [[$box getTechLayer] getName]
    }
  }
}
set pin_x [lsort -real -unique $pin_x]
if { [llength $pin_x] != 1 || [lindex $pin_x 0] != 0.0 } {
  error "$macros_master pins are not all on its west edge"
}
set pin_offset [lindex [lsort -real $pin_y] 0]

# track grids
proc grid_of {layer_name direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if { $direction == "x" } {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [ord::dbu_to_microns [lindex $lines 0]] \
    [ord::dbu_to_microns [expr { [lindex $lines 1] - [lindex $lines 0] }]]]
}
set pin_grid [grid_of $pin_layer y]
set column_grid [grid_of M5 x]

proc snap {value grid rounding} {
  lassign $grid origin pitch
  set steps [expr { ($value - $origin) / $pitch }]
  if { $rounding == "ceil" } {
    set steps [expr { ceil($steps - 1e-6) }]
  } else {
    set steps [expr { floor($steps + 1e-6) }]
  }
  return [expr { $origin + $pitch * $steps }]
}

# macro y nearest a bound, up (ceil) or down (floor), that puts the pins on
# their tracks; flipped macros have the pins at the other end
proc macro_y {bound flipped rounding} {
  if { $flipped } {
    set offset [expr { $::macro_height - $::pin_offset }]
  } else {
    set offset $::pin_offset
  }
  return [expr { [snap [expr { $bound + $offset }] $::pin_grid $rounding] - $offset }]
}

# columns
# six mirrored pairs a row, pin edges facing the channel inside the pair and
# backs facing the next pair across a gap that the halos close
set pairs [expr { $macros_per_row / 2 }]
set row_start [expr { $core_x0 + $floorplan_west_column }]
set back_gap 0.2
set column_pitch [lindex $column_grid 1]
set row_space [expr { $core_x1 - $row_start - $macros_per_row * ($macro_width + $column_pitch) - ($pairs - 1) * $back_gap }]
set channel [expr { $row_space / $pairs }]
set channel [expr { 0.048 * floor($channel / 0.048) }]
if { $channel < 2 * ($macros_halo + $macros_port_register_depth) } {
  error [format "macro channel of %.2f um is too narrow for the port registers" $channel]
}
set column_x {}
set x $row_start
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left [snap $x $column_grid ceil]
  set right [snap [expr { $left + $macro_width + $channel }] $column_grid ceil]
  lappend column_x $left $right
  set x [expr { $right + $macro_width + $back_gap }]
}
set row_end [expr { [lindex $column_x end] + $macro_width }]
if { $row_end > $core_x1 } {
  error [format "macro row ends at %.3f um, beyond the core edge at %.3f um" $row_end $core_x1]
}

# rows
# the south row sits on the south core edge, the north row below the strip of
# north port registers; the north row is flipped so that both rows have their
# clock pins toward the logic band between them
set south_y [macro_y $core_y0 0 ceil]
set north_y [macro_y [expr { $core_y1 - $macros_north_strip - $macro_height }] 1 floor]

proc place_row {row y flipped} {
  set index 0
  foreach inst $row {
    set x [lindex $::column_x $index]
    # the west macro of a pair is mirrored so that its pins face east
    if { $index % 2 == 0 } {
      set orientation [expr { $flipped ? "R180" : "MY" }]
    } else {
      set orientation [expr { $flipped ? "MX" : "R0" }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr index
  }
}
place_row $north_row $north_y 1
place_row $south_row $south_y 0

puts [format "macros: channel %.3f um, row from %.3f to %.3f um, south row at %.3f um, north row at %.3f um" \
  $channel $row_start $row_end $south_y $north_y]

# soft blockages
# logic other than the port registers stays out of the middle of each channel
set depth [expr { $macros_halo + $macros_port_register_depth }]
foreach y [list $south_y $north_y] {
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set channel_x0 [expr { [lindex $column_x [expr { 2 * $pair }]] + $macro_width }]
    set channel_x1 [lindex $column_x [expr { 2 * $pair + 1 }]]
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu [expr { $channel_x0 + $depth }]] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu [expr { $channel_x1 - $depth }]] [ord::microns_to_dbu [expr { $y + $macro_height }]]]
    $blockage setSoft
  }
}

# taps
# the rows are cut around each macro and its halo first; rows in the channels
# are shorter than the kit's tap distance and must keep their taps
tapcell \
  -distance 25 \
  -tapcell_master $tech_tap_cell \
  -endcap_master $tech_tap_cell \
  -halo_width_x $macros_halo \
  -halo_width_y $macros_halo \
  -row_min_width 1.0

save_stage $::env(BUILD)/2_3_macros.odb
