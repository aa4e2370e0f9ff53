set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, behind the port buffer if there is one
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}
set scan_enable_net [$scan_enable_port getNet]
set loads [$scan_enable_net getITerms]
if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set scan_enable_net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}

# every scan input waits on one tie cell until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_input_tie]
set tie_net [odb::dbNet_create $block scan_input_low]
[$tie findITerm L] connect $tie_net

# swap flops for their scan twins
set swapped 0
foreach flop [$block getInsts] {
    set master_name [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$flop getName]

    # The two flops of a reset synchroniser see the raw reset and stay plain flops.
    if {[string match *reset_sync* $name]} {
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    set location [$flop getLocation]
    set orient [$flop getOrient]
    set status [$flop getPlacementStatus]
    set module [$flop getModule]

    $flop rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $tie_net
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    odb::dbInst_destroy $flop
    incr swapped
}

# only the reset synchronisers may keep plain flops
set plain {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {[string match *reset_sync* [$inst getName]]} {
        lappend kept [$inst getName]
    } else {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain] > 0} {
    error "scan_swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
if {[llength $kept] == 0 || [llength $kept] % 2 != 0} {
    error "scan_swap: expected two flops for each reset synchroniser, found [llength $kept]: $kept"
}
if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}

global_connect
puts "scan_swap: $swapped flops swapped to SDFH, [llength $kept] reset synchroniser flops kept: $kept"
