set kit_corners {slow fast}
source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl

read_db $::env(IN_DB)
source $::env(PNR_SETTINGS_SCRIPT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at about 51 ohm/um, the tree's M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers. A port that switches reaches the logic through a buffer of its
# own: where placement left a port wired to a gate or register, the port keeps
# its net with a new buffer on it, and the cells move to a net behind the
# buffer. Where placement left only buffers on the port, the net and those
# buffers are held as they are, since the later repairs rebuilt logic around
# them and wired kv_valid and desc_valid to gates again. Ports driven by tie
# cells are constant and keep their nets. The buffers and port nets are held,
# since timing repair would else take some buffers out again on the paths to
# clock gate enables.
set port_buffer BUFx4_ASAP7_75t_R
set master [[ord::get_db] findMaster $port_buffer]
set buffered 0
set held 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    set logic 0
    set constant 0
    foreach pin [$net getITerms] {
        set cell [[$pin getInst] getMaster]
        if {![string match BUF* [$cell getName]]} {
            set logic 1
        }
        if {[string match TIE* [$cell getName]]} {
            set constant 1
        }
    }
    if {$constant || [llength [$net getITerms]] == 0} {
        continue
    }
    if {!$logic} {
        foreach pin [$net getITerms] {
            [$pin getInst] setDoNotTouch 1
        }
        $net setDoNotTouch 1
        incr held
        continue
    }
    set name [$term getName]
    set inner [odb::dbNet_create $block port_buffer_${buffered}_net]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $pin disconnect
        $pin connect $inner
        $inst setDoNotTouch $kept
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$buffered]
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$term getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr buffered
}
detailed_placement
puts "cts: $buffered ports buffered, $held ports held with the buffers that placement gave them"

# The SRAM clock pins are taken off the clock before the tree, which would
# else drive them over the long channel wires at the leaf level, and get a
# branch of their own once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# clock tree
set tree_root_cell BUFx12_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_skew 40
clock_tree_synthesis -root_buf $tree_root_cell -buf_list $tree_cells -max_skew $tree_skew

# SRAM clock branch. The KV macros' clock pins lie at the top of their
# channels, which have no rows, and the query macro's on its east edge, where
# the register tree reaches them late. Each SRAM gets a strong buffer at the
# free site nearest to its pin. These are fed in four groups along the macro
# row, and the query macro's alone, each group by a buffer at its centre, and
# the groups by two roots on the clock port's net, beside the tree's root
# buffer, for the west and east groups. Built in SLVT, the branch brings the
# SRAM clocks ahead of the mean register arrival, by 80 to 120 ps at the slow
# corner and 12 to 45 ps at the fast one after routing. That gives the read
# paths time and covers part of the SRAMs' 50 ps hold time, and hold repair
# covers the rest.
set sram_groups {fakeram_256x128 4 fakeram7_64x256 1}
set sram_leaf_cell BUFx16f_ASAP7_75t_SL
set sram_group_cell BUFx12_ASAP7_75t_SL
set sram_root_cell BUFx16f_ASAP7_75t_SL

proc add_clock_buffer {name cell x y} {
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
        [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend ::sram_buffers $buffer
    return $buffer
}

proc centre_of {instances} {
    set x 0.0
    set y 0.0
    foreach inst $instances {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]]
}

proc connect_input {buffer driver} {
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
}

set sram_buffers {}
set port_net [[$block findBTerm clk] getNet]
set tree_root [[lindex [$port_net getITerms] 0] getInst]
set roots {}
foreach side {west east} {
    set root [add_clock_buffer sram_clock_root_$side $sram_root_cell {*}[centre_of [list $tree_root]]]
    [$root findITerm A] connect $port_net
    lappend roots $root
}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]

set leaves {}
foreach pin $sram_pins {
    lassign [$pin getAvgXY] ok x y
    set leaf [add_clock_buffer sram_clock_leaf_[llength $leaves] $sram_leaf_cell $x $y]
    $pin connect [[$leaf findITerm Y] getNet]
    lappend leaves [list $leaf [[[$pin getInst] getMaster] getName]]
}
detailed_placement

