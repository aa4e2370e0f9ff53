source flow/load.tcl

load_stage $::env(BUILD)/2_4_pdn.odb

# scan flops replace the plain flops before placement
if { [file exists flow/scan_swap.tcl] } {
  source flow/scan_swap.tcl
} else {
  puts "WARNING: flow/scan_swap.tcl does not exist, SCAN FLOPS ARE NOT SWAPPED"
}

save_stage $::env(BUILD)/3_1_scan.odb
