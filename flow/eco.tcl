set kit_corners {slow fast}
source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 $global_route_adjustment

# Global routes of the released layout, against which the changed nets are
# routed incrementally.
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
set stage [file rootname $::env(OUT_DB)]

proc fail {message} {
    puts "eco: $message"
    exit 1
}

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        fail "no instance $name in the released layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] pin $pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every existing net that gains or loses a pin is rerouted, and is held out of
# the dont_touch set of the repair below.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
    $net setDoNotTouch 0
}

# The released netlist's register names, by the RTL signal that each holds.
set registers [dict create]
set channel [open $::env(REGISTERS) r]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] source fate instance pin polarity
    if {$fate eq "kept"} {
        dict set registers $source [list $instance $pin $polarity]
    }
}
close $channel

proc register {source} {
    if {![dict exists $::registers $source]} {
        fail "no register $source in the released netlist"
    }
    lassign [dict get $::registers $source] instance pin polarity
    if {$pin ne "QN" || $polarity ne "inverted"} {
        fail "register $source has output $pin ($polarity), not QN"
    }
    return [find_inst $instance]
}

# An input port's logic hangs behind its port buffer.
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        fail "no port $name"
    }
    set net [$term getNet]
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        set inner [[[lindex $pins 0] getInst] findITerm Y]
        return [$inner getNet]
    }
    return $net
}

# nets of the released layout that the changed logic reads
set inputs [dict create]
foreach {port source} {
    rst_core_n rst_core
    test_valid_n u_sched.test_valid[6]
    stage6_skip_n u_sched.stage6_skip
    perf_clear_n u_regs.perf_clear
    perf_clear_seen_n u_sched.perf_clear_seen
    rst_ctl_n rst_ctl
    read_response_n u_regs.read_response
    address_held_n u_regs.address_held
    data_held_n u_regs.data_held
    write_response_n u_regs.write_response
} {
    dict set inputs $port [pin_net [register $source] QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set inputs address_word_n\[$bit\] [pin_net [register u_regs.address_word\[$bit\]] QN]
}
foreach name {s_axi_arvalid s_axi_awvalid s_axi_wvalid} {
    dict set inputs $name [port_net $name]
}
for {set bit 2} {$bit < 12} {incr bit} {
    dict set inputs s_axi_araddr\[$bit\] [port_net s_axi_araddr\[$bit\]]
    dict set inputs s_axi_awaddr\[$bit\] [port_net s_axi_awaddr\[$bit\]]
}

# Each released net that the new logic reads gains one buffer beside its
# driver, and the new logic hangs behind it. Wired straight to the new cells,
# the registered core reset's net took 14 fF more and its path to q_ready
# missed by 35 ps.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolation {}
dict for {port net} $inputs {
    touch $net
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq ""} {
        fail "net [$net getName] read by $port has no driving cell"
    }
    set buffer [odb::dbInst_create $block $isolation_master ${prefix}read_[string map {[ _ ] {}} $port]]
    set read [odb::dbNet_create $block ${prefix}read_[string map {[ _ ] {}} $port]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $read
    dict set inputs $port $read
    lappend isolation [list $buffer [centre $driver]]
}

# Registers whose next state changes: the old D net becomes an input of the
# changed logic, and its output drives the D pin.
set outputs [dict create]
proc reroute_d {inst input output} {
    set pin [$inst findITerm D]
    set net [pin_net $inst D]
    touch $net
    dict set ::inputs $input $net
    dict set ::outputs $output $pin
    $pin disconnect
}
for {set bit 0} {$bit < 32} {incr bit} {
    reroute_d [register u_regs.s_axi_rdata\[$bit\]] rdata_next\[$bit\] rdata_eco\[$bit\]
}
reroute_d [register u_regs.s_axi_rresp\[1\]] rresp_next rresp_eco
reroute_d [register u_regs.s_axi_bresp\[1\]] bresp_next bresp_eco
dict for {port net} $inputs {
    if {![string match ${prefix}* [$net getName]]} {
        touch $net
    }
}

# The changed logic's own synthesis, instance by instance. Its registers take
# the names that the patched RTL's synthesis gives them.
set channel [open $::env(ECO_NETLIST) r]
set text [read $channel]
close $channel
set cells {}
foreach {whole master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire assign}} {
        continue
    }
    set name [string trimleft $name \\]
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend cells [list $master $name $pins]
}
set channel [open $::env(ECO_RESULTS) r]
regexp -line {^cells (\d+)} [read $channel] -> synthesized
close $channel
if {![info exists synthesized] || [llength $cells] != $synthesized} {
    fail "[llength $cells] cells read from $::env(ECO_NETLIST), its synthesis reports [expr {[info exists synthesized] ? $synthesized : {none}}]"
}

set patched_names [dict create]
set channel [open $::env(PATCHED_REGISTERS) r]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] source fate instance
    if {[regexp {^u_sched\.perf_skips\[(\d+)\]$} $source -> bit]} {
        dict set patched_names $bit $instance
    }
}
close $channel
if {[dict size $patched_names] != 32} {
    fail "[dict size $patched_names] PERF_SKIPS registers in the patched synthesis, not 32"
}

