source flow/load.tcl

load_stage $::env(BUILD)/2_3_macros.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign $tech_power_layers lower_strap upper_strap

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# the kit's rails on M1 and M2 and the vertical M9 straps, each net's straps a
# quarter of the layer; the M9 straps are the block's supply pins
set strap_spacing [expr { $pdn_strap_pitch / 2 - $pdn_strap_width }]
define_pdn_grid -name core -voltage_domains CORE -pins [list $upper_strap]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $upper_strap -width $pdn_strap_width -spacing $strap_spacing \
  -pitch $pdn_strap_pitch -offset [expr { $pdn_strap_pitch / 4 }]

# via stacks
# pdngen's default via arrays break the cut spacing of V6 and V8, so the cut
# pitch is widened on every stack that passes them. A stack as wide as the
# M9 strap put an M3 to M7 pad across every rail under half of the core and
# left 17,000 M3 shorts that detailed routing could not clear, so the stacks
# to the rails are two cuts wide.
set cut_pitch 0.114
set rail_stack_columns 2
set macro_stack_columns 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $upper_strap] -cut_pitch $cut_pitch -max_columns $rail_stack_columns

# macro grid
# the macro supply pins are horizontal M4 stripes, joined to the M9 straps
define_pdn_grid -name macros -macro -cells $macros_master -voltage_domains CORE \
  -halo [list $macros_halo $macros_halo $macros_halo $macros_halo]
add_pdn_connect -grid macros -layers [list M4 $upper_strap] -cut_pitch $cut_pitch -max_columns $macro_stack_columns

pdngen

# M8 straps
# pdngen takes the first strap layer above the rails as the one that the rails
# must cross, and horizontal M8 never crosses them, so the M8 straps are drawn
# here. Each lies on a rail of its own net, narrow enough to clear the stacks
# of the two rails beside it, and stops at the macro halos, where the M4 to M9
# stacks of both nets pass M8.
proc net_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer_name } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# vias that pdngen has drawn, as boxes with the net and the layers they join
proc via_boxes {net_name lower upper} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] == $lower && [[$via getTopLayer] getName] == $upper } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc boxes_overlap {a b} {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                 && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

set core [$block getCoreArea]
set lower_width [ord::microns_to_dbu $pdn_lower_strap_width]
set lower_pitch [ord::microns_to_dbu $pdn_lower_strap_pitch]
set halo [ord::microns_to_dbu $macros_halo]
set via [$tech findVia VIA89]
set cut [ord::microns_to_dbu $cut_pitch]
set cut_margin [ord::microns_to_dbu 0.06]
set layer [$tech findLayer $lower_strap]
# a cut's centre keeps half a cut and the deck's V8 spacing of 57 nm from
# another via, and a strap piece under 1 um is not drawn
set cut_spacing [ord::microns_to_dbu 0.08]
set least_segment [ord::microns_to_dbu 1.0]

set first_rail {}
foreach net {VDD VSS} {
  set rails [lsort -integer -index 1 [net_boxes $net M2]]
  lappend first_rail [expr { ([lindex $rails 0 1] + [lindex $rails 0 3]) / 2 }]
}
# the nets alternate every half period, so that a strap of one net never
# covers a rail of the other
lassign $first_rail vdd_rail vss_rail
set rail_pitch [expr { abs($vss_rail - $vdd_rail) }]
set lower_offsets [dict create VDD $vdd_rail VSS [expr { $vdd_rail + $lower_pitch / 2 }]]
if { (($lower_pitch / 2) / $rail_pitch) % 2 == 0 } {
  error "M8 strap pitch puts both nets on rails of one net"
}

set macro_boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}

