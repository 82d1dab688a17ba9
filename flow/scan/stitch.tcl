# Stitch the scan chains by location after the first global placement

# Each clock domain gets its own chains, so no lockup latch is needed. The
# flops of a domain are ordered along a snake of horizontal bands and cut
# into chains of equal length. A chain never ends on a flop whose data comes
# from a port, a constant or another clock domain, so that no chain ends on a
# synchronizer's first stage.
set block [ord::get_db_block]
set band [dbu 60]

proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set name [[$input getMTerm] getName]
                if {$name in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getBTerms] {
        return port
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue

    # Clock gates have a test enable too, but no scan data input
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend domains $port $inst
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $q connect $net
    }
    return [$q getNet]
}

proc safe_end {inst domain_of} {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getBTerms]]} {
        return 0
    }
    set data [[$inst findITerm D] getNet]
    set driver [driver_of $data]
    if {$driver eq "" || $driver eq "port"} {
        return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *tie* $master]} {
        return 0
    }
    if {[dict exists $domain_of [$driver getName]] &&
        [dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]} {
        return 0
    }
    return 1
}

proc snake_key {inst band} {
    set loc [$inst getLocation]
    set row [expr {[lindex $loc 1] / $band}]
    set x [lindex $loc 0]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

set domain_of {}
dict for {port flops} $domains {
    foreach inst $flops {
        dict set domain_of [$inst getName] $port
    }
}

# Chains, from the level's table of clock port and scan port indices
set report {}
foreach {port indices} $scan_chains {
    if {![dict exists $domains $port]} {
        error "scan: no flops on clock $port"
    }
    set flops [lsort -command {apply {{a b} {
        set ka [snake_key $a $::band]
        set kb [snake_key $b $::band]
        if {[lindex $ka 0] != [lindex $kb 0]} {
            return [expr {[lindex $ka 0] - [lindex $kb 0]}]
        }
        return [expr {[lindex $ka 1] < [lindex $kb 1] ? -1 : [lindex $ka 1] > [lindex $kb 1]}]
    }}} [dict get $domains $port]]
    set count [llength $indices]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]

        # End on a safe flop
        for {set tail [expr {[llength $members] - 1}]} {$tail >= 0} {incr tail -1} {
            if {[safe_end [lindex $members $tail] $domain_of]} break
        }
        if {$tail < 0} {
            error "scan: chain on $port has no flop that may end it"
        }
        set end [lindex $members $tail]
        set members [linsert [lreplace $members $tail $tail] end $end]

        # Scan input port to the first flop
        set index [lindex $indices $chain]
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "scan: the design has no scan_in\[$index\] or scan_out\[$index\]"
        }
        if {[$in_port getNet] eq "NULL"} {
            $in_port connect [odb::dbNet_create $block "scan_in_$index"]
        }
        set previous [$in_port getNet]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        # Last flop to the scan output port, in place of the tie-off
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            if {![llength [$old getBTerms]]} {
                set loads 0
                foreach iterm [$old getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {!$loads} {
                    foreach iterm [$old getITerms] {
                        set driver [$iterm getInst]
                        if {[string match *tie* [[$driver getMaster] getName]]} {
                            odb::dbInst_destroy $driver
                        }
                    }
                    odb::dbNet_destroy $old
                }
            }
        }
        $out_port connect $previous
        lappend report "chain $index: $port, [llength $members] flops, ends at [$end getName]"
    }
}
foreach line $report {
    puts "scan: $line"
}
