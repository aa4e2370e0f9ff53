source flow/load.tcl
source flow/wire_estimate.tcl

set routed_db $::env(ROUTED_DB)
set output_dir $::env(CORRELATION_DIR)
file mkdir $output_dir
load_stage $routed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
# clocks
# the global router finds the clock nets through the timer, and routes them
# on the clock layers only when the clocks are defined; the delays of the
# extraction below are timed with them
read_sdc $::env(FUNC_SDC)

# extraction as sign-off does it
# sign-off sets every cut layer to the kit's via resistance before it
# extracts, whatever the database holds, and setRC.tcl holds the kit's values
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/routed.spef
read_spef $output_dir/routed.spef

# layers of the signal nets
set layers {}
set cuts {}
foreach name $tech_signal_layers {
  set layer [$tech findLayer $name]
  lappend layers $layer
  if { $name != [lindex $tech_signal_layers end] } {
    lappend cuts [$layer getUpperLayer]
  }
}

# one row a routed net
# extracted wire capacitance (ground and coupling, no pins) in fF, extracted
# resistance in ohm, then length in um on each layer and vias on each cut,
# of the detailed route and of the global route
proc layer_columns {lengths layers cuts} {
  set columns {}
  foreach layer $layers {
    lappend columns [format %.3f [ord::dbu_to_microns [lindex $lengths [$layer getNumber]]]]
  }
  foreach cut $cuts {
    lappend columns [lindex $lengths [$cut getNumber]]
  }
  return $columns
}

set scene [sta::cmd_scene]
set rows {}
set routed 0
foreach db_net [$block getNets] {
  if { [$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] == "NULL" } {
    continue
  }
  incr routed
  set net [sta::find_net [$db_net getName]]
  if { $net == "NULL" } {
    continue
  }
  set class -
  if { [$db_net getSigType] == "CLOCK" } {
    set rule [$db_net getNonDefaultRule]
    set class [expr { $rule == "NULL" ? "default" : [$rule getName] }]
  }
  dict set rows [$db_net getName] [concat [list [get_full_name $net] [string tolower [$db_net getSigType]] $class \
    [format %.4f [expr { [$net wire_capacitance $scene max] * 1e15 }]] \
    [format %.3f [rsz::sum_parasitic_network_resist $net]]] \
    [layer_columns [drt::route_layer_lengths [$db_net getWire]] $layers $cuts]]
}
if { [dict size $rows] != $routed } {
  error "rc fit: [dict size $rows] of $routed routed nets found by the timer"
}

# Elmore delay to each load, ps
proc wire_delays {names} {
  set delays {}
  foreach name $names {
    set net [sta::find_net $name]
    set drivers [sta::net_driver_pins $net]
    if { [llength $drivers] != 1 } {
      continue
    }
    set driver [lindex $drivers 0]
    foreach load [sta::net_load_pins $net] {
      set elmore [sta::find_elmore $driver $load rise max]
      if { $elmore != "" } {
        dict set delays "$name [get_full_name $load]" [expr { $elmore * 1e12 }]
      }
    }
  }
  return $delays
}

# stage delay to each load, ps
# the largest late delay of the arcs into the driver plus that of the wire
proc largest_arc_delay {vertex} {
  set largest ""
  set edges [$vertex in_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delays $arc] {
        if { $largest == "" || $delay > $largest } {
          set largest $delay
        }
      }
    }
  }
  $edges finish
  return $largest
}

proc stage_delays {names} {
  set delays {}
  foreach name $names {
    set net [sta::find_net $name]
    set drivers [sta::net_driver_pins $net]
    if { [llength $drivers] != 1 } {
      continue
    }
    set driver [lindex $drivers 0]
    set cell [largest_arc_delay [lindex [$driver vertices] 0]]
    if { $cell == "" } {
      continue
    }
    foreach load [sta::net_load_pins $net] {
      set wire [largest_arc_delay [lindex [$load vertices] 0]]
      if { $wire != "" } {
        dict set delays "$name [get_full_name $load]" [expr { ($cell + $wire) * 1e12 }]
      }
    }
  }
  return $delays
}

# the timer reduces every net's parasitics when it finds the delays
sta::worst_slack -max
set extracted_delays [wire_delays [dict keys $rows]]
if { [dict size $extracted_delays] == 0 } {
  error "rc fit: no wire delay found on the extraction"
}
set data_names [dict keys [dict filter $rows script {name row} { expr { [lindex $row 2] == "-" } }]]
set extracted_stages [stage_delays $data_names]
if { [dict size $extracted_stages] == 0 } {
  error "rc fit: no stage delay found on the extraction"
}

# layer lengths of the global route
# the detailed route follows the global route that the database keeps. A
# second global route of the routed netlist settles near ties between M5 and
# M7 its own way, and put 16% more wire on M7 than the kept route in run 35,
# so the lengths are taken from the kept route
if { ![grt::have_routes] } {
  error "rc fit: $routed_db keeps no global route"
}
set global_lengths {}
dict for {name row} $rows {
  dict set global_lengths $name [grt::route_layer_lengths [$block findNet $name]]
}

