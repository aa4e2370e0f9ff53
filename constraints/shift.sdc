create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_mode bypasses the reset synchronisers. scan_en is left free, because OpenSTA passes
# no clock edge through an ICG whose test enable is held at 1, so both the shift and the
# capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads, with the tester's 10 fF on every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# every port at 30% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set port_budget [expr {0.3 * 10000}]

# core ports: vector memory engine, core reset and scan
set core_inputs [get_ports {vin_valid vin_data[*] desc_valid desc_data[*] vout_ready rst_n scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {vin_ready desc_ready vout_valid vout_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ahb-lite slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_clock -max $port_budget $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max $port_budget $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# The functional crossings keep their bound of one core period and no hold check, because
# the two clock trees are not balanced against each other. Ports stay timed against their
# own clock, and a chain crosses between the domains only through a lockup latch, which
# holds its data for half a period.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay -ignore_clock_latency 909 -from $core_registers -to $fabric_registers
set_false_path -hold -from $core_registers -to $fabric_registers
set_max_delay -ignore_clock_latency 909 -from $fabric_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $core_registers
