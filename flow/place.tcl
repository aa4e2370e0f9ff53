source flow/load.tcl

load_stage $::env(BUILD)/3_2_gplace.odb
set block [ord::get_db_block]

# constraints and estimates
# the database keeps none of these, so they are set as in flow/gplace.tcl
read_sdc $::env(SYNTH_SDC)
source $platform_dir/setRC.tcl
# the layer values fitted to this block's extraction replace the kit's for
# wires (doc/plan.rst, Wire estimates); vias and M8, M9 keep the kit's
source flow/layer_rc.tcl
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair to the stage margin of doc/plan.rst, Stage margins
set_flow_test_constraints

# clock gate enables
# The tree reaches a gate's clock pin before the registers that launch its
# enable, so the enables are repaired against that lead as extra setup
# uncertainty on the gates' clock pins. A pin's uncertainty passes on to the
# registers below, so the gate outputs get the clock's own 30 ps back.
set place_gate_lead 60
set core_setup_uncertainty 30
set lead_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if { [llength $clocks] == 1 && [get_name [lindex $clocks 0]] == "clk" } {
    lappend lead_gates [$inst getName]
  }
}
foreach name $lead_gates {
  set_clock_uncertainty -setup [expr { $core_setup_uncertainty + $place_gate_lead }] [sta::find_pin $name/CLK]
  set_clock_uncertainty -setup $core_setup_uncertainty [sta::find_pin $name/GCLK]
}
puts "place: [llength $lead_gates] clk gates repaired against a lead of $place_gate_lead ps"
set place_setup_margin 120
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

# legal placement
# the cells are mirrored at the start of the tree stage (flow/cts.tcl)
detailed_placement
check_placement -verbose

# supplies of the tie, scan and repair cells
global_connect

save_stage $::env(BUILD)/3_place.odb

source flow/endpoints.tcl
write_endpoint_slacks $::env(BUILD)/3_place_endpoints.txt 0