# groups, west to east within each kind of SRAM
set index 0
dict for {kind count} $sram_groups {
    set members [lmap item $leaves {
        expr {[lindex $item 1] eq $kind ? [lindex $item 0] : [continue]}
    }]
    set members [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $members]
    for {set group 0} {$group < $count} {incr group} {
        set part [lrange $members [expr {$group * [llength $members] / $count}] \
            [expr {($group + 1) * [llength $members] / $count - 1}]]
        lassign [centre_of $part] x y
        set buffer [add_clock_buffer sram_clock_group_$index $sram_group_cell $x $y]
        foreach leaf $part {
            connect_input $leaf $buffer
        }
        connect_input $buffer [lindex $roots [expr {$x < $die_centre ? 0 : 1}]]
        incr index
    }
}
detailed_placement
foreach buffer $sram_buffers {
    $buffer setDoNotTouch 1
}

# Scan chains again, by clock leaf. Neighbours from placement mostly sit on
# different leaves, whose skew is longer than the short QN to SI paths, so
# hold repair would else pad most of them. Buffers that fed only an SI before
# are taken out. No cell moves.
source flow/scan_stitch.tcl
set scan_branch_depth 3
set scan_chains [scan_leaf_chains $block [scan_chain_count $block] $scan_branch_depth]
set stage_chains [file join $::env(BUILD) [file tail [file rootname $::env(OUT_DB)]]_scan_chains.csv]
set removed [scan_stitch $block $scan_chains [list [file join $::env(BUILD) scan_chains.csv] $stage_chains]]
puts "cts: [llength $scan_chains] scan chains of [tcl::mathfunc::min {*}[lmap order $scan_chains {llength $order}]] to\
    [tcl::mathfunc::max {*}[lmap order $scan_chains {llength $order}]] flops stitched by clock leaf,\
    [scan_leaf_changes $scan_chains] changes of leaf, $removed buffers taken out"

# port budgets from the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mean [mean_clock_arrival clk slow]
foreach pin $sram_pins {
    set name [[$pin getInst] getName]/clk
    puts [format "cts: %s clock at %.1f ps, slew %.1f ps, registers at %.1f ps" $name \
        [get_property [get_pins $name] arrival_max_rise] [get_property [get_pins $name] slew_max_rise] $mean]
}

# Port buffers and clock gates that miss setup at the slow corner, with the
# tree in place, take the faster cells that the build names, if any. The
# repair can't resize either, since the port buffers are held and clock gates
# are left out of its cells, and a port that feeds a gate's enable meets the
# gate's early clock.
proc take_faster_cell {block pattern pin cell} {
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} {
            continue
        }
        set slack [get_property [get_pins $name/$pin] slack_max]
        if {$slack >= 0} {
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        puts [format "cts: %s at %.1f ps takes %s" $name $slack $cell]
        incr count
    }
    return $count
}

if {[info exists ::env(PORT_BUFFER_FAST)] || [info exists ::env(CLOCK_GATE_FAST)]} {
    set_case_analysis 0 [get_ports scan_en]
    set resized 0
    if {[info exists ::env(PORT_BUFFER_FAST)]} {
        incr resized [take_faster_cell $block port_buffer_* Y $::env(PORT_BUFFER_FAST)]
    }
    if {[info exists ::env(CLOCK_GATE_FAST)]} {
        incr resized [take_faster_cell $block *.u_cell ENA $::env(CLOCK_GATE_FAST)]
    }
    unset_case_analysis [get_ports scan_en]
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $resized port buffers and clock gates resized"
}

# timing repair
set hold_margin 10
repair_setup_and_hold $block $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_cts
report_clock_tree cts
report_corner_slack cts
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "cts, scan_en low"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    > [file join $::env(BUILD) cts_paths.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > [file join $::env(BUILD) cts_hold_paths.rpt]
unset_case_analysis [get_ports scan_en]
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
