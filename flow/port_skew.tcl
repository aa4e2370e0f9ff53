# port registers toward the mean arrival
# the port budgets count from the mean clock arrival, and a port register far
# from it loses setup or hold at the pin. A late register, or a clock gate that
# clocks only late port registers, moves one buffer up its branch of the tree,
# and a buffer left without loads is removed. An early one takes a delay buffer.
# six rounds, since one move gains 20 to 35 ps and three left run 14's vin_open
# register 49 ps late behind its branch's delay buffers (runs/12)
set port_skew_limit 20e-12
set port_skew_rounds 6

source flow/port_registers.tcl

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

# an early register, or a gate that clocks only early port registers, takes
# the smallest clock buffer in front of its clock pin, placed on it and
# legalised with the repair cells. The net takes a name of its own, since a net
# named as its driver left the hand-off SPEF unread on it (run 31).
proc delay_clock_pin {iterm} {
  set block [ord::get_db_block]
  set name port_skew_delay_[incr ::port_skew_delays]
  set master [[ord::get_db] findMaster [lindex $::tech_clock_buffers 0]]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return 1
}

# clock gates among the drivers of the given registers, with those registers
proc gates_of {registers} {
  set gates {}
  foreach inst $registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict lappend gates [$driver getInst] $inst
    } else {
      dict lappend gates NULL $inst
    }
  }
  return $gates
}

proc gate_loads {gate} {
  return [expr { [llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1 }]
}

set port_skew_parents {}
set port_skew_delays 0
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
    set early {}
    foreach register $registers {
      if { ![dict exists $arrival $register/CLK] } {
        continue
      }
      set offset [expr { [dict get $arrival $register/CLK] - $mean }]
      if { $offset > $port_skew_limit } {
        lappend late [sta::sta_to_db_inst [get_cells $register]]
      } elseif { $offset < -$port_skew_limit } {
        lappend early [sta::sta_to_db_inst [get_cells $register]]
      }
    }
    if { [llength $late] + [llength $early] == 0 || $round == $port_skew_rounds } {
      lassign [port_skew $clock slow $registers $port_skew_limit] worst offset over
      puts [format "port skew: %s after round %d, %d of %d port registers further than %.0f ps from the mean, worst %s at %+.1f ps (slow)" \
        $clock $round $over [llength $registers] [expr { $port_skew_limit * 1e12 }] $worst [expr { $offset * 1e12 }]]
      break
    }

    # a gate whose loads are all late port registers moves instead of them
    set moved 0
    dict for {gate loads} [gates_of $late] {
      if { $gate == "NULL" } {
        foreach inst $loads {
          incr moved [move_up [$inst findITerm CLK]]
        }
      } elseif { [llength $loads] == [gate_loads $gate] } {
        incr moved [move_up [$gate findITerm CLK]]
      }
    }
    set moved_buffers 0
    foreach name [dict keys $::port_skew_parents] {
      incr moved_buffers [move_to_loads $name]
    }
    set ::port_skew_parents {}

    set delayed 0
    dict for {gate loads} [gates_of $early] {
      if { $gate != "NULL" && [llength $loads] == [gate_loads $gate] } {
        incr delayed [delay_clock_pin [$gate findITerm CLK]]
      } else {
        foreach inst $loads {
          incr delayed [delay_clock_pin [$inst findITerm CLK]]
        }
      }
    }
    if { $delayed > 0 } {
      global_connect
    }
    puts [format "port skew: %s round %d, %d late and %d early by more than %.0f ps, %d clock pins moved up, %d buffers moved to their loads, %d delay buffers" \
      $clock $round [llength $late] [llength $early] [expr { $port_skew_limit * 1e12 }] $moved $moved_buffers $delayed]
    if { $moved + $delayed == 0 } {
      break
    }
  }
}