set created [lmap entry $isolation {lindex $entry 0}]
set flops {}
set new_nets [dict create]
proc eco_net {name} {
    if {[dict exists $::inputs $name]} {
        return [dict get $::inputs $name]
    }
    if {![dict exists $::new_nets $name]} {
        set net_name $::prefix[string map {[ _ ] {}} $name]
        dict set ::new_nets $name [odb::dbNet_create $::block $net_name]
    }
    return [dict get $::new_nets $name]
}

foreach cell $cells {
    lassign $cell master name pins
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        # flops become scan flops, as in the released layout
        if {![regexp {^perf_skips\[(\d+)\]} $name -> bit]} {
            fail "unexpected register $name in the changed logic"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] \
            [odb_name [dict get $patched_names $bit]]]
        lappend flops $inst
    } else {
        set cell_master [$db findMaster $master]
        if {$cell_master eq "NULL"} {
            fail "no cell $master in the kit"
        }
        set inst [odb::dbInst_create $block $cell_master $prefix[string trim $name _]]
    }
    lappend created $inst
    foreach {pin net} $pins {
        if {$pin eq "CLK"} {
            continue
        }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            fail "$master has no pin $pin"
        }
        if {[dict exists $outputs $net]} {
            set driven [eco_net $net]
            [dict get $outputs $net] connect $driven
        }
        $term connect [eco_net $net]
    }
}
dict for {output pin} $outputs {
    if {[$pin getNet] eq "NULL"} {
        fail "$output drives nothing in the changed logic"
    }
}
puts "eco: [llength $cells] cells of the changed logic, [llength $flops] of them registers,\
    [llength $isolation] buffers on the released nets that it reads,\
    [dict size $new_nets] new nets, [dict size $touched] released nets joined"

# Start places. Each new cell goes to the mean of the pins that it connects
# to, the released cells' fixed and the new cells' as they settle, with nets
# of many pins left out so that they do not pull everything to one point.
set places [dict create]
foreach inst $created {
    dict set places [$inst getName] {}
}
set fixed_places [dict create]
foreach entry $isolation {
    lassign $entry buffer place
    dict set places [$buffer getName] $place
    dict set fixed_places [$buffer getName] 1
}
# A cell with nothing but such nets goes to their drivers.
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22} {
    set wide [expr {$round > 20}]
    foreach inst $created {
        if {[dict exists $fixed_places [$inst getName]] || ($wide && [dict get $places [$inst getName]] ne {})} {
            continue
        }
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set many [expr {[llength [$net getITerms]] > 24}]
            if {$many && !$wide} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ($many && ![$other isOutputSignal])} {
                    continue
                }
                if {[dict exists $places [$peer getName]]} {
                    set place [dict get $places [$peer getName]]
                    if {$place eq {}} {
                        continue
                    }
                } else {
                    set place [centre $peer]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

set core [$block getCoreArea]
set x_min [$core xMax]
set y_min [$core yMax]
set x_max [$core xMin]
set y_max [$core yMin]
foreach inst $created {
    set place [dict get $places [$inst getName]]
    if {$place eq {}} {
        fail "[$inst getName] has no connected pin to place it by"
    }
    lassign $place x y
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
puts [format "eco: start places within %.1f to %.1f um east, %.1f to %.1f um north" \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
    [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]

# Fill comes out in bins of 3 um around each new cell, and the final stage
# fills again what the cells leave free. Every released cell is locked while
# the new ones are legalized, so that only they move.
set bin [expr {round(3.0 * $dbu)}]
set bins [dict create]
foreach inst $created {
    lassign [centre $inst] x y
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            dict set bins [expr {$x / $bin + $i}],[expr {$y / $bin + $j}] 1
        }
    }
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]] ||
        [dict exists $bins [expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]]} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "eco: $removed_fill fill cells taken out around the new cells"

set new_names [dict create]
foreach inst $created {
    dict set new_names [$inst getName] 1
}
proc lock_released {status} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::released [$inst getName]]} {
            continue
        }
        if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    if {$status eq "PLACED"} {
        foreach inst $::locked {
            $inst setPlacementStatus PLACED
        }
        set ::locked {}
    }
}
set locked {}
proc legalize {} {
    lock_released LOCKED
    detailed_placement
    lock_released PLACED
}

legalize
set moved {}
foreach inst $created {
    set place [dict get $places [$inst getName]]
    lappend moved [expr {double([distance $place [centre $inst]]) / $::dbu}]
}
puts [format "eco: legalized, new cells moved %.1f um at most, %.1f um on average" \
    [tcl::mathfunc::max {*}$moved] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]]

# Clock. Each new register joins the leaf net of the nearest released
# register that is clocked by clk without a gate.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return gate
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return logic
        }
        set input [$driver findITerm A]
        set net [$input getNet]
    }
}

