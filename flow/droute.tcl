source flow/corners.tcl

load_corners $::env(BUILD)/5_1_groute.odb
set block [ord::get_db_block]
read_flow_constraints
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]
if { ![grt::have_routes] } {
  error "$::env(BUILD)/5_1_groute.odb has no global routes"
}

detailed_route \
  -output_drc $::env(BUILD)/5_2_droute_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# supplies of the cells added since the grid
global_connect

# routing result
set violations 0
set markers [$block findMarkerCategory DRC]
if { $markers != "NULL" } {
  set violations [$markers getMarkerCount]
}
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
puts "droute: $violations violations, $unrouted unrouted nets"
check_antennas

# the database is saved ahead of extraction, which drops the router's patches
save_stage $::env(BUILD)/5_2_droute.odb

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/5_2_droute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/5_2_droute.spef
}
# read again on the extracted wires (flow/cts.tcl)
read_flow_constraints
report_stage droute
source flow/port_registers.tcl
check_port_skew droute 0 0

source flow/endpoints.tcl
write_endpoint_slacks $::env(BUILD)/5_2_droute_endpoints.txt 0
