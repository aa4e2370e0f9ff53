# groups of clock sinks and the cells that drive them
proc sink_middle {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc group_middle {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_middle $sink] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# two halves across the longer side
proc bisect {sinks} {
  set points [lmap sink $sinks { concat [list $sink] [sink_middle $sink] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set points [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $points]
  set half [expr { [llength $points] / 2 }]
  return [list \
    [lmap point [lrange $points 0 [expr { $half - 1 }]] { lindex $point 0 }] \
    [lmap point [lrange $points $half end] { lindex $point 0 }]]
}

proc sink_span {sinks} {
  set points [lmap sink $sinks { sink_middle $sink }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
}

proc sink_groups {sinks} {
  if { [llength $sinks] <= $::gate_group_sinks && [sink_span $sinks] <= $::gate_group_span } {
    return [list $sinks]
  }
  lassign [bisect $sinks] first second
  return [concat [sink_groups $first] [sink_groups $second]]
}

proc place_at {inst middle} {
  set master [$inst getMaster]
  lassign $middle x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# copy of a clock gate or group buffer on the same inputs, driving a new net
proc clock_driver_copy {driver name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$copy getFirstOutput] connect $net
  return $copy
}

proc clock_loads {driver} {
  set loads {}
  foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc drives_macro {driver} {
  foreach iterm [clock_loads $driver] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
