source flow/corners.tcl

load_corners $::env(BUILD)/$::env(FINISH_FROM).odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# fill
# a gap takes fill of the threshold flavour of the cells beside it, so every
# flavour of the list is offered
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

save_stage $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

# netlist without fill and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(BUILD)/final.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/final.spef
}
read_flow_constraints
report_stage finish
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# static drop
# the platform gives M8 and M9 no resistance, which stops the analysis, so they
# take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $::env(BUILD)/final_ir_$net.rpt
}

# layout picture without the supply grid
# the picture comes last, since a session has been seen to end after it
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -width 2400 $::env(BUILD)/final.png
} false
