source flow/load.tcl

load_stage $::env(BUILD)/3_1_scan.odb
set block [ord::get_db_block]
read_sdc $::env(SYNTH_SDC)
source $platform_dir/setRC.tcl
# the layer values fitted to this block's extraction replace the kit's for
# wires (doc/plan.rst, Wire estimates); vias and M8, M9 keep the kit's
source flow/layer_rc.tcl
set_dont_use $tech_dont_use
set_routing_layers -signal [join $tech_route_layers -] -clock [join $tech_clock_route_layers -]

# global placement
# the cells fill about a third of the free rows, so congestion is left to the
# report's global route estimate; routability-driven placement diverged here
# and was dropped. The density stays below the stock value to leave room for
# the tree and repair.
set place_density 0.55
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/clock_groups.tcl

# scan chains are stitched by location once the flops are placed
if { [file exists flow/scan_stitch.tcl] } {
  source flow/scan_stitch.tcl
} else {
  puts "WARNING: flow/scan_stitch.tcl does not exist, SCAN CHAINS ARE NOT STITCHED"
}

# port buffers
# every port that switches meets one buffer, placed at the port, so that the
# block's edge timing and load do not depend on the logic behind it (49 ports
# had none in runs/10); the clock ports get their buffers from the tree
buffer_ports -inputs -outputs

# tie cells
# tie cells are split before the placement stage estimates the parasitics,
# since the estimate does not follow netlist edits
repair_tie_fanout -separation 2 $tech_tie_low/L
repair_tie_fanout -separation 2 $tech_tie_high/H

# supplies of the tie, scan and port cells
global_connect

save_stage $::env(BUILD)/3_2_gplace.odb
