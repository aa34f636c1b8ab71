# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and the M9 straps form one grid, joined by a via stack
# from V2 to V8 wherever a strap crosses a rail of its net. Each stack is one
# cut wide with minimum pads, and its M7 cut sits on a kept M7 track. A stack
# is about 80 ohm, and the adder trees draw up to about 33 uA per um of rail,
# so each net has a strap every 2.688 um: a stack then carries under 90 uA
# (7 mV), against 3.4% of drop at twice that pitch in a placed trial.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M9 -width 0.8 -spacing 0.544 -pitch 2.688 -offset 2.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M9} -max_columns 1 -ongrid {M3 M5 M7} \
    -min_width_layers {M3 M4 M5 M6 M7 M8}

# The M8 straps are a grid of their own, because within one grid the tool
# looks for rail connections to M8, which runs parallel to the rails. Each M8
# strap lies over a rail of its own net and is narrow enough to clear the
# stacks on the rails beside it: VSS rails lie at even multiples of the row
# height from the core's edge, VDD rails at odd ones.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -layer M8 -width 0.42 -spacing [expr {19 * $row_height - 0.42}] \
    -pitch [expr {40 * $row_height}] -offset [expr {8 * $row_height}]
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply stripes join the M9 straps in the same way. The core
# grids stop at the macros, so M8 straps are repeated over each macro, on its
# own VSS and VDD stripes (every 0.768 um from 0.048 and 0.432 um).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_stripe -layer M8 -width 0.42 -spacing [expr {0.384 + 6 * 0.768 - 0.42}] \
    -pitch [expr {14 * 0.768}] -offset [expr {0.048 + 2 * 0.768}]
add_pdn_connect -layers {M4 M9} -max_columns 1 -ongrid {M5 M7} -min_width_layers {M5 M6 M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report [file join $::env(BUILD) pdn_failed_vias.rpt]

# Where an M9 strap covers the end of an SRAM stripe, the tool puts V4 and V5
# at the stripe's end and V6 on the nearest kept M7 track, so the M6 pad that
# joins them bends, which the rules forbid. M8 does the same between V7 and
# V8. Such a stack is removed whole, with its pads. Its stripe keeps the
# stacks under the other straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc over_macro {box} {
    foreach macro $::macro_boxes {
        if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] &&
            [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
            return 1
        }
    }
    return 0
}

# vias over the macros by net and row, and the tool's pads by net and band
set bin [expr {round(0.2 * $dbu)}]
set rows {}
set pads {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[over_macro $box]} {
                    dict lappend rows "$net_name [expr {[$box yMin] + [$box yMax]}]" \
                        [list [expr {[$box xMin] + [$box xMax]}] $box]
                }
            } elseif {[$box getWireShapeType] eq "DRCFILL" && [over_macro $box]} {
                dict lappend pads "$net_name [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]" $box
            }
        }
    }
}

# true if the rectangles {x0 y0 x1 y1} do not cover their bounding box
proc union_bends {rects} {
    set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set covered 0
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return 1
            }
        }
    }
    return 0
}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A stack is the vias of one row within 0.3 um, with the pads that touch them.
proc remove_bent_stack {net_name stack} {
    set x0 [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $stack {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]]
    set band [expr {($y0 + $y1) / 2 / $::bin}]
    set fills {}
    foreach key [list "$net_name [expr {$band - 1}]" "$net_name $band" "$net_name [expr {$band + 1}]"] {
        foreach box [expr {[dict exists $::pads $key] ? [dict get $::pads $key] : {}}] {
            if {![dict exists $::removed $box] &&
                [$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                lappend fills $box
            }
        }
    }
    set shapes {}
    foreach box $stack {
        foreach shape [$box getViaBoxes] {
            if {[[$shape getTechLayer] getType] eq "ROUTING"} {
                dict lappend shapes [[$shape getTechLayer] getName] [box_rect $shape]
            }
        }
    }
    foreach box $fills {
        dict lappend shapes [[$box getTechLayer] getName] [box_rect $box]
    }
    dict for {layer rects} $shapes {
        if {$layer ni {M4 M9} && [union_bends $rects]} {
            foreach box [concat $stack $fills] {
                dict set ::removed $box 1
                odb::dbSBox_destroy $box
            }
            return 1
        }
    }
    return 0
}

set stacks_removed 0
set removed {}
set reach [expr {round(0.6 * $dbu)}]
dict for {key vias} $rows {
    set net_name [lindex $key 0]
    set stack {}
    set last_x {}
    foreach via [lsort -integer -index 0 $vias] {
        lassign $via x box
        if {$last_x ne "" && $x - $last_x > $reach} {
            incr stacks_removed [remove_bent_stack $net_name $stack]
            set stack {}
        }
        lappend stack $box
        set last_x $x
    }
    incr stacks_removed [remove_bent_stack $net_name $stack]
}
puts "pdn: $stacks_removed SRAM stacks with bent pads removed"

# Every stack must clear the M8 straps of the other net, or the tool shorts it.
set spacing [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] > 20 * [$box getDY]} {
                lappend straps [list $net [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
}
set shorts 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[[$shape getTechLayer] getName] ne "M8"} {
                    continue
                }
                foreach strap $straps {
                    lassign $strap other x0 y0 x1 y1
                    if {$other ne $net && [$shape xMin] < $x1 && [$shape xMax] > $x0 &&
                        [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                        incr shorts
                    }
                }
            }
        }
    }
}
if {$shorts > 0} {
    error "pdn: $shorts M8 shapes short or crowd a strap of the other net"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
