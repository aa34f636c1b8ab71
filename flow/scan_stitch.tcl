# Scan chain wiring, shared by placement and the clock tree stage. A chain
# runs from scan_in[i] through its flops, each SI on the QN of the flop before,
# to scan_out[i].

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc scan_input_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            return $pin
        }
    }
    return ""
}

proc scan_output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc scan_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc scan_port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || $term eq ""} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# The fixed lane registers and the port buffers and nets are kept from
# changes, so each is released for the one pin that moves and held again.
proc scan_rewire {pin net} {
    set inst [$pin getInst]
    set old [$pin getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL" && $old ne ""} {
        $pin disconnect
        set old [$old getName]
    } else {
        set old ""
    }
    $pin connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    return $old
}

# net that the first flop of a chain takes, behind the buffers that lead from
# scan_in[i] to nothing else
proc scan_chain_head {block chain} {
    set net [scan_port_net $block "scan_in\[$chain\]"]
    while 1 {
        set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set next [[scan_output_pin [[lindex $loads 0] getInst]] getNet]
        if {$next eq "NULL" || $next eq ""} {
            return $net
        }
        set net $next
    }
}

# Input pin that the last flop of a chain drives, on the buffers that lead to
# scan_out[i] alone. Where the port has no such buffer (it is tied at first),
# its driver is taken off and a buffer is added beside the last flop.
proc scan_chain_tail {block chain last} {
    set net [scan_port_net $block "scan_out\[$chain\]"]
    set pin ""
    while {[set driver [scan_driver $net]] ne "" && [scan_is_buffer [$driver getInst]]} {
        set pin [scan_input_pin [$driver getInst]]
        set net [$pin getNet]
        if {$net eq "NULL" || $net eq "" || [scan_load_count $net] != 1} {
            break
        }
    }
    if {$pin ne ""} {
        return $pin
    }
    if {$driver ne ""} {
        scan_rewire_off $driver
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    [$buffer findITerm Y] connect [scan_port_net $block "scan_out\[$chain\]"]
    $buffer setLocation {*}[scan_centre $last]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc scan_rewire_off {pin} {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $inst setDoNotTouch $kept
}

# Buffers and inverters left without a load are taken out, back along their
# inputs, and so are their nets. Held cells, flops and tie cells stay.
proc scan_prune {block name} {
    set removed 0
    set net [$block findNet $name]
    while {$net ne "NULL" && $net ne "" && [scan_load_count $net] == 0} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} {
            break
        }
        set next [[scan_input_pin $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# A chain must not end on the first stage of a synchronizer, which the
# netlist names as such: the last two flops then change places.
proc scan_synchronizer_count {order} {
    set count 0
    foreach inst $order {
        if {[string match -nocase *sync* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc scan_synchronizer_off_end {order} {
    if {[string match -nocase *sync* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

# Wires each chain in the order given and writes the order to every report
# file. A flop whose QN is unused gets a net named scan_chain_<chain>_<position>;
# such nets are renamed to their flop's new place when a chain is wired again.
proc scan_stitch {block chains reports} {
    set heads {}
    set tails {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        lappend heads [scan_chain_head $block $chain]
        lappend tails [scan_chain_tail $block $chain [lindex $chains $chain end]]
    }

    set touched {}
    set chain_nets {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set previous [lindex $heads $chain]
        set position 0
        foreach inst [lindex $chains $chain] {
            lappend touched [scan_rewire [$inst findITerm SI] $previous]
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [odb::dbNet_create $block scan_chain_new_[llength $chain_nets]]
                scan_rewire $output $previous
            }
            if {[string match scan_chain_* [$previous getName]]} {
                lappend chain_nets [list $previous scan_chain_${chain}_$position]
            }
            incr position
        }
        lappend touched [scan_rewire [lindex $tails $chain] $previous]
    }

    set removed 0
    foreach name [lsort -unique $touched] {
        if {$name ne ""} {
            incr removed [scan_prune $block $name]
        }
    }

    # names in two steps, since a new name can still be held by another net
    foreach step {_restitched ""} {
        foreach item $chain_nets {
            if {![[lindex $item 0] rename [lindex $item 1]$step]} {
                error "scan: net name [lindex $item 1]$step is taken"
            }
        }
    }

    foreach file $reports {
        set channel [open $file w]
        puts $channel "chain,position,instance"
        for {set chain 0} {$chain < [llength $chains]} {incr chain} {
            set position 0
            foreach inst [lindex $chains $chain] {
                puts $channel "$chain,$position,[string map {\\ ""} [$inst getName]]"
                incr position
            }
        }
        close $channel
    }
    return $removed
}

proc scan_chain_count {block} {
    set count 0
    while {[$block findBTerm "scan_in\[$count\]"] ni {NULL ""}} {
        incr count
    }
    return $count
}

# flops in order of a walk from a point to the nearest flop left, each time
proc scan_walk {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $members $best]
        lappend order $member
        lassign $member inst x y
        set members [lreplace $members $best $best]
    }
    return $order
}

# net that feeds the buffer or clock gate driving a clock net
proc scan_clock_parent {net} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return $net
    }
    foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
            return [$pin getNet]
        }
    }
    return $net
}

# Chains by clock leaf, once the tree is built. Flops on one leaf net stay
# together, so that most shift paths have no skew to cover. The leaves are cut
# into strips of equal flop count from west to east by their centres, and
# each chain goes north through the west half of its strip and back south
# through the east half, leaf by leaf, and within a leaf from flop to nearest
# flop. A leaf on a cut is split by x. Along each half, leaves that share a
# branch of the tree up to the given depth follow each other, because a
# shift path between distant branches gets little common path pessimism
# removal and needs a hold buffer more often than not.
proc scan_leaf_chains {block count depth} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[scan_centre $inst]]
        }
    }
    set flops {}
    set leaf 0
    dict for {net members} $leaves {
        set branches {}
        set branch $net
        for {set level 0} {$level < $depth} {incr level} {
            set branch [scan_clock_parent $branch]
            lappend branches $branch
        }
        set x [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        foreach member [lsort -integer -index 1 $members] {
            lappend flops [list {*}$member $leaf $x $y $branches]
        }
        incr leaf
    }
    set flops [lsort -real -index 4 $flops]
    set total [llength $flops]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        lassign [scan_centre [$block findBTerm "scan_in\[$chain\]"]] x y
        set order {}
        foreach leg [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {-increasing -decreasing} {
            set groups [dict create]
            foreach flop $leg {
                dict lappend groups [lindex $flop 3] $flop
            }
            set keys [lsort -real $direction -index 1 [lmap {key members} $groups {
                list $key [lindex $members 0 5] {*}[lindex $members 0 6]
            }]]
            # stable sorts by the mean y of each branch, the widest last
            for {set level 2} {$level < $depth + 2} {incr level} {
                set heights [dict create]
                foreach item $keys {
                    dict lappend heights [lindex $item $level] [lindex $item 1]
                }
                set keys [lmap item [lsort -real $direction -index 0 [lmap item $keys {
                    set height [dict get $heights [lindex $item $level]]
                    list [expr {[tcl::mathop::+ 0.0 {*}$height] / [llength $height]}] $item
                }]] {lindex $item 1}]
            }
            foreach item $keys {
                set walk [scan_walk [dict get $groups [lindex $item 0]] $x $y]
                lassign [lindex $walk end] inst x y
                lappend order {*}[lmap flop $walk {lindex $flop 0}]
            }
        }
        lappend chains [scan_synchronizer_off_end $order]
    }
    return $chains
}

# neighbours in the chains whose clock pins are on different nets
proc scan_leaf_changes {chains} {
    set changes 0
    foreach order $chains {
        set previous ""
        foreach inst $order {
            set net [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $net ne $previous} {
                incr changes
            }
            set previous $net
        }
    }
    return $changes
}
