# floorplan
# the outline was sized from the utilisation and aspect at RTL freeze and
# is kept as a fixed figure since
set floorplan_utilisation 0.52
set floorplan_aspect 2.0
set floorplan_core_margin 2.16
set floorplan_core_width 309.96
set floorplan_core_height 154.98
set floorplan_west_column 30.0

# pins
set pins_interface doc/interface.rst
set pins_north_table "North edge ports"
set pins_west_table "West edge ports"

# macros
set macros_master fakeram_256x64
set macros_per_row 12
set macros_halo 2.0
set macros_north_strip 10.8
set macros_port_register_depth 3.0

# power grid
# M9 straps, a quarter of the layer for each net; M8 straps sit on the rails
# of their own net, three row pairs apart
set pdn_strap_width 1.6
set pdn_strap_pitch 6.4
set pdn_lower_strap_width 0.36
set pdn_lower_strap_pitch 1.62

# scan
set scan_chains 16