set lower_straps 0
set lower_vias 0
set skipped_cuts 0
foreach net {VDD VSS} {
  # pdngen's stacks from the rails and the macro pins already pass M8 on this
  # net's rails. A cut of this script that overlaps one of their V8 cuts makes
  # a cut of no legal size (13,840 V8.W.1 markers in run 13), and a strap end
  # inside one of their M8 pads leaves an edge shorter than the deck's 40 nm
  # (M8.L.1), so cuts keep the deck's V8 spacing from those vias and a strap
  # end inside a pad, a via's or one of pdngen's own M8 pieces, is carried to
  # the pad's edge (an M8 piece at a macro halo left 8 M8.L.1 markers in
  # run 14).
  set stacks [via_boxes $net $lower_strap $upper_strap]
  set pads [concat [via_boxes $net $lower_strap $upper_strap] [via_boxes $net M7 $lower_strap] \
    [net_boxes $net $lower_strap]]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set upper_boxes [net_boxes $net $upper_strap]
  set center [dict get $lower_offsets $net]
  while { $center - $lower_pitch > [$core yMin] } {
    set center [expr { $center - $lower_pitch }]
  }
  for {} {$center + $lower_width / 2 < [$core yMax]} {incr center $lower_pitch} {
    set y0 [expr { $center - $lower_width / 2 }]
    set y1 [expr { $center + $lower_width / 2 }]
    if { $y0 < [$core yMin] } {
      continue
    }

    # segments between the macro halos
    set cuts {}
    foreach box $macro_boxes {
      if { [lindex $box 1] < $y1 && [lindex $box 3] > $y0 } {
        lappend cuts [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x [$core xMin]
    set segments {}
    foreach span [lsort -integer -index 0 $cuts] {
      if { [lindex $span 0] > $x } {
        lappend segments [list $x [lindex $span 0]]
      }
      set x [expr { max($x, [lindex $span 1]) }]
    }
    if { $x < [$core xMax] } {
      lappend segments [list $x [$core xMax]]
    }

    set row_pads {}
    foreach pad $pads {
      if { [lindex $pad 1] < $y1 && [lindex $pad 3] > $y0 } {
        lappend row_pads $pad
      }
    }
    set row_stacks {}
    foreach stack $stacks {
      if { [lindex $stack 1] < $y1 + $cut_spacing && [lindex $stack 3] > $y0 - $cut_spacing } {
        lappend row_stacks $stack
      }
    }
    foreach segment $segments {
      lassign $segment x0 x1
      foreach pad $row_pads {
        lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
        if { $pad_x0 < $x0 && $x0 < $pad_x1 } {
          set x0 $pad_x0
        }
        if { $pad_x0 < $x1 && $x1 < $pad_x1 } {
          set x1 $pad_x1
        }
      }
      if { $x1 - $x0 < $least_segment } {
        continue
      }
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      incr lower_straps

      # cuts where the strap crosses an M9 strap of its net, clear of the
      # stacks' cuts
      foreach box $upper_boxes {
        set cross_x0 [expr { max($x0, [lindex $box 0]) + $cut_margin }]
        set cross_x1 [expr { min($x1, [lindex $box 2]) - $cut_margin }]
        if { $cross_x0 > $cross_x1 } {
          continue
        }
        set crossing [list [expr { $cross_x0 - $cut_spacing }] [expr { $y0 - $cut_spacing }] \
          [expr { $cross_x1 + $cut_spacing }] [expr { $y1 + $cut_spacing }]]
        set near {}
        foreach stack $row_stacks {
          if { [boxes_overlap $stack $crossing] } {
            lappend near $stack
          }
        }
        for {set via_x $cross_x0} {$via_x <= $cross_x1} {incr via_x $cut} {
          for {set via_y [expr { $y0 + $cut_margin }]} {$via_y <= $y1 - $cut_margin} {incr via_y $cut} {
            set clear [list [expr { $via_x - $cut_spacing }] [expr { $via_y - $cut_spacing }] \
              [expr { $via_x + $cut_spacing }] [expr { $via_y + $cut_spacing }]]
            set free 1
            foreach stack $near {
              if { [boxes_overlap $stack $clear] } {
                set free 0
                break
              }
            }
            if { $free } {
              odb::dbSBox_create $swire $via $via_x $via_y STRIPE
              incr lower_vias
            } else {
              incr skipped_cuts
            }
          }
        }
      }
    }
  }
}
puts "power grid: $lower_straps M8 strap segments, $lower_vias M8 to M9 cuts, $skipped_cuts cuts left out beside the stacks' cuts"

# every supply pin on its net, and each net one connected grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  error "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD)/2_4_pdn_$net.rpt
}

save_stage $::env(BUILD)/2_4_pdn.odb
