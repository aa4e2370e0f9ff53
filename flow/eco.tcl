source flow/corners.tcl

# one round a session
# a round checks the database before it on that database's extraction and,
# where anything misses, repairs, routes, saves and extracts the result for the
# next round to check. Extraction breaks the wires of the database in memory
# for the router (886,311 markers and connectivity breaks on kept wires when
# one session extracted run 20's ECO database and then routed it), so a round
# extracts only after its save.
set round $::env(ECO_ROUND)
set eco_rounds 4
if { $round == 1 } {
  set input $::env(BUILD)/5_2_droute.odb
} else {
  set input $::env(BUILD)/5_3_eco_round[expr { $round - 1 }].odb
}
load_corners $input
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
# the layer values fitted to this block's extraction replace the kit's for
# wires (doc/plan.rst, Wire estimates); vias and M8, M9 keep the kit's
source flow/layer_rc.tcl
source flow/wire_estimate.tcl
set_clock_wire_values {M4 M5}
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

# extracted wires
# the estimate comes first so that nets changed by the repair are estimated,
# while every other net keeps its extracted parasitics
estimate_parasitics -placement
if { $round == 1 } {
  set spef $::env(BUILD)/5_2_droute.spef
} else {
  set spef [file rootname $input].spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# constraints
# the port budgets count from the register clock pin nearest the mean arrival,
# which is chosen when the constraints are read, so they are read on the
# extracted wires; read before any wire, the pin was 24 ps early on the
# estimated wires of run 18's global route database
read_flow_constraints
report_stage eco_round${round}_input

# check of the input
# setup and hold at both corners against zero, and slew and capacitance
# against the library limits. Neither the kit's Liberty nor the constraints set
# a fanout limit, and the fanout count stops the session with signal 11 when
# none is set, so fanout is left to sign-off.
set misses {}
set figures {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  lappend figures [format "setup %.1f ps and hold %.1f ps at %s" $setup $hold $corner]
  if { $setup < 0 } {
    lappend misses [format "setup %.1f ps at %s" $setup $corner]
  }
  if { $hold < 0 } {
    lappend misses [format "hold %.1f ps at %s" $hold $corner]
  }
}
set markers [$block findMarkerCategory DRC]
set marker_count [expr { $markers == "NULL" ? 0 : [$markers getMarkerCount] }]
foreach {check count} [list \
  "slew violations" [sta::max_slew_violation_count] \
  "capacitance violations" [sta::max_capacitance_violation_count] \
  "router markers" $marker_count] {
  lappend figures "$count $check"
  if { $count > 0 } {
    lappend misses "$count $check"
  }
}
# a round whose incremental route failed leaves a note. The next round routes
# again the nets of the cells whose pins had no access point, and after a
# second failure every net.
set route_mode incremental
set route_note [file rootname $input].failed
if { [file exists $route_note] } {
  set note [open $route_note]
  lappend misses "incremental route of the round before: [string trim [read $note]]"
  close $note
  set route_mode full
  set pin_list [file rootname $input].pins
  if { [file exists $pin_list] && ![file exists [file rootname $input].reopened] } {
    set route_mode reopen
  }
}
puts "eco: round $round: input has [join $figures {, }]"

# the input is the result
# threshold swaps keep every wire, so the extraction still holds for it
if { $misses == {} } {
  puts "eco: round $round: input met, taken as the result"
  source flow/leakage_recovery.tcl
  save_stage $::env(BUILD)/5_3_eco.odb
  file copy -force $spef $::env(BUILD)/5_3_eco.spef
  report_stage eco
  exit
}
puts "eco: round $round: [join $misses {, }]"
if { $round > $eco_rounds } {
  error "eco: still missing after $eco_rounds rounds: [join $misses {, }]"
}

# cells before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on extracted wires
# the detailed route can leave a long net over the slew limit where the
# estimate kept it within (a 104 um scan hop at 331.9 ps against 320 ps on
# run 17's extraction), so slew is repaired first, with the global route
# stage's 10% in hand
set eco_setup_margin 0
# the repair times each net that it changes on the placement estimate and
# every other net on extraction. A repaired path lost up to 5.7 ps from the
# repair to the next extraction in run 30 (a scan-in pin at -0.7 ps with a
# 5 ps margin), so the margin is 10 ps.
set eco_hold_margin 10
set eco_slew_margin 10
global_route -start_incremental

# a round after a stopped route repairs nothing
# the input's extraction then holds unrouted nets or markers, and a repair on
# it left hold at -2.1 ps after the full route in run 35, so the repair waits
# for the next round's extraction of whole wires
if { $route_mode != "incremental" } {
  puts "eco: round $round: no repair on the extraction of a stopped route"
} else {
  # hold endpoints on the extraction, before the repair
  set hold_endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_endpoints [get_full_name [$path pin]]
  }

  repair_design -slew_margin $eco_slew_margin

  # loads still over the slew limit
  # repair_design leaves a net whose driver is already the largest buffer and
  # whose far loads read just over the limit once routed (four scan enable pins
  # of clock gate copies at 320.1 ps on run 27's detailed route, behind one
  # BUFx16f with 47 loads), so such loads get a buffer of their own
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set slew_report [sta::redirect_string_end]
  set far_loads [dict create]
  foreach line [split $slew_report \n] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins $pin_name]
      if { [get_property $pin direction] == "input" } {
        dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set far_master [[ord::get_db] findMaster [lindex $tech_clock_buffers 1]]
  set far_index 0
  dict for {net_name pins} $far_loads {
    incr far_index
    set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $far_master eco_round${round}_far_$far_index]
    set far_net [odb::dbNet_create $block eco_round${round}_far_${far_index}_net]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "eco: round $round: [dict size $far_loads] nets with loads over the slew limit after repair_design took a buffer for them"

  # buffering needs a tree of global routes for each net, which the routed
  # database no longer matches (RSZ-0074 on run 13), so setup is repaired by
  # sizing, threshold swaps and pin swaps alone
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
  repair_hold $eco_hold_margin $eco_setup_margin

  # hold endpoints that the repair leaves
  # repair_timing -hold can find an endpoint and insert nothing once its trial
  # buffer has left the net on the placement estimate (a scan input at -2.3 ps
  # in two rounds of run 35), so an endpoint whose net still has its old driver
  # takes a hold buffer on its pin
  set pinned 0
  foreach name $hold_endpoints {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set old_driver 1
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] && ![dict exists $cells_before [[$other getInst] getName]] } {
        set old_driver 0
      }
    }
    if { $old_driver } {
      incr pinned
      set box [[$iterm getInst] getBBox]
      insert_buffer -buffer_cell [lindex $tech_hold_buffers 0] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_round${round}_hold_$pinned -net_name eco_round${round}_hold_${pinned}_net
    }
  }
  puts "eco: round $round: [llength $hold_endpoints] hold endpoints before the repair, $pinned left with their old driver took a hold buffer"
}

