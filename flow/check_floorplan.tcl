source flow/load.tcl
source flow/interface.tcl

set placed_database $::env(PLACED_DB)
set floorplan_database $::env(FLOORPLAN_DB)
set interface $::env(INTERFACE)
set limits_file signoff/vrt.limits.toml

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# targets of the specification
set target_utilisation 52.0
set utilisation_tolerance 2.0
set target_aspect 2.0
set target_chains 16

# limits file
set file [open $limits_file]
set limits [read $file]
close $file
if { ![regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> top_layer]
     || ![regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer] } {
  error "$limits_file gives no top_layer or top_supply_layer"
}

# flow settings
if { abs($floorplan_utilisation * 100 - $target_utilisation) > 1e-6 } {
  fail "settings: utilisation [expr { $floorplan_utilisation * 100 }] %, $target_utilisation % wanted"
} else {
  pass "settings: utilisation $target_utilisation %"
}
if { $floorplan_aspect != $target_aspect } {
  fail "settings: aspect $floorplan_aspect, $target_aspect wanted"
}
if { $scan_chains != $target_chains } {
  fail "settings: $scan_chains scan chains, $target_chains wanted"
}
if { [lindex $tech_route_layers end] != $top_layer || [lindex $tech_signal_layers end] != $top_layer } {
  fail "settings: signals routed up to [lindex $tech_route_layers end], $top_layer wanted"
} elseif { [lindex $tech_power_layers end] != $top_supply_layer } {
  fail "settings: supply straps up to [lindex $tech_power_layers end], $top_supply_layer wanted"
} else {
  pass "settings: signals on [lindex $tech_signal_layers 0] to $top_layer, straps on $tech_power_layers"
}

read_db $placed_database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilisation at the floorplan
# cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilisation [expr { 100 * $used / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]]) }]
if { abs($utilisation - $target_utilisation) > $utilisation_tolerance } {
  fail [format "utilisation: %.1f %% at the floorplan, %.0f +- %.0f %% wanted" $utilisation $target_utilisation $utilisation_tolerance]
} else {
  pass [format "utilisation: %.1f %% at the floorplan" $utilisation]
}
odb::dbDatabase_destroy $floorplan_db

# outline
set aspect [expr { double([$core dx]) / [$core dy] }]
if { abs($aspect - $target_aspect) > 0.01 } {
  fail [format "outline: core %.2f x %.2f um, aspect %.3f, %.1f wanted with the long edge north" \
    [um [$core dx]] [um [$core dy]] $aspect $target_aspect]
} else {
  pass [format "outline: core %.2f x %.2f um, long edge north" [um [$core dx]] [um [$core dy]]]
}

# macros
set macros [macro_instances]
if { [llength $macros] != 2 * $macros_per_row } {
  fail "macros: [llength $macros] placed, [expr { 2 * $macros_per_row }] wanted"
}
set grid [$tech getManufacturingGrid]
set halo [ord::microns_to_dbu $macros_halo]
set west_limit [expr { [$core xMin] + [ord::microns_to_dbu $floorplan_west_column] }]
set macro_failures 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macros: $name is [$inst getPlacementStatus]"
    incr macro_failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macros: $name lies outside the core"
    incr macro_failures
  }
  if { [$box xMin] < $west_limit } {
    fail "macros: $name is inside the west column of $floorplan_west_column um"
    incr macro_failures
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macros: $name is off the manufacturing grid"
    incr macro_failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros: $name overlaps [$other getName]"
      incr macro_failures
    }
  }
}
if { $macro_failures == 0 } {
  pass "macros: [llength $macros] inside the core, clear of the west column, on grid, apart"
}

