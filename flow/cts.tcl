source flow/corners.tcl

load_corners $::env(BUILD)/3_place.odb
set block [ord::get_db_block]

# mirroring
# optimize_mirroring breaks ties in an order that is not repeatable once a
# session has run other steps: two runs of this stage from one database, after
# identical repairs and legalisation, mirrored 10 cells differently. Run first
# in a session, it gave one result every time, so each stage mirrors the
# previous stage's cells before anything else.
optimize_mirroring
set tech [[ord::get_db] getTech]
read_sdc $::env(SYNTH_SDC)
source $platform_dir/setRC.tcl
# the layer values fitted to this block's extraction replace the kit's for
# wires (doc/plan.rst, Wire estimates); vias and M8, M9 keep the kit's
source flow/layer_rc.tcl
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

# clock wires
# the platform estimates clock wires at 51 ohm/um, three times what the tree's
# own layers give
set clock_layers {M5 M6}
set_wire_rc -clock -layers $clock_layers

# logic band between the macro rows
set core [$block getCoreArea]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if { [$box yMax] < $core_middle } {
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  } else {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
}
set trunk_y [expr { ($band_bottom + $band_top) / 2 }]
puts [format "cts: logic band from %.2f to %.2f um, trunk at %.2f um" \
  [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top] [ord::dbu_to_microns $trunk_y]]

# clock gate copies
# the tree builder gives each clock gate a subtree of two or more BUFx16f
# levels and then delays every other branch to the deepest one. The two apron
# gates drive 800 registers over 100 by 86 um and set the latency of the
# whole clock (551 ps at most at SS in run 25, 200 ps of it below the gate),
# and 2,158 BUFx16f took 9.9 mW of run 25's 10.6 mW clock power. So each
# gate's registers are split by bisection into groups of at most 16 within
# 16 um, every group but the one nearest the gate gets a copy of the gate on
# the same enable, placed in its middle, and each gate drives its group
# without a subtree. A gate of more than 6 registers becomes the x4 cell,
# whose output slew into 16 registers is about 40 ps at TT.
set gate_group_sinks 16
set gate_group_span [ord::microns_to_dbu 16]
set gate_small_group 6
set gate_master [[ord::get_db] findMaster $tech_clock_gate]

proc sink_middle {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc sink_groups {sinks} {
  set points [lmap sink $sinks { concat [list $sink] [sink_middle $sink] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $::gate_group_sinks && max($dx, $dy) <= $::gate_group_span } {
    return [list $sinks]
  }
  set points [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $points]
  set half [expr { [llength $points] / 2 }]
  set first [lmap point [lrange $points 0 [expr { $half - 1 }]] { lindex $point 0 }]
  set second [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [sink_groups $first] [sink_groups $second]]
}

set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set sinks {}
  set macro_gate 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set macro_gate 1
      }
    }
  }
  if { $macro_gate || [llength $sinks] < 2 } {
    continue
  }
  set groups [sink_groups $sinks]
  if { [llength $groups] == 1 } {
    continue
  }
  incr split_gates

  # the gate keeps the group nearest to it
  set gate_box [$gate getBBox]
  set middles {}
  set nearest 0
  set nearest_distance -1
  foreach group $groups {
    set xs {}
    set ys {}
    foreach sink $group {
      lassign [sink_middle $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    set distance [expr { abs($x - [$gate_box xMin]) + abs($y - [$gate_box yMin]) }]
    if { $nearest_distance < 0 || $distance < $nearest_distance } {
      set nearest [llength $middles]
      set nearest_distance $distance
    }
    lappend middles [list $x $y]
  }

  foreach group $groups middle $middles {
    if { $middle == [lindex $middles $nearest] } {
      continue
    }
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$gate_copies]
    foreach pin {CLK ENA SE} {
      set pin_net [[$gate findITerm $pin] getNet]
      if { $pin_net != "NULL" } {
        [$copy findITerm $pin] connect $pin_net
      }
    }
    set copy_net [odb::dbNet_create $block clock_gate_copy_${gate_copies}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation {*}$middle
    $copy setPlacementStatus PLACED
  }
}

# gate sizes
set direct_gates 0
set upsized_gates 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks 0
  set macro_gate 0
  foreach iterm [$gate_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set macro_gate 1
      }
    }
  }
  if { $macro_gate } {
    $gate swapMaster $gate_master
    continue
  }
  incr direct_gates
  if { $sinks > $gate_small_group } {
    $gate swapMaster $gate_master
    incr upsized_gates
  }
}
global_connect
detailed_placement
puts "cts: $split_gates clock gates split, $gate_copies copies added, $upsized_gates gates upsized, $direct_gates gates drive their registers directly"

