# global route estimate with the clock nets on their own values
# The estimate gives every net one value a layer, so the nets of each clock
# routing rule are estimated in a pass of their own, and their reduced models
# (pi model and Elmore delays, every corner) are put back after the last pass,
# which gives the data nets the data values.

# clock nets by routing rule
proc clock_net_classes {} {
  set classes {}
  foreach db_net [[ord::get_db_block] getNets] {
    if { [$db_net getSigType] != "CLOCK" } {
      continue
    }
    set rule [$db_net getNonDefaultRule]
    set class [expr { $rule == "NULL" ? "default" : [$rule getName] }]
    dict lappend classes $class [$db_net getName]
  }
  return $classes
}

# layer values in place, in kohm and fF a micron
proc current_layer_values {} {
  set values {}
  set corner [sta::cmd_scene]
  foreach name $::tech_signal_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    dict set values $name [list [expr { [est::layer_resistance $layer $corner] * 1e-9 }] \
      [expr { [est::layer_capacitance $layer $corner] * 1e9 }]]
  }
  return $values
}

proc apply_layer_values {values} {
  dict for {layer rc} $values {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# reduced models of the named nets on every corner, rise and fall, min and max
proc keep_wire_models {names} {
  set kept {}
  set scene [sta::cmd_scene]
  foreach corner [sta::scenes] {
    sta::set_cmd_scene $corner
    foreach name $names {
      set net [sta::find_net $name]
      if { $net == "NULL" } {
        error "estimate_wires: net $name is not in the timer"
      }
      set drivers [sta::net_driver_pins $net]
      if { [llength $drivers] != 1 } {
        continue
      }
      set driver [lindex $drivers 0]
      foreach rf {rise fall} {
        foreach min_max {max min} {
          set pi [sta::find_pi_elmore $driver $rf $min_max]
          if { [llength $pi] != 3 } {
            continue
          }
          set elmores {}
          foreach load [sta::net_load_pins $net] {
            set elmore [sta::find_elmore $driver $load $rf $min_max]
            if { $elmore != "" } {
              lappend elmores $load $elmore
            }
          }
          lappend kept [list $corner $driver $rf $min_max $pi $elmores]
        }
      }
    }
  }
  sta::set_cmd_scene $scene
  return $kept
}

proc restore_wire_models {kept} {
  set scene [sta::cmd_scene]
  foreach model $kept {
    lassign $model corner driver rf min_max pi elmores
    sta::set_cmd_scene $corner
    lassign $pi c2 rpi c1
    sta::set_pi_model_cmd $driver $rf $min_max $c2 $rpi $c1
    foreach {load elmore} $elmores {
      sta::set_elmore_cmd $driver $load $rf $min_max $elmore
    }
  }
  sta::set_cmd_scene $scene
}

# estimate of the global route
# the SPEF file is written in the pass of the default rule, for the clock pin
# slew, so its data and trunk nets carry that rule's values
proc estimate_wires {{spef_file ""}} {
  if { ![info exists ::clock_layer_rc] } {
    error "estimate_wires: flow/layer_rc.tcl gives no clock_layer_rc"
  }
  set data_values [current_layer_values]
  set classes {}
  dict for {class names} [clock_net_classes] {
    if { ![dict exists $::clock_layer_rc $class] } {
      error "estimate_wires: flow/layer_rc.tcl gives no values for clock nets of rule $class"
    }
    dict set classes $class [list [dict get $::clock_layer_rc $class] $names]
  }
  set kept {}
  set counts {}
  dict for {class entry} $classes {
    lassign $entry values names
    apply_layer_values $data_values
    apply_layer_values $values
    if { $class == "default" && $spef_file != "" } {
      estimate_parasitics -global_routing -spef_file $spef_file
    } else {
      estimate_parasitics -global_routing
    }
    set models [keep_wire_models $names]
    lappend counts "$class [llength $names]"
    set kept [concat $kept $models]
  }
  apply_layer_values $data_values
  estimate_parasitics -global_routing
  restore_wire_models $kept
  puts "estimate_wires: clock nets on their own values, [join $counts {, }]"
}

# placement estimate of clock wires
# the mean of the default rule's values on the named layers, horizontal and
# vertical apart, as set_wire_rc -layers takes the data values
proc set_clock_wire_values {layers} {
  if { ![info exists ::clock_layer_rc] || ![dict exists $::clock_layer_rc default] } {
    error "set_clock_wire_values: flow/layer_rc.tcl gives no values for the default clock nets"
  }
  set sums {}
  foreach name $layers {
    set direction [[[ord::get_db_tech] findLayer $name] getDirection]
    if { $direction ni {HORIZONTAL VERTICAL} } {
      error "set_clock_wire_values: $name has no preferred direction"
    }
    lassign [dict get $::clock_layer_rc default $name] resistance capacitance
    dict lappend sums $direction [list $resistance $capacitance]
  }
  set options {}
  foreach {direction prefix} {HORIZONTAL h VERTICAL v} {
    if { ![dict exists $sums $direction] } {
      error "set_clock_wire_values: no [string tolower $direction] layer in $layers"
    }
    set values [dict get $sums $direction]
    set count [llength $values]
    set resistance [expr { [tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]] / $count }]
    set capacitance [expr { [tcl::mathop::+ {*}[lmap value $values { lindex $value 1 }]] / $count }]
    lappend options -${prefix}_resistance $resistance -${prefix}_capacitance $capacitance
  }
  set_wire_rc -clock {*}$options
}
