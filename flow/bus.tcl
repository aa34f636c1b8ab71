# The chip's KV bus, for extraction: one net per reserved M7 track with a
# minimum-width wire over the die's height. A net without a terminal is
# extracted as grounded metal, so the coupling of the tile's nets to the bus
# lands in their ground capacitance.
proc add_bus_wires {block prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set m7 [[ord::get_db_tech] findLayer M7]
    set half_width [expr {[$m7 getWidth] / 2}]
    set nets {}
    for {set x [expr {round(0.144 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round(0.192 * $dbu)}]} {
        set net [odb::dbNet_create $block $prefix[llength $nets]]
        $net setSigType SIGNAL
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $m7 ROUTED
        $encoder addPoint $x [expr {[$die yMin] + $half_width}]
        $encoder addPoint $x [expr {[$die yMax] - $half_width}]
        $encoder end
        lappend nets $net
    }
    return $nets
}

# A net without a terminal is extracted only as grounded metal beside the
# others, so its couplings are not listed. Each bus net gets a terminal at its
# south end for an extraction that lists them. Returns the terminals.
proc add_bus_terminals {block prefix} {
    set m7 [[ord::get_db_tech] findLayer M7]
    set terminals {}
    foreach net [$block getNets] {
        if {[string match $prefix* [$net getName]]} {
            set terminal [odb::dbBTerm_create $net [$net getName]]
            set shape [[$net getWire] getBBox]
            set pin [odb::dbBPin_create $terminal]
            odb::dbBox_create $pin $m7 [$shape xMin] [$shape yMin] [$shape xMax] \
                [expr {[$shape yMin] + 2 * [$m7 getWidth]}]
            $pin setPlacementStatus PLACED
            lappend terminals $terminal
        }
    }
    return $terminals
}

proc remove_bus_wires {nets} {
    foreach net $nets {
        foreach terminal [$net getBTerms] {
            odb::dbBTerm_destroy $terminal
        }
        odb::dbNet_destroy $net
    }
}

# Couplings of a net to a bus wire are folded into ground capacitance on the
# net's own node, times factor, and the bus nets themselves are dropped.
# Returns the coupling of each net to the bus, in pF.
proc fold_bus_couplings {source target prefix factor} {
    set in [open $source r]
    set out [open $target w]
    fconfigure $in -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set names {}
    set bus_indices {}
    set coupled {}
    set folded 0
    set section header
    while {[gets $in line] >= 0} {
        switch -- $section {
            map {
                if {$line eq ""} {
                    set section header
                } elseif {[regexp {^(\S+) (.*)$} $line -> index name]} {
                    if {[string match $prefix* $name]} {
                        dict set bus_indices $index 1
                        dict set bus_indices $name 1
                        continue
                    }
                    dict set names $index $name
                }
            }
            ports {
                if {$line eq "" || [string index $line 0] eq "*"} {
                    set section header
                } elseif {[string match "$prefix*" $line]} {
                    continue
                }
            }
            bus {
                if {$line eq "*END"} {
                    set section skip_blank
                }
                continue
            }
            skip_blank {
                set section header
                if {$line eq ""} {
                    continue
                }
            }
            net {
                if {$line eq "*END"} {
                    regexp {^\*D_NET (\S+) (\S+)} [lindex $body 0] -> index total
                    if {$sum > 0} {
                        set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
                        dict set coupled [string map {\\ {}} $name] $sum
                        set total [expr {$total + ($factor - 1) * $sum}]
                        lset body 0 "*D_NET $index [format %.6g $total]"
                    }
                    puts $out [join $body \n]
                    puts $out $line
                    set section header
                    continue
                }
                if {$line eq "*CAP"} {
                    set in_caps 1
                } elseif {[string index $line 0] eq "*"} {
                    set in_caps 0
                } elseif {$in_caps && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> id node other value]} {
                    if {[dict exists $bus_indices [lindex [split $node :] 0]]} {
                        lassign [list $other $node] node other
                    }
                    if {[dict exists $bus_indices [lindex [split $other :] 0]]} {
                        set sum [expr {$sum + $value}]
                        set line "$id $node [format %.6g [expr {$value * $factor}]]"
                        incr folded
                    }
                }
                lappend body $line
                continue
            }
        }
        if {$line eq "*NAME_MAP"} {
            set section map
        } elseif {$line eq "*PORTS"} {
            set section ports
        } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
            if {[dict exists $bus_indices $index]} {
                set section bus
                continue
            }
            set section net
            set body [list $line]
            set sum 0.0
            set in_caps 0
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {[dict size $bus_indices] == 0 || $folded == 0} {
        error "no couplings to nets named $prefix* in $source"
    }
    puts [format "coupling: %d bus nets, %d couplings on %d nets folded into ground at %.1f times" \
        [expr {[dict size $bus_indices] / 2}] $folded [dict size $coupled] $factor]
    return $coupled
}