# keep-outs
# no standard cell within the halo of a macro. Global placement leaves the
# cells off the rows, and detailed placement puts them on rows only, so at
# that stage the rows are held clear of the halos instead.
if { [file rootname [file tail $placed_database]] == "3_2_gplace" } {
  set objects [$block getRows]
  set kind rows
} else {
  set objects {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] != "NONE" } {
      lappend objects $inst
    }
  }
  set kind cells
}
set intruders 0
foreach object $objects {
  set box [$object getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if { [$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
         && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo } {
      if { $intruders < 5 } {
        puts "  [$object getName] inside the halo of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if { $intruders > 0 } {
  fail "keep-outs: $intruders $kind inside the $macros_halo um macro halos"
} else {
  pass "keep-outs: no $kind inside the $macros_halo um macro halos"
}

# macro orientation
# the pins lie on the master's west edge; each pin edge must face the pin
# edge of the next macro of its row across a channel
proc pin_side {inst} {
  if { [$inst getOrient] in {R0 MX} } {
    return west
  }
  if { [$inst getOrient] in {MY R180} } {
    return east
  }
  return other
}
set facing_failures 0
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set neighbour ""
  set distance ""
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box yMin] != [$box yMin] } {
      continue
    }
    if { $side == "west" } {
      set gap [expr { [$box xMin] - [$other_box xMax] }]
    } else {
      set gap [expr { [$other_box xMin] - [$box xMax] }]
    }
    if { $gap >= 0 && ($distance == "" || $gap < $distance) } {
      set neighbour $other
      set distance $gap
    }
  }
  set opposite [expr { $side == "west" ? "east" : "west" }]
  if { $side == "other" || $neighbour == "" || [pin_side $neighbour] != $opposite || $distance <= 2 * $halo } {
    fail "orientation: the pins of [$inst getName] ([$inst getOrient]) face no channel with the pins of another macro"
    incr facing_failures
  }
}
if { $facing_failures == 0 } {
  pass "orientation: every macro's pin edge faces its pair across a channel"
}

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin == "" || [$bpin getPlacementStatus] == "NONE" } {
    return {}
  }
  return [lindex [$bpin getBoxes] 0]
}
set north_pins [port_table_pins [read_port_table $interface $pins_north_table]]
set west_pins [port_table_pins [read_port_table $interface $pins_west_table]]
set pin_failures 0
set last_x ""
foreach pin $north_pins {
  set box [pin_box $pin]
  if { $box == "" } {
    fail "pins: $pin is not placed"
    incr pin_failures
    continue
  }
  set layer [[$box getTechLayer] getName]
  if { [$box yMax] != [$die yMax] || $layer != $tech_pin_layer_horizontal_edge } {
    fail "pins: $pin is not on the north edge on $tech_pin_layer_horizontal_edge"
    incr pin_failures
  }
  if { $last_x != "" && [$box xMin] <= $last_x } {
    fail "pins: north pin order breaks at $pin"
    incr pin_failures
  }
  set last_x [$box xMin]
}
foreach pin $west_pins {
  set box [pin_box $pin]
  if { $box == "" } {
    fail "pins: $pin is not placed"
    incr pin_failures
    continue
  }
  if { [$box xMin] != [$die xMin] || [[$box getTechLayer] getName] != $tech_pin_layer_vertical_edge } {
    fail "pins: $pin is not on the west edge on $tech_pin_layer_vertical_edge"
    incr pin_failures
  }
}
set listed [concat $north_pins $west_pins]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed } {
    fail "pins: [$bterm getName] is in neither interface table"
    incr pin_failures
  }
}
if { $pin_failures == 0 } {
  pass "pins: [llength $north_pins] north in the interface order, [llength $west_pins] west"
}

# routing layers
set allowed [concat $tech_signal_layers]
set high_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { [[$shape getTechLayer] getName] ni $allowed } {
      incr high_wires
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getName] ni $allowed } {
        incr high_wires
      }
    }
  }
}
if { $high_wires > 0 } {
  fail "routing layers: $high_wires signal shapes above $top_layer"
} else {
  pass "routing layers: signal pins and wires on $tech_signal_layers"
}

# scan chains
# a chain runs from scan_in through the scan inputs of its flops, lockup
# latches and any buffers to scan_out; unstitched chains are not judged
# the next scan input or lockup latch after a net, or "end" at scan_out.
# Repair may put the scan input behind buffers that also drive functional
# loads, so every buffer branch is searched, nearest first, up to 32 buffers
# deep, since repair can string several buffers ahead of a scan output.
proc chain_next {net end_net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if { $net == $end_net } {
        return end
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$iterm isInputSignal] && [string match {DLL*} [$master getName]] } {
          return $iterm
        }
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]] } {
          set output [[$iterm getInst] getFirstOutput]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if { $input == "NULL" || $output == "NULL" } {
    fail "chains: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    continue
  }
  set net [$input getNet]
  set flops 0
  set steps 0
  set ends 0
  while { $net != "NULL" && $steps < 100000 } {
    set iterm [chain_next $net [$output getNet]]
    if { $iterm == "end" } {
      set ends 1
      break
    }
    if { $iterm == "" } {
      break
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] && ![string match {DLL*} [[$inst getMaster] getName]] } {
      incr flops
    }
    set net "NULL"
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
        set net [$pin getNet]
      }
    }
    incr steps
  }
  if { $flops > 0 } {
    incr stitched
  }
  if { $flops > 0 && !$ends } {
    fail "chains: chain $chain breaks after $flops flops"
  }
  lappend lengths $flops
}
if { $stitched == 0 } {
  puts "note chains: not stitched, not judged"
} elseif { $stitched != $target_chains } {
  fail "chains: $stitched of $target_chains stitched"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest - $shortest > 1 } {
    fail "chains: from $shortest to $longest flops, within one flop wanted"
  } else {
    pass "chains: $target_chains of $shortest to $longest flops"
  }
}

if { $failures > 0 } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
