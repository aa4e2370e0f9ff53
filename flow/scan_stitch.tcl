set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* {
                set net [[$inst findITerm CLK] getNet]
            }
            BUF* - INV* - HB* {
                set net [[$inst getFirstInput] getNet]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose data comes straight from a register of another domain is the first stage of a
# synchroniser, or a register loaded across a crossing.
proc crosses_domains {flop domain} {
    set nets [list [[$flop findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$inst findITerm clk]
            }
            if {$clock_pin ne "NULL" && ![string match ICG* [$master getName]]} {
                if {[clock_port $clock_pin] ne $domain} {
                    return 1
                }
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend next [$pin getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# net that a port drives into the core, behind its input buffer if there is one
proc port_input_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# scan flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan_stitch: the clock of [$inst getName] traces to no clock port"
    }
    dict lappend domains $domain $inst
    dict set domain_of $inst $domain
}
set flop_count [dict size $domain_of]
if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
}
set base_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]

# Every chain ends on a core register, against whose clock scan_out is timed. The smaller
# domains therefore lead, and each chain that holds some of their flops ends with at least
# one flop of the largest domain.
set domain_sizes {}
dict for {domain flops} $domains {
    lappend domain_sizes [list [llength $flops] $domain]
}
set domain_order {}
foreach entry [lsort -integer -index 0 $domain_sizes] {
    lappend domain_order [lindex $entry 1]
}

# Flops behind one clock gate or group buffer hang on one branch of the tree, so a chain
# takes each group whole before it moves on. Scan paths then cross between branches of
# different latency once a group, not at every flop, which keeps the hold repair of shift
# small.
proc clock_group {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(ICG|BUF)} [[[$driver getInst] getMaster] getName]]} {
        return [$net getName]
    }
    return ""
}

proc nearest_order {flops} {
    set remaining {}
    foreach flop $flops {
        lappend remaining [list {*}[location $flop] $flop]
    }
    set remaining [lsort -integer -index 0 $remaining]
    set sequence {}
    lassign [lindex $remaining 0] x y flop
    set remaining [lrange $remaining 1 end]
    lappend sequence $flop
    while {[llength $remaining] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $remaining {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $remaining $best] x y flop
        lappend sequence $flop
        set remaining [lreplace $remaining $best $best]
    }
    return $sequence
}

# order each domain in stripes of alternating direction, two stripes to a chain
set ordered {}
set kept_groups 0
foreach domain $domain_order {
    set groups {}
    set units {}
    foreach flop [dict get $domains $domain] {
        set group [clock_group $flop]
        if {$group eq ""} {
            lappend units [list {*}[location $flop] [list $flop]]
        } else {
            dict lappend groups $group $flop
        }
    }
    dict for {group flops} $groups {
        set x 0
        set y 0
        foreach flop $flops {
            lassign [location $flop] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set count [llength $flops]
        lappend units [list [expr {$x / $count}] [expr {$y / $count}] [nearest_order $flops]]
        incr kept_groups
    }
    set units [lsort -integer -index 0 $units]

    set flop_total [llength [dict get $domains $domain]]
    set stripes [expr {max(1, round(2.0 * $flop_total / $base_length))}]
    set per_stripe [expr {double($flop_total) / $stripes}]
    set stripe_units {}
    set taken 0
    set stripe 0
    set sequence {}
    foreach unit $units {
        lappend stripe_units $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= ($stripe + 1) * $per_stripe || $unit eq [lindex $units end]} {
            set order [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -integer -index 1 $order $stripe_units] {
                lappend sequence {*}[lindex $entry 2]
            }
            set stripe_units {}
            incr stripe
        }
    }
    dict set ordered $domain $sequence
}
set leading {}
foreach domain [lrange $domain_order 0 end-1] {
    lappend leading {*}[dict get $ordered $domain]
}
set trailing [dict get $ordered [lindex $domain_order end]]

# Chain lengths differ by one flop at most, and no chain ends on a synchroniser's first
# stage. Such a flop trades places with the nearest one that can end the chain.
set last_domain [lindex $domain_order end]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$base_length + ($index < $long_chains)}]
    set take [expr {min([llength $leading], $length - 1)}]
    set chain [lrange $leading 0 [expr {$take - 1}]]
    set leading [lrange $leading $take end]

    set end [expr {$length - $take - 1}]
    if {[crosses_domains [lindex $trailing $end] $last_domain]} {
        set candidates {}
        for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
            lappend candidates $other
        }
        for {set other [expr {$end + 1}]} {$other < [llength $trailing]} {incr other} {
            lappend candidates $other
        }
        set found 0
        foreach other $candidates {
            if {![crosses_domains [lindex $trailing $other] $last_domain]} {
                set flop [lindex $trailing $other]
                lset trailing $other [lindex $trailing $end]
                lset trailing $end $flop
                set found 1
                break
            }
        }
        if {!$found} {
            error "scan_stitch: no $last_domain flop can end chain $index"
        }
    }
    lappend chain {*}[lrange $trailing 0 $end]
    set trailing [lrange $trailing [expr {$end + 1}] end]
    lappend chains $chain
}
if {[llength $leading] > 0 || [llength $trailing] > 0} {
    error "scan_stitch: [expr {[llength $leading] + [llength $trailing]}] flops left out of the chains"
}