# wires taken off
# the delay passes below need a route to every pin, and the kept route leaves
# some pins outside its guides. The global router skips every net that
# has a detailed route, so the wires, which extraction has read, are removed in
# this session and every net is routed again as the groute stage routes it
foreach db_net [$block getNets] {
  if { ![$db_net isSpecial] && [$db_net getWire] != "NULL" } {
    odb::dbWire_destroy [$db_net getWire]
  }
}

# global route as the groute stage runs it
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -allow_congestion -verbose

set stream [open $output_dir/routed_nets.txt w]
puts $stream "# generated by flow/rc_fit.tcl from the extraction of $routed_db"
set header {net type class capacitance resistance}
foreach route {routed global} {
  foreach layer [concat $layers $cuts] {
    lappend header ${route}_[$layer getName]
  }
}
puts $stream [join $header " "]
dict for {name row} $rows {
  puts $stream [join [concat $row [layer_columns [dict get $global_lengths $name] $layers $cuts]] " "]
}
close $stream
puts "rc fit: [dict size $rows] routed nets to $output_dir/routed_nets.txt"

# Elmore delays against each layer's resistance
# An Elmore delay is linear in each layer's resistance at fixed capacitance,
# so each class of net is estimated with its fitted capacitance once with only
# the vias' resistance and once with 1 kohm/um on each layer alone.
set tiny 1e-9
set values_file $output_dir/capacitance_values.tcl
exec python3 flow/rc_fit.py --nets $output_dir/routed_nets.txt --setrc $platform_dir/setRC.tcl \
  --route-layers {*}[lrange $tech_signal_layers 1 end] --capacitance-values $values_file
source $values_file

set class_nets {}
dict for {name row} $rows {
  dict lappend class_nets [expr { [lindex $row 2] == "-" ? "data" : [lindex $row 2] }] $name
}
set stream [open $output_dir/routed_delays.txt w]
puts $stream "# generated by flow/rc_fit.tcl from the extraction of $routed_db and its global route"
puts $stream [join [concat {net load class extracted vias} $tech_signal_layers] " "]
dict for {class names} $class_nets {
  if { ![dict exists $fit_capacitance $class] } {
    error "rc fit: no capacitance fitted for the $class nets"
  }
  set passes {}
  foreach pass [concat vias $tech_signal_layers] {
    foreach layer $tech_signal_layers {
      set_layer_rc -layer $layer -resistance [expr { $layer == $pass ? 1.0 : $tiny }] \
        -capacitance [dict get $fit_capacitance $class $layer]
    }
    estimate_parasitics -global_routing
    dict set passes $pass [wire_delays $names]
  }
  set rows_written 0
  dict for {key vias} [dict get $passes vias] {
    if { ![dict exists $extracted_delays $key] } {
      continue
    }
    set row [list {*}$key $class [format %.4f [dict get $extracted_delays $key]] [format %.4f $vias]]
    foreach layer $tech_signal_layers {
      lappend row [format %.5f [expr { [dict get $passes $layer $key] - $vias }]]
    }
    puts $stream [join $row " "]
    incr rows_written
  }
  if { $rows_written == 0 } {
    error "rc fit: no wire delay of the $class nets in both the extraction and the estimate"
  }
  puts "rc fit: $rows_written wire delays of the $class nets"
}
close $stream
puts "rc fit: wire delays to $output_dir/routed_delays.txt"

# stage delays against the data resistance
# at the wire delay fit and with every layer raised by the step, with the
# clock nets on their own values so that the registers see the flow's clock
# slews
set step 0.4
set values_file $output_dir/resistance_values.tcl
exec python3 flow/rc_fit.py --nets $output_dir/routed_nets.txt --delays $output_dir/routed_delays.txt \
  --setrc $platform_dir/setRC.tcl --route-layers {*}[lrange $tech_signal_layers 1 end] \
  --wire-delay-values $values_file
source $values_file
set passes {}
foreach pass {base raised} {
  set factor [expr { $pass == "raised" ? 1 + $step : 1.0 }]
  foreach layer $tech_signal_layers {
    set_layer_rc -layer $layer -resistance [expr { [dict get $fit_resistance $layer] * $factor }] \
      -capacitance [dict get $fit_capacitance data $layer]
  }
  estimate_wires
  sta::worst_slack -max
  dict set passes $pass [stage_delays $data_names]
}
set stream [open $output_dir/routed_stages.txt w]
puts $stream "# generated by flow/rc_fit.tcl from the extraction of $routed_db and its global route, step $step"
puts $stream "net load extracted base raised"
set rows_written 0
dict for {key base} [dict get $passes base] {
  if { ![dict exists $extracted_stages $key] || ![dict exists $passes raised $key] } {
    continue
  }
  puts $stream [join [list {*}$key [format %.4f [dict get $extracted_stages $key]] [format %.4f $base] \
    [format %.4f [dict get $passes raised $key]]] " "]
  incr rows_written
}
close $stream
if { $rows_written == 0 } {
  error "rc fit: no stage delay in both the extraction and the estimate"
}
puts "rc fit: $rows_written stage delays to $output_dir/routed_stages.txt"
