# registers on port paths
# every register of the clock that an input reaches, and every register in the
# fan-in of an output, as the functional mode times them. scan_en and
# scan_mode are left out, since they reach every register here and are held
# low in that mode. A path to an output starts at the register's QN pin and an
# output can have several registers in its fan-in, so each output takes all
# its unique paths.
proc port_registers {clock} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    if { [get_full_name $port] ni {clk hclk scan_en scan_mode} } {
      lappend ports $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set target [$path target_clk]
    if { $target != "NULL" && [get_full_name $target] == $clock } {
      dict set registers [get_full_name [get_cells -of [$path pin]]] 1
    }
  }

  set ports [get_ports -filter "direction == output"]
  foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set source [get_property $path startpoint_clock]
    if { [$start is_top_level_port] || $source == "NULL" || [get_full_name $source] != $clock } {
      continue
    }
    set register [get_full_name [$start instance]]
    if { [get_pins -quiet $register/CLK] != "" } {
      dict set registers $register 1
    }
  }
  return [dict keys $registers]
}

# port register furthest from the clock's mean arrival at a corner
# returns the register, its offset from the mean in seconds, and the count of
# registers further than the bound
proc port_skew {clock corner registers bound} {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means $corner] } {
    error "port_skew: no propagated latency of $clock at $corner"
  }
  set mean [dict get $means $corner]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [sta::get_full_name $pin] [dict get $corners $corner]
  }
  set worst ""
  set worst_offset 0.0
  set over 0
  foreach register $registers {
    if { ![dict exists $arrival $register/CLK] } {
      continue
    }
    set offset [expr { [dict get $arrival $register/CLK] - $mean }]
    if { abs($offset) > $bound } {
      incr over
    }
    if { $worst == "" || abs($offset) > abs($worst_offset) } {
      set worst $register
      set worst_offset $offset
    }
  }
  return [list $worst $worst_offset $over]
}

# port skew of both clocks at both corners against 5% of the period less a
# margin; a stage that holds to it fails beyond
proc check_port_skew {stage margin {hold 1}} {
  foreach clock {clk hclk} {
    set registers [port_registers $clock]
    set bound [expr { 0.05 * [[sta::find_clock $clock] period] - $margin }]
    foreach corner {slow fast} {
      lassign [port_skew $clock $corner $registers $bound] worst offset over
      puts [format "%s: port skew of %s %+.1f ps at %s (%s), %d of %d port registers beyond %.1f ps" \
        $stage $clock [expr { $offset * 1e12 }] $worst $corner $over [llength $registers] [expr { $bound * 1e12 }]]
      if { $hold && $over > 0 } {
        error "$stage: $over port registers of $clock further than [format %.1f [expr { $bound * 1e12 }]] ps from the mean arrival at $corner"
      }
    }
  }
}
