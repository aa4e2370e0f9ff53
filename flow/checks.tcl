source flow/load.tcl

set database $::env(BUILD)/3_place.odb
if { [info exists ::env(CHECK_DB)] } {
  set database $::env(CHECK_DB)
}
load_stage $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# constraints
# a name in the sdc that matches nothing is only a warning of the timer, so
# the make target fails on any warning printed between these two lines
if { ![file exists $::env(FUNC_SDC)] } {
  error "$::env(FUNC_SDC) does not exist"
}
puts "checks: reading $::env(FUNC_SDC)"
read_sdc $::env(FUNC_SDC)
puts "checks: constraints read"

# unconstrained endpoints and clocks
estimate_parasitics -placement
if { ![check_setup -verbose] } {
  error "check_setup found unconstrained or unclocked paths"
}

# legal placement
# global placement leaves the cells off the rows until the placement stage
# legalises them, so its database is held to the macro rules only
set legal [expr { [file rootname [file tail $database]] != "3_2_gplace" }]
if { $legal } {
  check_placement -verbose
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || !$inside
       || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    error "macro [$inst getName] is not fixed on grid inside the core"
  }
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  error "$floating supply pins on no net"
}
# cells off the rows touch no rail, so before detailed placement only the
# grid itself is traced
set grid_option [expr { $legal ? "" : "-floorplanning" }]
check_power_grid -net VDD {*}$grid_option
check_power_grid -net VSS {*}$grid_option

puts "checks: passed"