set leaves [dict create]
set free_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        dict set leaves $name [clock_root $net]
    }
    if {[dict get $leaves $name] eq "port"} {
        lappend free_flops [list $inst [centre $inst]]
    }
}
if {[llength $free_flops] == 0} {
    fail "no register of the released layout is clocked by clk without a gate"
}

proc nearest {inst candidates} {
    set place [centre $inst]
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate other other_place
        set gap [distance $place $other_place]
        if {$best eq "" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    return $best
}

set neighbours [dict create]
foreach flop $flops {
    set neighbour [nearest $flop $free_flops]
    dict set neighbours [$flop getName] $neighbour
    set leaf [pin_net $neighbour CLK]
    touch $leaf
    [$flop findITerm CLK] connect $leaf
    set scan_enable [pin_net $neighbour SE]
    touch $scan_enable
    [$flop findITerm SE] connect $scan_enable
}
set leaf_names [lsort -unique [lmap flop $flops {[[$flop findITerm CLK] getNet] getName}]]
puts "eco: new registers on [llength $leaf_names] clock leaves: [join $leaf_names {, }]"

# Scan. The new registers are spliced into the chain of the released register
# nearest to them, after it, in a walk from it to each nearest next one.
set chains {}
set channel [open $::env(SCAN_CHAINS) r]
gets $channel header
while {[gets $channel line] >= 0} {
    lassign [split $line ,] chain position name
    lappend chains [list $chain $position $name]
}
close $channel

set centre_x [expr {([tcl::mathop::+ {*}[lmap flop $flops {lindex [centre $flop] 0}]]) / [llength $flops]}]
set centre_y [expr {([tcl::mathop::+ {*}[lmap flop $flops {lindex [centre $flop] 1}]]) / [llength $flops]}]
set best ""
foreach row $chains {
    lassign $row chain position name
    set inst [$block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        fail "scan chain $chain member $name is not in the layout"
    }
    set gap [distance [centre $inst] [list $centre_x $centre_y]]
    if {$best eq "" || $gap < [lindex $best 3]} {
        set best [list $chain $position $inst $gap]
    }
}
lassign $best splice_chain splice_position splice_inst
set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $chains $splice_chain]]
set next_row [lsearch -inline -index 1 -integer $members [expr {$splice_position + 1}]]

set order {}
set left $flops
set from $splice_inst
while {[llength $left]} {
    set next [nearest $from [lmap flop $left {list $flop [centre $flop]}]]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set from $next
}

# The new run takes the net that fed the next member's SI, and its last
# register feeds that SI, or the chain's scan_out port after the last member.
if {$next_row ne ""} {
    set next_inst [$block findInst [odb_name [lindex $next_row 2]]]
    set next_pin [$next_inst findITerm SI]
    set feed [pin_net $next_inst SI]
    touch $feed
    $next_pin disconnect
} else {
    fail "the nearest chain member is the last of chain $splice_chain"
}
set previous $feed
foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [pin_net $flop QN]
}
$next_pin connect $previous
puts "eco: [llength $order] registers spliced into chain $splice_chain after [$splice_inst getName]"

set channel [open $::env(SCAN_CHAINS_OUT) w]
puts $channel $header
foreach row [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$order ? $order : [lindex $a 1] - [lindex $b 1]}
}}} $chains] {
    lassign $row chain position name
    if {$chain == $splice_chain && $position > $splice_position} {
        incr position [llength $order]
    }
    puts $channel "$chain,$position,$name"
    if {$chain == $splice_chain && $position == $splice_position} {
        set inserted $position
        foreach flop $order {
            puts $channel "$chain,[incr inserted],[string map {\\ {}} [$flop getName]]"
        }
    }
}
close $channel

global_connect

# Every changed net is routed again from its new pins.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Repair on global routes, limited to the new cells and the nets that they
# joined: every other cell and net is held as released.
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![string match $prefix* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corner_slack "eco, global route"
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "eco, global route, scan_en low"
global_route -start_incremental
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 10
legalize
global_route -end_incremental

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend repair_cells [$inst getName]
    }
}
puts "eco: [llength $repair_cells] cells added by the repair"

estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corner_slack "eco, global route, repaired"
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "eco, global route, repaired, scan_en low"
unset_case_analysis [get_ports scan_en]

# detailed route of the changed nets
set drc_report [file join [file dirname $::env(OUT_DB)] eco_drc.rpt]
detailed_route -output_drc $drc_report

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $tap_master] $stage.v

set channel [open $drc_report r]
set violations [regexp -all {srcs:} [read $channel]]
close $channel
puts "eco: $violations router violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
read_spef $stage.spef
read_sdc $::env(SDC)
report_corner_slack "eco, detailed route"
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "eco, detailed route, scan_en low"
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells ${prefix}*]] \
    -group_path_count 5 -format full_clock_expanded > [file join [file dirname $::env(OUT_DB)] eco_paths.rpt]
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells ${prefix}*]] \
    -group_path_count 5 -format full_clock_expanded > [file join [file dirname $::env(OUT_DB)] eco_hold_paths.rpt]
report_design_area
