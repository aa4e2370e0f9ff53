source $::env(TECH_DIR)/technology.tcl
source flow/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_lef $platform_dir/lef/fakeram_256x64.lef
set macro_slow_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

proc read_lefs {} {
  foreach lef [concat $::tech_lefs [list $::macro_lef]] {
    read_lef $lef
  }
}

proc read_liberty_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach liberty [concat $::tech_slow_liberty [list $::macro_slow_liberty]] {
    read_liberty $liberty
  }
}

proc load_stage {database} {
  read_db $database
  read_liberty_views
}

proc save_stage {database} {
  write_db $database
  puts "saved $database"
}

# scan_mode only bypasses the reset synchronisers for test, and its own mode
# holds it at 1, so the flow times the functional paths with it at 0. scan_en
# switches only in scan shift, where the period is 10 ns and the port takes 30%
# of it, so its paths to every scan flop and clock gate are bounded by the rest
# of the shift period rather than by the core period. In shift the tester
# drives rst_n against the clock, and the shift constraints give it a hold
# check that the functional ones leave out (-99 ps in runs/10), so the flow
# repairs that hold check too.
proc set_flow_test_constraints {} {
  set_case_analysis 0 [get_ports scan_mode]
  set_max_delay 7000 -from [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports rst_n]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $::macros_master } {
      lappend macros $inst
    }
  }
  return $macros
}

# synthesis may keep or flatten the hierarchy and escape its separators, so
# names are compared with every separator turned into a slash
proc plain_name {name} {
  return [string map {\\ "" [ / ] "" . /} $name]
}

proc find_macro_group {macros pattern count} {
  set found {}
  foreach inst $macros {
    if { [regexp "^${pattern}$" [plain_name [$inst getName]] -> bank] } {
      lappend found [list $bank $inst]
    }
  }
  if { [llength $found] != $count } {
    error "[llength $found] macros match $pattern, $count expected"
  }
  set group {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend group [lindex $entry 1]
  }
  return $group
}