# legal placement
# the cells that the repair left alone are locked, so that only new and
# resized cells move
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
global_route -end_incremental -congestion_report_file $::env(BUILD)/5_3_eco_round${round}_congestion.rpt

# changed cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    lappend changed $inst
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if { $master != [[$inst getMaster] getName] } {
    lappend changed $inst
    incr resized
  } elseif { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
    lappend changed $inst
  }
}

# cells whose pins had no access point
# a kept wire on an untouched pin beside a new cell can leave the pin without
# an access point (DRT-1231 on scan inputs in every incremental route of runs
# 34 and 35), so those cells and their neighbours lose their signal wires
set reopened {}
if { $route_mode == "reopen" } {
  set stream [open $pin_list]
  foreach pin [split [string trim [read $stream]] \n] {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst == "NULL" } {
      error "eco: round $round: no cell for the pin $pin of $pin_list"
    }
    lappend reopened $inst
  }
  close $stream
}

# neighbours of changed cells
# a cell placed beside an untouched one can take the access points of its
# pins (DRT-1231 on a scan enable pin in run 13's trial), so the signal nets of
# cells within a micron and a row of a changed cell are routed again too; clock
# nets of those neighbours keep their wires
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu 1.0]
set boxes_by_row [dict create]
foreach inst [concat $changed $reopened] {
  set box [$inst getBBox]
  set xlo [expr { [$box xMin] - $halo }]
  set xhi [expr { [$box xMax] + $halo }]
  set ylo [expr { [$box yMin] - $row_height }]
  set yhi [expr { [$box yMax] + $row_height }]
  for {set row [expr { $ylo / $row_height }]} {$row <= $yhi / $row_height} {incr row} {
    dict lappend boxes_by_row $row [list $xlo $ylo $xhi $yhi]
  }
}
set neighbours {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set row [expr { ([$box yMin] + [$box yMax]) / 2 / $row_height }]
  if { ![dict exists $boxes_by_row $row] } {
    continue
  }
  foreach near [dict get $boxes_by_row $row] {
    lassign $near xlo ylo xhi yhi
    if { [$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi } {
      lappend neighbours $inst
      break
    }
  }
}

# incremental route
# the wires of the changed cells' nets and their neighbours' signal nets are
# removed and every other wire is kept, so the router completes those nets and
# moves kept wires only where a marker needs it. After a failed incremental
# route every wire is removed and every net routed from its guides.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] == "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
if { $route_mode == "full" } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: round $round: $added cells added, $resized resized, [llength $changed] changed, [llength $reopened] without pin access, [llength $neighbours] beside them, $rerouted nets routed again"

set route_start [clock seconds]
utl::teeStringBegin
set route_stopped [catch {
  detailed_route \
    -output_drc $::env(BUILD)/5_3_eco_round${round}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} route_message]
set route_log [utl::teeStringEnd]
if { $route_stopped } {
  if { $route_mode == "full" } {
    error "eco: round $round: the router stopped routing every net: $route_message"
  }
  puts "eco: round $round: the router stopped: $route_message"
  append route_log $route_message
}
global_connect

# route result
# the router stops at the end of its first pass when a pin has no access point
# (DRT-1231), so such pins are counted from its messages
set violations 0
set markers [$block findMarkerCategory DRC]
if { $markers != "NULL" } {
  set violations [$markers getMarkerCount]
}
set no_access [regexp -all {DRT-1231} $route_log]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
puts "eco: round $round: $violations router markers, $no_access access errors, $unrouted unrouted nets, route time [expr { [clock seconds] - $route_start }] s"
if { $route_mode != "full" && $violations + $no_access + $unrouted > 0 } {
  set note [open $::env(BUILD)/5_3_eco_round${round}.failed w]
  puts $note "$violations router markers, $no_access access errors, $unrouted unrouted nets"
  close $note
  set pins [lsort -unique [regexp -all -inline {[^ ]+(?= does not have access point)} $route_log]]
  if { $pins != {} } {
    set stream [open $::env(BUILD)/5_3_eco_round${round}.pins w]
    puts $stream [join $pins \n]
    close $stream
  }
  if { $route_mode == "reopen" } {
    close [open $::env(BUILD)/5_3_eco_round${round}.reopened w]
  }
}

# the next round checks this result on its extraction
save_stage $::env(BUILD)/5_3_eco_round${round}.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/5_3_eco_round${round}.spef
