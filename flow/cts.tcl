source flow/corners.tcl
source flow/clock_cells.tcl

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
source flow/wire_estimate.tcl
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

# clock wires
# the platform estimates clock wires at 51 ohm/um, three times what the tree's
# own layers give; the tree takes the clock nets' own values on M4 and M5,
# which carry 27% of the clock wire in the global route of trial 29r and
# nearly all that is not a leaf's M2 and M3 (flow/wire_estimate.tcl)
set clock_layers {M4 M5}
set_clock_wire_values $clock_layers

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
  lappend taps [list $x0 $x1 $tap_net]
}

# every clock gate and group buffer on clk moves to the tap of its strip
# the macro gates join the tap's output once its tree is built, so that a
# macro is clocked ahead of the registers around it and its 50 ps hold time
# is met without hold buffers. Hung on the tap's tree they stood 200 ps after
# the registers at SS (trial 25i). Behind a buffer of their own on the tap net,
# the tree builder took that buffer as a sink, and the macros stood 69 ps
# after the launching registers at FF, with about 1,300 hold buffers on their
# inputs (run 27).
set macro_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  foreach tap $taps {
    lassign $tap x0 x1 tap_net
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
    lappend macro_gates [list $iterm [[$tap_net getFirstOutput] getInst]]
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

foreach entry $macro_gates {
  lassign $entry iterm tap
  $iterm connect [[$tap findITerm Y] getNet]
}
puts "cts: [llength $macro_gates] macro clock gates on the tap outputs"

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

# register clock pin slew
# sign-off holds register clock pins to 60 ps at TT, and the placement stage
# sizes the clock groups from their register count alone (63 pins over in run
# 27). Each round measures the pins at TT on this stage's estimated wires
# (flow/clock_slew.tcl, in a session of its own, since this one holds the slow
# and fast libraries), and every gate or group buffer with a pin over the
# target takes the next size, or splits its group in two at the largest size.
# Extraction read up to 10.2 ps above this estimate on run 27's pins, so the
# target is 50 ps.
set clock_slew_target 50.0
set clock_slew_rounds 4
set clock_gate_copies 0
set clock_group_buffers 0
foreach inst [$block getInsts] {
  if { [regexp {^clock_gate_copy_([0-9]+)$} [$inst getName] -> number] } {
    set clock_gate_copies [expr { max($clock_gate_copies, $number) }]
  }
  if { [regexp {^clock_group_([0-9]+)$} [$inst getName] -> number] } {
    set clock_group_buffers [expr { max($clock_group_buffers, $number) }]
  }
}
set sizing_db $::env(BUILD)/4_cts_sizing.odb
set sizing_pins $::env(BUILD)/4_cts_sizing_pins.txt
for {set round 1} {1} {incr round} {
  estimate_parasitics -placement -spef_file $::env(BUILD)/4_cts_sizing.spef
  write_db $sizing_db
  set ::env(CLOCK_SLEW_DB) $sizing_db
  set ::env(CLOCK_SLEW_SPEF) $::env(BUILD)/4_cts_sizing_slow.spef
  set ::env(CLOCK_SLEW_PINS) $sizing_pins
  file delete $sizing_pins
  catch { exec openroad -no_init -no_splash -exit -threads 1 flow/clock_slew.tcl >@ stdout 2>@ stderr }
  if { ![file exists $sizing_pins] } {
    error "cts: the clock slew measurement wrote no pins"
  }
  set stream [open $sizing_pins]
  set drivers [dict create]
  set worst 0.0
  while { [gets $stream line] >= 0 } {
    lassign [split $line " "] slew pin driver
    set worst [expr { max($worst, $slew) }]
    if { $slew > $clock_slew_target } {
      dict set drivers $driver 1
    }
  }
  close $stream
  puts [format "cts: clock slew round %d, worst %.1f ps at TT, %d drivers over %.0f ps" \
    $round $worst [dict size $drivers] $clock_slew_target]
  if { [dict size $drivers] == 0 } {
    break
  }
  if { $round > $clock_slew_rounds } {
    error "cts: [dict size $drivers] clock drivers still over $clock_slew_target ps at TT after $clock_slew_rounds rounds"
  }
  foreach name [dict keys $drivers] {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set sizes $tech_clock_gate_sizes
    } else {
      set sizes [lrange $tech_clock_buffers 0 end-1]
    }
    set size [lsearch -exact $sizes $master]
    if { $size >= 0 && $size < [llength $sizes] - 1 } {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $size + 1 }]]]
      puts "cts: $name from $master to [lindex $sizes [expr { $size + 1 }]]"
      continue
    }
    set loads [clock_loads $driver]
    if { [llength $loads] < 2 } {
      error "cts: $name ($master) drives one register over $clock_slew_target ps at TT"
    }
    lassign [bisect $loads] first second
    if { [string match ICG* $master] } {
      set copy [clock_driver_copy $driver clock_gate_copy_[incr clock_gate_copies]]
    } else {
      set copy [clock_driver_copy $driver clock_group_[incr clock_group_buffers]]
    }
    foreach sink $second {
      $sink disconnect
      $sink connect [[$copy getFirstOutput] getNet]
    }
    place_at $driver [group_middle $first]
    place_at $copy [group_middle $second]
    puts "cts: $name split, [llength $second] of [llength $loads] registers to [$copy getName]"
  }
  global_connect
  detailed_placement
}
file delete $sizing_db $::env(BUILD)/4_cts_sizing_slow.spef $::env(BUILD)/4_cts_sizing_fast.spef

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
set cts_setup_margin 115
set cts_hold_margin 10
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_hold $cts_hold_margin 75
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
