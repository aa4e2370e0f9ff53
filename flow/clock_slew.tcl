source flow/load.tcl

# register clock pin slew at the typical corner
# sign-off holds it to 60 ps there, so the stages are judged on the same
# libraries, with the stage's own wires (estimated or extracted)
set clock_slew_limit 60.0

source $platform_dir/liberty_suppressions.tcl
foreach liberty $tech_slow_liberty {
  read_liberty [string map {_SS_ _TT_} $liberty]
}
read_liberty $macro_slow_liberty
read_db $::env(CLOCK_SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(CLOCK_SLEW_SPEF)

set block [ord::get_db_block]
set pins {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  lappend pins [list $slew [get_full_name $pin] $pin]
}
if { [llength $pins] == 0 } {
  error "clock slew: no register clock pins found"
}
set pins [lsort -real -decreasing -index 0 $pins]
set over 0
foreach entry $pins {
  if { [lindex $entry 0] > $clock_slew_limit } {
    incr over
  }
}
puts [format "clock slew: %d of %d register clock pins over %.0f ps at TT, worst %.1f ps at %s" \
  $over [llength $pins] $clock_slew_limit [lindex $pins 0 0] [lindex $pins 0 1]]
foreach entry [lrange $pins 0 19] {
  lassign $entry slew name pin
  set net [get_nets -of_objects $pin]
  set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
  puts [format "  %6.1f ps  %s  net %s  driver %s" $slew $name [get_full_name $net] $driver]
}
# every pin with its driver, for the tree stage's sizing
if { [info exists ::env(CLOCK_SLEW_PINS)] } {
  set stream [open $::env(CLOCK_SLEW_PINS) w]
  foreach entry $pins {
    lassign $entry slew name pin
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    puts $stream [format "%.2f %s %s" $slew $name $driver_name]
  }
  close $stream
}

if { $over > 0 } {
  puts "clock slew: FAIL"
  exit 1
}
puts "clock slew: pass"