# macro clock gates
# each SRAM's clock gate drives the macro's clock pin alone. Placed by the
# logic around it, some stood 20 to 36 um from the pin, and the gate's output
# slew reached 391 ps against its 320 ps limit (runs/10), so each gate moves
# beside its macro's clock pin, outside the halo, and is legalised there.
set halo [ord::microns_to_dbu $macros_halo]
set moved_gates 0
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  foreach iterm [[$pin getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set gate [$iterm getInst]
    set master [$gate getMaster]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
      set x [expr { [$macro_box xMin] - $halo - [$master getWidth] }]
    } else {
      set x [expr { [$macro_box xMax] + $halo }]
    }
    $gate setLocation $x [expr { $pin_y - [$master getHeight] / 2 }]
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
}
detailed_placement
puts "cts: $moved_gates macro clock gates moved beside their clock pins"

# ungated register groups
# a gate drives its registers without a buffer between, so the registers that
# no gate drives are split into the same groups, each behind one buffer of
# about a gate's delay. Every branch then has one cell between the tap tree
# and the registers.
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
    set xs {}
    set ys {}
    foreach sink $group {
      lassign [sink_middle $sink] x y
      lappend xs $x
      lappend ys $y
      $sink disconnect
      $sink connect $group_net
    }
    $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "cts: $register_groups ungated register groups behind a buffer each"

# trunk
# the clock enters on the west edge, where a root buffer drives the trunk
# along the middle of the band to the cluster taps. Each tap sits in the middle
# of an equal strip of the core. The tree builder buffers the trunk as one net,
# so that every tap is reached through the same number of buffers.
set trunk_master [[ord::get_db] findMaster $tech_clock_root_buffer]
set clock_taps 8

proc trunk_buffer {name input_net x} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr { $x - [$::trunk_master getWidth] / 2 }] $::trunk_y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set trunk_net [trunk_buffer clock_root $clock_net [expr { [$core xMin] + [$trunk_master getWidth] }]]
set strip [expr { [$core dx] / $clock_taps }]
set taps {}
for {set tap 0} {$tap < $clock_taps} {incr tap} {
  set x0 [expr { [$core xMin] + $tap * $strip }]
  set x1 [expr { $x0 + $strip }]
  set tap_net [trunk_buffer clock_tap_$tap $trunk_net [expr { $x0 + $strip / 2 }]]
  set macro_net [trunk_buffer clock_macro_tap_$tap $tap_net [expr { $x0 + $strip / 2 + 2 * [$trunk_master getWidth] }]]
  lappend taps [list $x0 $x1 $tap_net $macro_net]
}

# every clock gate and group buffer on clk moves to the tap of its strip
# the macro gates take a buffer of their own below the tap, with no tree
# under it, so that a macro is clocked a little ahead of the registers
# around it: on the tap's tree they stood 200 ps later than the registers at
# SS, and the gate drives the macro's 25 fF clock pin
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  foreach tap $taps {
    lassign $tap x0 x1 tap_net macro_net
    if { $x < $x1 || $tap == [lindex $taps end] } {
      break
    }
  }
  set macro_gate 0
  if { [string match ICG* [[$inst getMaster] getName]] } {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [[[$load getInst] getMaster] isBlock] } {
        set macro_gate 1
      }
    }
  }
  $iterm disconnect
  if { $macro_gate } {
    $iterm connect $macro_net
  } else {
    $iterm connect $tap_net
  }
}
foreach tap $taps {
  lassign $tap x0 x1 tap_net
  puts [format "cts: tap %s from %.1f to %.1f um, %d sinks" [$tap_net getName] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [llength [$tap_net getITerms]]]
}
global_connect