# The lockup latch at a change of domain loads the flop before it, so that flop must not be a
# synchroniser's first stage either (run 17). Such a flop trades places with the nearest
# earlier flop of its domain that can lead into the latch.
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        set flop [lindex $chain $position]
        set domain [dict get $domain_of $flop]
        if {[dict get $domain_of [lindex $chain [expr {$position + 1}]]] eq $domain
            || ![crosses_domains $flop $domain]} {
            continue
        }
        set found 0
        for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $chain $other]
            if {[dict get $domain_of $candidate] ne $domain} {
                break
            }
            if {![crosses_domains $candidate $domain]} {
                lset chain $other $flop
                lset chain $position $candidate
                set found 1
                incr moved
                break
            }
        }
        if {!$found} {
            error "scan_stitch: no $domain flop can lead into the lockup latch of chain $index"
        }
    }
    lset chains $index $chain
}
puts "scan_stitch: $moved synchroniser stages moved away from lockup latches"

# stitch
set tie [$block findInst scan_input_tie]
set tie_net [$block findNet scan_input_low]
if {$tie eq "NULL" || $tie_net eq "NULL"} {
    error "scan_stitch: no scan input tie, so flow/scan_swap.tcl has not run on this database"
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set records {}
set wire_length 0
set latch_count 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set previous_net [port_input_net $block scan_in\[$index\]]
    set previous_flop ""
    set latches {}
    set chain_domains {}
    foreach flop $chain {
        set domain [dict get $domain_of $flop]

        # The lockup latch takes the leaving domain's clock and is open while it is low, so the
        # next domain samples the value that the last flop held before the shared edge.
        if {$previous_flop ne "" && [dict get $domain_of $previous_flop] ne $domain} {
            set leaving [dict get $domain_of $previous_flop]
            set name scan_lockup_$index\_[llength $latches]
            set latch [odb::dbInst_create $block $latch_master ${name}_latch]
            set latch_net [odb::dbNet_create $block $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$block findBTerm $leaving] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [location $previous_flop] x1 y1
            lassign [location $flop] x2 y2
            $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $latch setPlacementStatus PLACED
            lappend latches ${name}_latch
            incr latch_count
            set previous_net $latch_net
        }
        if {[lsearch -exact $chain_domains $domain] < 0} {
            lappend chain_domains $domain
        }

        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set output [$flop findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous_net
        }
        if {$previous_flop ne ""} {
            lassign [location $previous_flop] x1 y1
            lassign [location $flop] x2 y2
            incr wire_length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        }
        set previous_flop $flop
    }

    # scan_out takes the last flop in place of its constant
    set port [$block findBTerm scan_out\[$index\]]
    if {$port eq "NULL"} {
        error "scan_stitch: no port scan_out\[$index\]"
    }
    set old_net [$port getNet]
    set driver [expr {$old_net eq "NULL" ? "NULL" : [$old_net getFirstOutput]}]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        && [llength [$old_net getITerms]] == 1} {
        set buffer_input [[$driver getInst] getFirstInput]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
    } else {
        $port disconnect
        $port connect $previous_net
    }
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set constant [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$constant getMaster] getName]]} {
            odb::dbInst_destroy $constant
            odb::dbNet_destroy $old_net
        }
    }

    set flop_names {}
    foreach flop $chain {
        lappend flop_names [json_string [$flop getName]]
    }
    set latch_names {}
    foreach name $latches {
        lappend latch_names [json_string $name]
    }
    set domain_names {}
    foreach domain $chain_domains {
        lappend domain_names [json_string $domain]
    }
    lappend records [join [list \
        "    \{\"scan_in\": [json_string scan_in\[$index\]], \"scan_out\": [json_string scan_out\[$index\]]," \
        "     \"length\": [llength $chain], \"inverting\": [expr {[llength $chain] % 2}]," \
        "     \"domains\": \[[join $domain_names {, }]\], \"lockup_latches\": \[[join $latch_names {, }]\]," \
        "     \"flops\": \[[join $flop_names {, }]\]\}"] "\n"]
}

# the tie must be left without loads
if {[llength [$tie_net getITerms]] > 1} {
    error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
global_connect

# Every flop drives its scan output from QN, so a chain inverts once for each flop. The shift
# simulation reads that parity from this file.
set chains_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/vrt/scan_chains.json"}]
set stream [open $chains_file w]
puts $stream "\{\"chains\": \["
puts $stream [join $records ",\n"]
puts $stream "\]\}"
close $stream

set chain_lengths {}
foreach chain $chains {
    lappend chain_lengths [llength $chain]
}
set domain_counts {}
foreach domain $domain_order {
    lappend domain_counts "$domain [llength [dict get $domains $domain]]"
}
puts "scan_stitch: $flop_count flops ([join $domain_counts {, }]) in $chain_count chains of [join [lsort -integer -unique $chain_lengths] { or }], $latch_count lockup latches"
puts "scan_stitch: [expr {$wire_length / double([$block getDbUnitsPerMicron])}] um between flops, $kept_groups clock groups kept whole, chains in $chains_file"
