source flow/load.tcl

# the macro has a typical view only, which both corners read
proc load_corners {database} {
  define_corners slow fast
  source $::platform_dir/liberty_suppressions.tcl
  foreach liberty [concat $::tech_slow_liberty [list $::macro_slow_liberty]] {
    read_liberty -corner slow $liberty
  }
  foreach liberty [concat $::tech_fast_liberty [list $::macro_slow_liberty]] {
    read_liberty -corner fast $liberty
  }
  read_db $database
}

proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SYNTH_SDC)
  set_flow_test_constraints
}

# setup at the slow corner, hold at the fast one
proc report_stage {stage} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    incr cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  puts [format "%s: setup wns %.1f ps, tns %.1f ps (slow), hold wns %.1f ps (fast), cells %d, cell area %.1f um2, run time %d s" \
    $stage \
    [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    $cells $area [expr { [clock seconds] - $::stage_start }]]
}

set stage_start [clock seconds]

# spread of the registers' clock arrival around their mean
proc report_latency_spread {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means $corner] } {
    error "report_latency_spread: no propagated latency of $clock at $corner"
  }
  set mean [dict get $means $corner]
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  set times [lsort -real $times]
  set count [llength $times]
  set far 0
  foreach time $times {
    if { abs($time - $mean) > 30e-12 } {
      incr far
    }
  }
  puts [format "latency %s %s: %d registers, min %.1f, mean %.1f, max %.1f ps, 5%% %.1f, 95%% %.1f ps, %d beyond 30 ps of the mean" \
    $clock $corner $count [expr { [lindex $times 0] * 1e12 }] [expr { $mean * 1e12 }] [expr { [lindex $times end] * 1e12 }] \
    [expr { [lindex $times [expr { $count / 20 }]] * 1e12 }] [expr { [lindex $times [expr { $count * 19 / 20 }]] * 1e12 }] $far]
}

# clock pin slew against the sign-off limit of 60 ps at the typical corner,
# taken here at the slow corner, whose slews are about a third higher
proc report_clock_slew {limit} {
  set_max_transition $limit -clock_path [all_clocks]
  puts "clock slew: [sta::max_slew_violation_count] pins over their limit, clock pins at $limit ps"
  report_check_types -max_slew -violators -digits 1
}