# trunk wires
# double spacing on the trunk's layers at the layers' own width. Double width
# gave widths that the deck allows on no layer from M4 to M7 (M*.W.3) and
# jogs that break M5's rectangle rule (runs/10).
set ndr_width {}
set ndr_spacing {}
foreach layer_name [lrange $tech_signal_layers 3 end] {
  set layer [$tech findLayer $layer_name]
  lappend ndr_width $layer_name [ord::dbu_to_microns [$layer getWidth]]
  lappend ndr_spacing $layer_name [expr { 2 * [ord::dbu_to_microns [$layer getSpacing]] }]
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing

# tree below the taps
# the tree builder buffers the trunk and builds a tree below each tap and
# below hclk, and nothing below a gate or a group buffer, so that every
# register sits one cell below a leaf of those trees
set tree_nets [list [$trunk_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach tap $taps {
  lappend tree_nets [[lindex $tap 2] getName]
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $tech_clock_buffers \
  -root_buf $tech_clock_root_buffer \
  -sink_clustering_enable \
  -obstruction_aware \
  -apply_ndr none \
  -repair_clock_nets

# the trunk is every net from the port down to the tap inputs
set trunk_nets [list $clock_net]
for {set index 0} {$index < [llength $trunk_nets]} {incr index} {
  foreach iterm [[lindex $trunk_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![string match clock_tap_* [$inst getName]]
         && [string match BUF* [[$inst getMaster] getName]] } {
      lappend trunk_nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets"

# leaf buffers
# the tree builder leaves some leaf buffers in the macro channels, up to 80 um
# from a compact group of registers, and those leaf nets broke the clock pin
# slew limit at TT once routed (runs/12). Each buffer whose loads are all
# register or gate clock pins moves to the middle of those loads, with the
# dummy loads that the builder hung on it for balance.
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  if { [lsearch -exact $tech_clock_buffers [[$buffer getMaster] getName]] < 0
       || [string match clock_* [$buffer getName]] } {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match clkload* [$inst getName]] } {
      lappend dummies $inst
      continue
    }
    if { ![$iterm isClocked] || [[$inst getMaster] isBlock] } {
      set xs {}
      break
    }
    set box [$inst getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set master [$buffer getMaster]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation [expr { $x - [[$dummy getMaster] getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $dummy setPlacementStatus PLACED
  }
  incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to the middle of their loads"

# clock-tree legalisation
detailed_placement

# timing after the tree
# the constraints are read again with the tree built and its wires estimated,
# so that the port budgets count from the register nearest the mean clock
# arrival. That register is picked when the constraints are read, and picked
# before any wire it was 24 ps early on run 18's global route (runs/14).
estimate_parasitics -placement
read_flow_constraints
source flow/port_skew.tcl
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_latency_spread clk slow
report_latency_spread clk fast
report_latency_segments
report_stage cts_before_repair
source flow/endpoints.tcl
write_endpoint_slacks $::env(BUILD)/4_cts_before_repair_endpoints.txt 0 flow

# repair at both corners, setup to the stage margin of doc/plan.rst, Stage margins
set cts_setup_margin 65
set cts_hold_margin 10
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_hold $cts_hold_margin $cts_setup_margin
# the tree and repair cells are mirrored at the start of the global route
# stage (flow/groute.tcl)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

save_stage $::env(BUILD)/4_cts.odb

source flow/endpoints.tcl
write_endpoint_slacks $::env(BUILD)/4_cts_endpoints.txt 0

# wires of the estimate, for the clock pin slew at TT (flow/clock_slew.tcl)
estimate_parasitics -placement -spef_file $::env(BUILD)/4_cts_estimate.spef
