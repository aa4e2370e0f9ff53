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
  report_clock_cost $stage
}

# hold buffers and mean clk arrival at the slow corner
# the resizer names every hold buffer hold<number>
proc report_clock_cost {stage} {
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
      incr hold_buffers
    }
  }
  lassign [::clock_arrival::measure clk] name pins means
  if { [dict exists $means slow] } {
    set arrival [format "%.1f ps" [expr { [dict get $means slow] * 1e12 }]]
  } else {
    set arrival "ideal"
  }
  puts "$stage: $hold_buffers hold buffers, mean clk arrival $arrival (slow)"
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

# mean clock arrival by segment of the tree, at the slow corner
# the trunk ends at the tap buffers, and a gated register's branch passes its
# clock gate; registers of hclk have no tap and are left out
proc report_latency_segments {} {
  set sums [dict create tap 0.0 gate 0.0 gated 0.0 ungated 0.0]
  set counts [dict create tap 0 gate 0 gated 0 ungated 0]
  set arrival {}
  foreach pin [get_pins [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set tap ""
    set gate ""
    set term $iterm
    for {set depth 0} {$depth < 50 && $tap == ""} {incr depth} {
      set driver [[$term getNet] getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match clock_tap_* [$inst getName]] } {
        set tap [$inst getName]/Y
      } elseif { [string match ICG* $master] } {
        if { $gate == "" } {
          set gate [$inst getName]/GCLK
        }
        set term [$inst findITerm CLK]
      } else {
        set term [$inst findITerm A]
      }
      if { $term == "NULL" } {
        break
      }
    }
    if { $tap == "" } {
      continue
    }
    foreach name [list $tap $gate] {
      if { $name != "" && ![dict exists $arrival $name] } {
        dict set arrival $name [get_property [get_pins $name] arrival_max_rise]
      }
    }
    set register [get_property $pin arrival_max_rise]
    dict set sums tap [expr { [dict get $sums tap] + [dict get $arrival $tap] }]
    dict incr counts tap
    if { $gate != "" } {
      dict set sums gate [expr { [dict get $sums gate] + [dict get $arrival $gate] - [dict get $arrival $tap] }]
      dict set sums gated [expr { [dict get $sums gated] + $register - [dict get $arrival $gate] }]
      dict incr counts gate
      dict incr counts gated
    } else {
      dict set sums ungated [expr { [dict get $sums ungated] + $register - [dict get $arrival $tap] }]
      dict incr counts ungated
    }
  }
  if { [dict get $counts tap] == 0 } {
    error "report_latency_segments: no register reached a tap"
  }
  foreach key {tap gate gated ungated} {
    set mean($key) [expr { [dict get $counts $key] ? [dict get $sums $key] / [dict get $counts $key] : 0.0 }]
  }
  puts [format "latency segments clk slow: port to tap %.1f ps over %d registers; %d gated, tap to gate output %.1f, gate to register %.1f ps; %d ungated, tap to register %.1f ps" \
    $mean(tap) [dict get $counts tap] [dict get $counts gated] $mean(gate) $mean(gated) [dict get $counts ungated] $mean(ungated)]
}

# hold repair
# the kit's hold buffers give the delay of several BUFx2 in one cell, but
# their delay at SS eats setup slack, so they go only where a setup margin is
# left after them. The ordinary buffers repair the rest.
proc repair_hold {hold_margin setup_margin} {
  unset_dont_use $::tech_hold_buffers
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $::tech_hold_buffers
  repair_timing -hold -hold_margin $hold_margin
}
