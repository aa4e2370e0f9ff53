# port registers toward the mean arrival
# the port budgets count from the mean clock arrival, and a port register far
# from it loses setup or hold at the pin. A late register, or a clock gate that
# clocks only port registers, moves one buffer up its branch of the tree, and a
# buffer left without loads is removed.
# six rounds, since one move gains 20 to 35 ps and three left run 14's vin_open
# register 49 ps late behind its branch's delay buffers (runs/12)
set port_skew_limit 20e-12
set port_skew_rounds 6

proc port_registers {clock} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if { ![regexp {^(clk|hclk|rst_n|scan_)} $name] } {
      lappend ports $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    if { [get_full_name [$path target_clk]] == $clock } {
      dict set registers [get_full_name [get_cells -of [$path pin]]] 1
    }
  }
  set ports {}
  foreach port [get_ports -filter "direction == output"] {
    if { ![regexp {^scan_} [get_full_name $port]] } {
      lappend ports $port
    }
  }
  foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property [lindex [get_property $path points] 0] pin]
    if { [regexp {^(.*)/CLK$} [get_full_name $start] -> register] } {
      dict set registers $register 1
    }
  }
  return [dict keys $registers]
}

# the clock pin moves from the output net of its driving buffer to its input
proc move_up {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set buffer [$driver getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    return 0
  }
  set parent [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  dict set ::port_skew_parents [$parent getName] 1
  return 1
}

# a tree net that takes a moved register is estimated with the signal wire
# values, because the estimate keeps the clock values for nets that drive no
# register. Its buffer stays where the tree builder put it, up to 80 um from
# its loads, and on run 17 that gave the moved register 92.6 ps of clock slew
# at TT on the estimate against 45.8 ps once routed (runs/15). The buffer
# moves to the middle of its loads, as the leaf buffers do in flow/cts.tcl, and
# its input is connected again so that the estimate takes the new input wire.
proc move_to_loads {name} {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    return 0
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set buffer [$driver getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] || [string match clock_* [$buffer getName]] } {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set master [$buffer getMaster]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2 }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  set input_net [$input getNet]
  $input disconnect
  $input connect $input_net
  return 1
}

set port_skew_parents {}
foreach clock {clk hclk} {
  set registers [port_registers $clock]
  for {set round 0} {$round <= $port_skew_rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set arrival {}
    dict for {pin corners} $pins {
      dict set arrival [sta::get_full_name $pin] [dict get $corners slow]
    }
    set late {}
    foreach register $registers {
      if { [dict exists $arrival $register/CLK] && [dict get $arrival $register/CLK] - $mean > $port_skew_limit } {
        lappend late [sta::sta_to_db_inst [get_cells $register]]
      }
    }
    if { [llength $late] == 0 || $round == $port_skew_rounds } {
      puts "port skew: $clock after round $round, [llength $late] port registers late by more than [expr { $port_skew_limit * 1e12 }] ps"
      break
    }

    # a gate whose loads are all late port registers moves instead of them
    set moved 0
    set gates {}
    foreach inst $late {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        dict lappend gates [$driver getInst] $inst
      } else {
        incr moved [move_up [$inst findITerm CLK]]
      }
    }
    dict for {gate loads} $gates {
      if { [llength $loads] == [llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1 } {
        incr moved [move_up [$gate findITerm CLK]]
      }
    }
    set moved_buffers 0
    foreach name [dict keys $::port_skew_parents] {
      incr moved_buffers [move_to_loads $name]
    }
    set ::port_skew_parents {}
    puts "port skew: $clock round $round, [llength $late] port registers late by more than [expr { $port_skew_limit * 1e12 }] ps, $moved clock pins moved, $moved_buffers buffers moved to their loads"
    if { $moved == 0 } {
      break
    }
  }
}
