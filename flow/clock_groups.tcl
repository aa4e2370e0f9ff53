# clock groups
# every register gets one cell between the tap tree and its clock pin: a clock
# gate, or a buffer for the registers that no gate drives. The tree builder
# gave each gate a subtree of BUFx16f levels and delayed every other branch to
# the deepest one (10.6 mW of clock power in run 25, 9.9 of it in BUFx16f), so
# each gate's registers are split by bisection into groups of at most 16
# within 16 um, and every group gets a gate on the same enable, placed in its
# middle. The split is made once the registers are placed and before the scan
# chains are stitched, so that chains take each group whole and the placement
# stage times the enables of the copies.
set gate_group_sinks 16
set gate_group_span [ord::microns_to_dbu 16]
set gate_small_group 6
set gate_master [[ord::get_db] findMaster $tech_clock_gate]

source flow/clock_cells.tcl

set block [ord::get_db_block]
set gate_copies 0
set split_gates 0
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
foreach gate $gates {
  if { [drives_macro $gate] } {
    $gate swapMaster $gate_master
    continue
  }
  set groups [sink_groups [clock_loads $gate]]
  if { [llength $groups] > 1 } {
    incr split_gates
  }

  # the gate keeps the group nearest to it
  set gate_box [$gate getBBox]
  set nearest_distance -1
  foreach group $groups {
    lassign [group_middle $group] x y
    set distance [expr { abs($x - [$gate_box xMin]) + abs($y - [$gate_box yMin]) }]
    if { $nearest_distance < 0 || $distance < $nearest_distance } {
      set nearest $group
      set nearest_distance $distance
    }
  }
  foreach group $groups {
    if { $group == $nearest } {
      set driver $gate
    } else {
      incr gate_copies
      set driver [clock_driver_copy $gate clock_gate_copy_$gate_copies]
      foreach sink $group {
        $sink disconnect
        $sink connect [[$driver getFirstOutput] getNet]
      }
    }
    place_at $driver [group_middle $group]
    if { [llength $group] > $gate_small_group } {
      $driver swapMaster $gate_master
    }
  }
}
puts "clock groups: [llength $gates] clock gates, $split_gates split, $gate_copies copies added"

# ungated register groups
# the registers that no gate drives are split into the same groups, each
# behind one buffer of about a gate's delay
set group_master [[ord::get_db] findMaster [lindex $tech_clock_buffers 0]]
set register_groups 0
foreach port {clk hclk} {
  set port_net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend registers $iterm
    }
  }
  foreach group [sink_groups $registers] {
    incr register_groups
    set buffer [odb::dbInst_create $block $group_master clock_group_$register_groups]
    set group_net [odb::dbNet_create $block clock_group_${register_groups}_clock]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      $sink disconnect
      $sink connect $group_net
    }
    place_at $buffer [group_middle $group]
  }
}
global_connect
puts "clock groups: $register_groups ungated register groups behind a buffer each"
