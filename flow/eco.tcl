source flow/corners.tcl

load_corners $::env(BUILD)/5_2_droute.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
# the layer values fitted to this block's extraction replace the kit's for
# wires (doc/plan.rst, Wire estimates); vias and M8, M9 keep the kit's
source flow/layer_rc.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# extracted wires
# the estimate is made first so that nets changed by the repair are estimated,
# while every other net keeps the parasitics that the detailed route stage
# extracted from this database
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/5_2_droute.spef
}

# constraints
# the port budgets count from the register clock pin nearest the mean arrival,
# which is chosen when the constraints are read, so they are read on the
# extracted wires; read before any wire, the pin was 24 ps early on the
# estimated wires of run 18's global route database
read_flow_constraints
report_stage eco_before_repair

set eco_setup_margin 0
set eco_hold_margin 5
set eco_slew_margin 10
set setup_met [expr { [sta::worst_slack -max -corner slow] >= $eco_setup_margin }]
set hold_met [expr { [sta::worst_slack -min -corner fast] >= $eco_hold_margin }]
set slew_met [expr { [sta::max_slew_violation_count] == 0 }]
if { $setup_met && $hold_met && $slew_met } {
  puts "eco: timing met on the routed database, nothing to repair"
} else {
  # cells and nets before the round
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # repair on extracted wires
  # the detailed route can leave a long net over the slew limit where the
  # estimate kept it within (a 104 um scan hop at 331.9 ps against 320 ps on
  # run 17's extraction), so slew is repaired first, with the global route
  # stage's 10% in hand
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin

  # buffering needs a tree of global routes for each net, which the routed
  # database no longer matches (RSZ-0074 on run 13), so setup is repaired by
  # sizing, threshold swaps and pin swaps alone
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $eco_hold_margin

  # legal placement
  # the cells that the repair left alone are locked, so that only new and
  # resized cells move and the rest of the block keeps the placement that was
  # timed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
         && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # detailed route
  # the global router routes the nets whose pins changed or moved, and every
  # signal and clock net is then routed again from its guides, as the
  # detailed route stage routed it. On run 13's database, rerouting only the
  # changed nets and keeping every other wire stopped once at a pin without
  # an access point (DRT-1231) and then stayed at about 600 markers for 28
  # passes, shorts against the kept wires that the router would not move.
  global_route -end_incremental -congestion_report_file $::env(BUILD)/5_3_eco_congestion.rpt
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      incr added
    } elseif { [lindex [dict get $cells_before $name] 0] != [[$inst getMaster] getName] } {
      incr resized
    }
  }
  puts "eco: $added cells added, $resized resized, $rerouted nets routed again"
  detailed_route \
    -output_drc $::env(BUILD)/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  global_connect

  set violations 0
  set markers [$block findMarkerCategory DRC]
  if { $markers != "NULL" } {
    set violations [$markers getMarkerCount]
  }
  puts "eco: $violations violations"
}

# the database is saved ahead of extraction, which drops the router's patches
save_stage $::env(BUILD)/5_3_eco.odb

read_extraction $::env(BUILD)/5_3_eco.spef
report_stage eco
