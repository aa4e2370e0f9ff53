source flow/corners.tcl

load_corners $::env(BUILD)/4_cts.odb
set block [ord::get_db_block]

# mirroring of the tree and repair cells, first in the session (flow/cts.tcl)
optimize_mirroring
# read ahead of the router too, which finds the clock nets through them
read_flow_constraints
source $platform_dir/setRC.tcl
# the layer values fitted to this block's extraction replace the kit's for
# wires (doc/plan.rst, Wire estimates); vias and M8, M9 keep the kit's
source flow/layer_rc.tcl
source flow/wire_estimate.tcl
set_clock_wire_values {M4 M5}
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

# layer adjustments
# the estimate after placement loads M2 and M3 to about a third and M4 to M7
# to a sixth or less, with no overflow, so the lower layers are derated most
# to move long wires up and leave M2 free for pin access
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $::env(BUILD)/5_1_groute_congestion.rpt \
  -verbose

# the constraints are read again on the routed estimate, so that the port
# budgets count from the register nearest the mean arrival on these wires
# (flow/cts.tcl)
estimate_wires
read_flow_constraints
estimate_wires
report_stage groute_before_repair
source flow/endpoints.tcl
write_endpoint_slacks $::env(BUILD)/5_1_groute_before_repair_endpoints.txt 0 flow

# repair at global route
set groute_setup_margin 70
set groute_hold_margin 10
# run 15 ended with 3 pins up to 8 ps over the 320 ps slew limit at SS after
# routing, so the last repair on estimates keeps 10% in hand
set groute_slew_margin 10
repair_design -slew_margin $groute_slew_margin
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
repair_hold $groute_hold_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/5_1_groute_congestion_repair.rpt
check_placement -verbose

# antennas
# the ASAP7 technology LEF has no antenna rules and the library no diode, so
# this only confirms that nothing is reported
check_antennas

estimate_wires
report_stage groute

# port skew on the global route
# sign-off holds port registers within 5% of the period from the mean clock
# arrival. From this estimate to extraction, run 30's port registers moved
# further from the mean by up to 9.1 ps at SS and 4.5 ps at FF, so the stage
# fails beyond the bound less 10 ps, ahead of routing.
source flow/port_registers.tcl
check_port_skew groute 10e-12

save_stage $::env(BUILD)/5_1_groute.odb

source flow/endpoints.tcl
write_endpoint_slacks $::env(BUILD)/5_1_groute_endpoints.txt 0

# wires of the estimate, for the clock pin slew at TT (flow/clock_slew.tcl)
estimate_wires $::env(BUILD)/5_1_groute_estimate.spef

# congestion map
# the picture comes last, since a session has been seen to end after it
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 2400 $::env(BUILD)/5_1_groute_congestion.png
} false
