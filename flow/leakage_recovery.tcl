# leakage recovery
# a swapped cell must keep 10 ps of setup slack at the slow corner, and the
# block as much, or its own worst slack where that is less. Run 27's repairs
# left 10.7 ps, so the swaps take the block no nearer to zero than they did.
set recovery_margin 10.0
set recovery_batch_size 1000
set recovery_start [clock seconds]

# threshold share
# counted as flow/check_cells.tcl counts it, without macros, fill and taps
proc slvt_share {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    incr logic
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $slvt [expr { 100.0 * $slvt / $logic }]]
}

# worst setup slack over the cell's pins
# the pin slack is the worst over both corners, which the slow one sets
proc cell_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [sta::pin_property $pin slack_max]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# the input check of the ECO round, with the setup floor in place of zero
proc recovery_timing {} {
  return [list \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -max -corner fast] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc recovery_met {floor} {
  lassign [recovery_timing] setup_slow hold_slow setup_fast hold_fast slew capacitance
  return [expr { min($setup_slow, $setup_fast) >= $floor && min($hold_slow, $hold_fast) >= 0
                 && $slew == 0 && $capacitance == 0 }]
}

# leakage of the standard cells
# the power groups come in the order total, sequential, combinational, clock,
# macro and pad, each as internal, switching, leakage and total
proc leakage_mw {} {
  set power [sta::design_power [sta::find_scene slow]]
  return [expr { ([lindex $power 6] + [lindex $power 10] + [lindex $power 14]) * 1e3 }]
}

# swaps of one batch
# cells left under the margin go back at once; when the design check still
# fails, the batch goes back and its halves are tried apart
proc recover_batch {cells floor} {
  foreach cell $cells {
    lassign $cell slack inst slvt lvt
    $inst swapMaster $lvt
  }
  set kept {}
  set under {}
  foreach cell $cells {
    lassign $cell slack inst slvt lvt instance
    if { [cell_setup_slack $instance] < $::recovery_margin } {
      lappend under $cell
    } else {
      lappend kept $cell
    }
  }
  foreach cell $under {
    lassign $cell slack inst slvt lvt
    $inst swapMaster $slvt
  }
  if { $kept == {} || [recovery_met $floor] } {
    return $kept
  }
  foreach cell $kept {
    lassign $cell slack inst slvt lvt
    $inst swapMaster $slvt
  }
  if { [llength $kept] == 1 } {
    return {}
  }
  set half [expr { [llength $kept] / 2 }]
  set first [recover_batch [lrange $kept 0 [expr { $half - 1 }]] $floor]
  set second [recover_batch [lrange $kept $half end] $floor]
  return [concat $first $second]
}

# figures before
lassign [slvt_share $block] slvt_before share_before
lassign [recovery_timing] setup_before hold_slow_before setup_fast_before hold_before
set leakage_before [leakage_mw]
set floor [expr { min($recovery_margin, $setup_before, $setup_fast_before) }]

# candidates
# clock buffers, clock gates and every other cell on a clock net are left
# alone, as the tree was balanced on them; registers keep their place on the
# tree and are swapped, because the LVT clock pin loads the tree a little less
set candidates {}
set lvt_masters [dict create]
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [string match ICG* [$master getName]] } {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" && ([$iterm isOutputSignal] || ![$master isSequential]) } {
      set clock 1
    }
  }
  if { $clock } {
    continue
  }
  set slvt_name [$master getName]
  if { ![dict exists $lvt_masters $slvt_name] } {
    set lvt_name [regsub {_SL$} $slvt_name _L]
    set lvt [[ord::get_db] findMaster $lvt_name]
    if { $lvt != "NULL" && ([get_lib_cells -quiet */$lvt_name] == {} || [lsearch -exact $tech_dont_use $lvt_name] >= 0) } {
      set lvt NULL
    }
    dict set lvt_masters $slvt_name $lvt
  }
  set lvt [dict get $lvt_masters $slvt_name]
  if { $lvt == "NULL" } {
    continue
  }
  set slack [cell_setup_slack $cell]
  if { $slack > $recovery_margin } {
    lappend candidates [list $slack $inst $master $lvt $cell]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts [format "eco: round %d: leakage recovery: %d candidates of %d SLVT cells, %d s" \
  $round [llength $candidates] $slvt_before [expr { [clock seconds] - $recovery_start }]]

# swaps by batch
set swapped {}
for {set first 0} {$first < [llength $candidates]} {incr first $recovery_batch_size} {
  set batch [lrange $candidates $first [expr { $first + $recovery_batch_size - 1 }]]
  set kept [recover_batch $batch $floor]
  lappend swapped {*}$kept
  puts [format "eco: round %d: leakage recovery: batch down to %.1f ps, %d of %d swapped, %d s" \
    $round [lindex $batch end 0] [llength $kept] [llength $batch] [expr { [clock seconds] - $recovery_start }]]
}

# final check
# anything short of the input check takes every swap back
if { ![recovery_met $floor] } {
  puts "eco: round $round: leakage recovery: final check failed, [llength $swapped] swaps taken back"
  foreach cell $swapped {
    lassign $cell slack inst slvt lvt
    $inst swapMaster $slvt
  }
  set swapped {}
}

# figures after
lassign [slvt_share $block] slvt_after share_after
lassign [recovery_timing] setup_after hold_slow_after setup_fast_after hold_after
set leakage_after [leakage_mw]
puts [format "eco: round %d: leakage recovery: %d cells swapped to LVT, SLVT %d (%.2f%%) before, %d (%.2f%%) after" \
  $round [llength $swapped] $slvt_before $share_before $slvt_after $share_after]
puts [format "eco: round %d: leakage recovery: setup %.1f ps before, %.1f ps after (slow), hold %.1f ps before, %.1f ps after (fast)" \
  $round $setup_before $setup_after $hold_before $hold_after]
puts [format "eco: round %d: leakage recovery: cell leakage %.3f mW before, %.3f mW after (slow), run time %d s" \
  $round $leakage_before $leakage_after [expr { [clock seconds] - $recovery_start }]]
